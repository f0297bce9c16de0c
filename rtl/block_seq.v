// Block sequencer

module block_seq #(
    parameter FINGERS = 4,
    parameter STTD = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       fe_valid,
    input  wire       srch_slot,
    input  wire       srch_delay_valid,
    input  wire [1:0] srch_finger,
    input  wire [7:0] srch_delay,
    input  wire       cfg_run,
    input  wire [2:0] cfg_window,
    input  wire [4:0] cfg_evidence,
    input  wire       commit_apply,
    input  wire       code_ready,
    input  wire       fht_busy,
    input  wire       energy_busy,
    input  wire       comb_busy,
    input  wire       sched_busy,
    input  wire       energy_done,
    output reg        chip_go,
    output reg  [8:0] chip_index,
    output wire       chip_bank,
    output reg        chip_capture,
    output reg        frame_chip0,
    output reg        boundary,
    output reg        block_start,
    output reg        block_first,
    output wire       fht_bank,
    output wire       win_first,
    output reg        window_done,
    output reg  [4:0] period_blocks,
    output reg  [4:0] period_evidence,
    output reg        sched_start,
    output wire       sched_cancel,
    output reg        overrun,
    output reg        running,
    output wire [3:0] slot_num,
    output wire [2:0] block_num,
    output reg        upd_valid,
    output reg  [1:0] upd_finger,
    output reg  [7:0] upd_delay,
    output wire       start_boundary,
    output wire       process_start,
    output wire [3:0] process_slot,
    output wire [2:0] process_block
);

    // The strobe sample has aligned index -255 modulo 5,120
    localparam [12:0] SLOT_LAST = 13'd5119;
    localparam [12:0] STROBE_ALIGNED = 13'd4865;
    localparam [3:0] FRAME_LAST = 4'd14;
    localparam [2:0] FINGER_COUNT = FINGERS[2:0];
    localparam [4:0] BLOCKS_MAX = 5'd16;

    // Register the ports
    reg       sample_in;
    reg       strobe_in;
    reg       update_in;
    reg [1:0] update_finger_in;
    reg [7:0] update_delay_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_in <= 1'b0;
            strobe_in <= 1'b0;
            update_in <= 1'b0;
            update_finger_in <= 2'd0;
            update_delay_in <= 8'd0;
        end else begin
            sample_in <= fe_valid;
            strobe_in <= srch_slot;
            update_in <= srch_delay_valid && ({1'b0, srch_finger} < FINGER_COUNT);
            update_finger_in <= srch_finger;
            update_delay_in <= srch_delay;
        end
    end

    // Pass delay updates on one cycle later, so that an update in the
    // boundary sample's cycle reaches the fingers with the boundary
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid <= 1'b0;
            upd_finger <= 2'd0;
            upd_delay <= 8'd0;
        end else begin
            upd_valid <= update_in;
            upd_finger <= update_finger_in;
            upd_delay <= update_delay_in;
        end
    end

    // Sample counters
    reg        strobe_seen;
    reg        strobe_sample;
    reg [3:0]  slot;
    reg [12:0] aligned;
    reg [3:0]  aligned_slot;
    reg        frame_armed;

    wire strobe_now = sample_in && strobe_in;
    wire frame_now = strobe_sample && strobe_in;

    wire [12:0] aligned_next = strobe_in ? STROBE_ALIGNED
                             : (aligned == SLOT_LAST) ? 13'd0
                             : aligned + 13'd1;
    wire slot_wrap = !strobe_in && (aligned_next == STROBE_ALIGNED);
    wire [3:0] slot_next = (slot == FRAME_LAST) ? 4'd0 : slot + 4'd1;
    wire aligned_start = (aligned_next == 13'd0);

    // Keep the clock running in reset, so that a simulation that starts in
    // reset, with no reset edge, still loads the reset values
    wire count_enable = sample_in || strobe_sample || !rst_n;
    wire count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    // Count samples, and number slots by the strobes
    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_seen <= 1'b0;
            strobe_sample <= 1'b0;
            slot <= 4'd0;
            aligned <= 13'd0;
            aligned_slot <= 4'd0;
        end else begin
            strobe_sample <= strobe_now;
            if (strobe_now) begin
                strobe_seen <= 1'b1;
            end
            if (frame_now) begin
                slot <= 4'd0;
            end else if (sample_in && (strobe_in || slot_wrap)) begin
                slot <= slot_next;
            end
            if (sample_in) begin
                aligned <= aligned_next;
            end
            if (sample_in && aligned_start) begin
                aligned_slot <= slot;
            end
        end
    end

    // Arm the start with a frame strobe seen while RUN is set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_armed <= 1'b0;
        end else if (!cfg_run) begin
            frame_armed <= 1'b0;
        end else if (frame_now) begin
            frame_armed <= 1'b1;
        end else if (sample_in && (strobe_in || slot_wrap)) begin
            frame_armed <= 1'b0;
        end
    end

    assign slot_num = aligned_slot;
    assign block_num = aligned[12:10];

    // Remember a RUN that fell while running, so that the next boundary stops capture even when RUN
    // is set again before it, and the restart waits for a frame strobe and a freshly loaded code
    reg run_dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_dropped <= 1'b0;
        end else if (!running) begin
            run_dropped <= 1'b0;
        end else if (!cfg_run) begin
            run_dropped <= 1'b1;
        end
    end

    // Decide the chip, the boundary and the block in the sample's cycle
    wire chip_now = sample_in && (strobe_seen || strobe_in) && !aligned_next[0];
    wire boundary_now = chip_now && (aligned_next[9:0] == 10'd0);
    wire frame_chip0_now = chip_now && aligned_start && (slot == 4'd0);
    wire start_now = boundary_now && !running && aligned_start && frame_armed && cfg_run && code_ready;
    wire keep_running = cfg_run && code_ready && !run_dropped;
    wire running_next = boundary_now ? (running ? keep_running : start_now) : running;

    // Count a scheduler start on its way as busy, because the scheduler
    // raises its busy flag only after sched_start
    reg sched_start_late;

    wire busy = fht_busy || energy_busy || comb_busy || sched_busy
             || energy_done || sched_start || sched_start_late;
    wire take_now = boundary_now && running && !busy;
    wire discard_now = boundary_now && running && busy;

    // Window length used, 0 reads as 1 and 6 or 7 as 5
    wire [2:0] window_length = (cfg_window == 3'd0) ? 3'd1
                             : (cfg_window > 3'd5) ? 3'd5
                             : cfg_window;

    reg write_bank;
    reg first_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_go <= 1'b0;
            chip_index <= 9'd0;
            chip_capture <= 1'b0;
            frame_chip0 <= 1'b0;
            boundary <= 1'b0;
            block_start <= 1'b0;
            overrun <= 1'b0;
            running <= 1'b0;
        end else begin
            chip_go <= chip_now;
            if (chip_now) begin
                chip_index <= aligned_next[9:1];
            end
            chip_capture <= running_next;
            frame_chip0 <= frame_chip0_now;
            boundary <= boundary_now;
            block_start <= take_now;
            overrun <= discard_now;
            running <= running_next;
        end
    end

    // Swap the capture banks for each block taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            first_pending <= 1'b0;
            block_first <= 1'b0;
        end else if (start_now) begin
            first_pending <= 1'b1;
        end else if (take_now) begin
            write_bank <= !write_bank;
            first_pending <= 1'b0;
            block_first <= first_pending;
        end
    end

    assign chip_bank = write_bank;
    assign fht_bank = !write_bank;

    // Hold the start's actions while the block taken at the stop boundary is still in process, which a
    // stall of the symbol output can stretch past the start boundary. That block finishes with its own
    // flags and settings, and the scheduler stays off for it.
    reg  start_seen;
    reg  start_held;
    wire start_due = start_seen || start_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
            start_held <= 1'b0;
        end else begin
            start_seen <= start_now;
            start_held <= start_due && busy;
        end
    end

    // Give the slot and block that the block in process was captured in
    generate
        if (STTD) begin : g_capture_place
            reg [3:0] capture_slot;
            reg [2:0] capture_block;
            reg [3:0] taken_slot;
            reg [2:0] taken_block;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    capture_slot <= 4'd0;
                    capture_block <= 3'd0;
                    taken_slot <= 4'd0;
                    taken_block <= 3'd0;
                end else begin
                    if (boundary) begin
                        capture_slot <= slot_num;
                        capture_block <= block_num;
                    end
                    if (block_start) begin
                        taken_slot <= capture_slot;
                        taken_block <= capture_block;
                    end
                end
            end

            assign start_boundary = start_seen;
            assign process_start = start_due && !busy;
            assign process_slot = taken_slot;
            assign process_block = taken_block;
        end else begin : g_no_capture_place
            assign start_boundary = 1'b0;
            assign process_start = 1'b0;
            assign process_slot = 4'd0;
            assign process_block = 3'd0;
        end
    endgenerate

    // Evidence period of whole windows, decided in the block start cycle, where the register file
    // applies a commit. A moved finger opens no period: the sums stay valid across it, and a searcher
    // that moves fingers more often than a period lasts would otherwise keep every period from closing.
    reg       period_open;
    reg       period_last;
    reg       win_last;
    reg [2:0] win_len;
    reg [2:0] window_position;

    wire       period_first = period_open || run_dropped || commit_apply;
    wire [2:0] window_used = period_first ? window_length : win_len;
    wire [4:0] evidence_used = period_first ? cfg_evidence : period_evidence;
    wire [2:0] position_now = period_first ? 3'd1 : window_position + 3'd1;
    wire [4:0] blocks_now = period_first ? 5'd1
                          : (period_blocks == BLOCKS_MAX) ? BLOCKS_MAX
                          : period_blocks + 5'd1;
    wire       window_end = (position_now == window_used);
    wire       period_end = window_end && ({blocks_now, 1'b0} >= {1'b0, evidence_used});

    assign win_first = block_start && period_first;

    // Close the period at the end of the window in which 2 x B reaches N
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_open <= 1'b0;
            period_last <= 1'b0;
            period_blocks <= 5'd0;
            period_evidence <= 5'd0;
            win_last <= 1'b0;
            win_len <= 3'd1;
            window_position <= 3'd0;
        end else if (start_now) begin
            period_open <= 1'b1;
        end else if (block_start) begin
            period_open <= period_end;
            period_last <= period_end;
            period_blocks <= blocks_now;
            win_last <= window_end;
            window_position <= window_end ? 3'd0 : position_now;
            if (period_first) begin
                win_len <= window_length;
                period_evidence <= cfg_evidence;
            end
        end
    end

    // Hold the scheduler from a stop until the next start takes effect, so that no result of the stopped
    // run reaches the list, not even one of the block taken where capture stops
    assign sched_cancel = !running || run_dropped || !cfg_run || start_due;

    always @(posedge clk) begin
        if (rst_n) begin
            // A start never meets a scheduler run, which ends within the block after a stop
            assert (!(start_now && (sched_busy || sched_start || sched_start_late)))
                else $error("block_seq: start while the scheduler runs");
        end
    end

    // Count the window and start the scheduler when the block has its energies
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_done <= 1'b0;
            sched_start <= 1'b0;
            sched_start_late <= 1'b0;
        end else begin
            window_done <= energy_done && win_last;
            sched_start <= energy_done && period_last && !sched_cancel;
            sched_start_late <= sched_start;
        end
    end

endmodule
