// Register file

module reg_file #(
    parameter FINGERS = 4,
    parameter STTD = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 reg_req,
    input  wire                 reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]          reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]          reg_wdata,
    output reg                  reg_ack,
    output reg  [31:0]          reg_rdata,
    output reg                  reg_err,
    output wire                 cfg_run,
    output wire [12:0]          cfg_code,
    output wire [2:0]           cfg_window,
    output wire [31:0]          cfg_threshold,
    output wire [4:0]           cfg_evidence,
    output wire [1:0]           cfg_split,
    output wire [4:0]           cfg_shift,
    input  wire                 block_start,
    output wire                 commit_apply,
    input  wire                 window_done,
    input  wire                 sched_done,
    input  wire                 sched_cancel,
    input  wire                 fht_done,
    input  wire                 energy_done,
    input  wire [14*14-1:0]     sched_list,
    output wire [16*14-1:0]     active_list,
    input  wire                 running,
    input  wire                 code_ready,
    input  wire [3:0]           slot_num,
    input  wire [2:0]           block_num,
    input  wire                 overrun,
    input  wire [8*FINGERS-1:0] finger_delay,
    output reg                  energy_rd_req,
    output wire [9:0]           energy_rd_index,
    input  wire                 energy_rd_ack,
    input  wire [31:0]          energy_rd_data,
    input  wire                 start_boundary,
    input  wire                 process_start,
    output wire                 sttd_on,
    output wire                 pccpch_sttd,
    output wire [14*5-1:0]      active_pairing,
    output wire [15:0]          entry_changed,
    input  wire [5:0]           pair_drops
);

    // Word addresses
    localparam [9:0] ADDR_ID            = 10'h000;
    localparam [9:0] ADDR_CTRL          = 10'h001;
    localparam [9:0] ADDR_CODE          = 10'h002;
    localparam [9:0] ADDR_WINDOW        = 10'h003;
    localparam [9:0] ADDR_THRESHOLD     = 10'h004;
    localparam [9:0] ADDR_RULE          = 10'h005;
    localparam [9:0] ADDR_COMB_SHIFT    = 10'h006;
    localparam [9:0] ADDR_COMMIT        = 10'h007;
    localparam [9:0] ADDR_STATUS        = 10'h008;
    localparam [9:0] ADDR_OVERRUN_COUNT = 10'h009;
    localparam [9:0] ADDR_WINDOW_COUNT  = 10'h00A;
    localparam [9:0] ADDR_BLOCK_CYCLES  = 10'h00B;
    localparam [9:0] ADDR_ENERGY_INDEX  = 10'h030;
    localparam [9:0] ADDR_ENERGY_DATA   = 10'h031;
    localparam [9:0] ADDR_PAIR_DROP     = 10'h032;

    localparam [31:0] ID_VALUE = 32'h4F56_5200 + (STTD ? 32'h10 : 32'h0) + FINGERS;

    wire [9:0] word = reg_addr[11:2];
    wire       word_delay = (word[9:2] == 8'h03);
    wire       word_shadow = (word[9:4] == 6'h01);
    wire       word_active = (word[9:4] == 6'h02);
    wire [3:0] entry = word[3:0];
    wire       word_drop_count = STTD && (word == ADDR_PAIR_DROP);

    // Decode the access
    reg mapped;
    reg writable;

    always @(*) begin
        mapped = 1'b1;
        writable = 1'b0;
        case (word)
            ADDR_ID:            writable = 1'b0;
            ADDR_CTRL:          writable = 1'b1;
            ADDR_CODE:          writable = 1'b1;
            ADDR_WINDOW:        writable = 1'b1;
            ADDR_THRESHOLD:     writable = 1'b1;
            ADDR_RULE:          writable = 1'b1;
            ADDR_COMB_SHIFT:    writable = 1'b1;
            ADDR_COMMIT:        writable = 1'b1;
            ADDR_STATUS:        writable = 1'b0;
            ADDR_OVERRUN_COUNT: writable = 1'b1;
            ADDR_WINDOW_COUNT:  writable = 1'b0;
            ADDR_BLOCK_CYCLES:  writable = 1'b0;
            ADDR_ENERGY_INDEX:  writable = 1'b1;
            ADDR_ENERGY_DATA:   writable = 1'b0;
            default: begin
                mapped = word_delay || word_shadow || word_active || word_drop_count;
                writable = word_shadow || word_drop_count;
            end
        endcase
    end

    wire access_error = !mapped || (reg_write && !writable);
    wire write_ok = reg_req && reg_write && !access_error;
    wire energy_read = reg_req && !reg_write && (word == ADDR_ENERGY_DATA);

    // Configuration, written only by the bus
    reg [3:0]  ctrl;
    reg [12:0] code;
    reg [2:0]  window;
    reg [31:0] threshold;
    reg [4:0]  evidence;
    reg [1:0]  split;
    reg [4:0]  shift;
    reg [9:0]  energy_index;
    reg [13:0] shadow [0:15];

    // Keep the gated clocks running in reset, so that a simulation that
    // starts in reset, with no reset edge, still loads the reset values
    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (write_ok || !rst_n),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 4'd0;
            code <= 13'd0;
            window <= 3'd1;
            threshold <= 32'h0010_0000;
            evidence <= 5'd8;
            split <= 2'd2;
            shift <= 5'd16;
            energy_index <= 10'd0;
        end else if (write_ok) begin
            case (word)
                ADDR_CTRL: ctrl <= reg_wdata[3:0];
                ADDR_CODE: code <= reg_wdata[12:0];
                ADDR_WINDOW: window <= reg_wdata[2:0];
                ADDR_THRESHOLD: threshold <= reg_wdata;
                ADDR_RULE: begin
                    evidence <= reg_wdata[4:0];
                    split <= reg_wdata[9:8];
                end
                ADDR_COMB_SHIFT: shift <= reg_wdata[4:0];
                ADDR_ENERGY_INDEX: energy_index <= reg_wdata[9:0];
                default: begin
                end
            endcase
        end
    end

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_shadow
            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow[e] <= 14'd0;
                end else if (write_ok && word_shadow && (entry == e)) begin
                    shadow[e] <= {reg_wdata[31], reg_wdata[19:16], reg_wdata[8:0]};
                end
            end
        end
    endgenerate

    assign cfg_run = ctrl[0];
    assign cfg_code = code;
    assign cfg_window = window;
    assign cfg_threshold = threshold;
    assign cfg_evidence = evidence;
    assign cfg_split = split;
    assign cfg_shift = shift;
    assign energy_rd_index = energy_index;

    wire ctrl_auto = ctrl[1];
    wire ctrl_cpich = ctrl[2];
    wire ctrl_pccpch = ctrl[3];

    // Diversity fields, zero in the base revision
    wire [1:0]     ctrl_diversity;
    wire [5*16-1:0] shadow_pairing;
    wire [14-1:0]  pairing_legal;
    wire [15:0]    drop_count;
    wire           drop_seen;
    wire [4:0]     active_fields;

    // Pending list changes
    reg commit_pending;
    reg sched_pending;

    wire take_sched = block_start && ctrl_auto && sched_pending;
    wire take_shadow = block_start && !ctrl_auto && commit_pending;
    wire commit_write = write_ok && (word == ADDR_COMMIT) && reg_wdata[0];

    assign commit_apply = take_shadow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            sched_pending <= 1'b0;
        end else begin
            if (commit_write) begin
                commit_pending <= 1'b1;
            end else if (take_shadow) begin
                commit_pending <= 1'b0;
            end
            // A stop drops the pending result, and the result of a run that was in work at the stop
            if (sched_cancel) begin
                sched_pending <= 1'b0;
            end else if (sched_done) begin
                sched_pending <= 1'b1;
            end else if (take_sched) begin
                sched_pending <= 1'b0;
            end
        end
    end

    // Check the shadow entries that a commit takes
    wire [14*14-1:0] shadow_list;

    generate
        for (e = 2; e < 16; e = e + 1) begin : g_commit
            wire [3:0] stage = shadow[e][12:9];
            wire [8:0] node = shadow[e][8:0];
            wire       in_tree = (stage >= 4'd2) && (stage <= 4'd9) && ((node >> stage) == 9'd0);
            assign shadow_list[14*(e-2) +: 14] = {shadow[e][13] && in_tree && pairing_legal[e-2], stage, node};
        end
    endgenerate

    // Active list, changed only where the FHT takes a block
    reg               cpich_valid;
    reg               pccpch_valid;
    reg [14*14-1:0]   active;

    wire list_clk;

    clock_gate u_list_gate (
        .clk         (clk),
        .enable      (block_start || !rst_n),
        .test_enable (scan_en),
        .gclk        (list_clk)
    );

    always @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            cpich_valid <= 1'b0;
            pccpch_valid <= 1'b0;
            active <= {(14*14){1'b0}};
        end else if (block_start) begin
            cpich_valid <= ctrl_cpich;
            pccpch_valid <= ctrl_pccpch;
            if (take_sched) begin
                active <= sched_list;
            end else if (take_shadow) begin
                active <= shadow_list;
            end
        end
    end

    assign active_list = {active, pccpch_valid, 4'd8, 9'd1, cpich_valid, 4'd8, 9'd0};

    // Status counters
    reg        overrun_seen;
    reg [15:0] overrun_count;
    reg [15:0] window_count;

    wire overrun_clear = write_ok && (word == ADDR_OVERRUN_COUNT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_seen <= 1'b0;
            overrun_count <= 16'd0;
            window_count <= 16'd0;
        end else begin
            if (overrun_clear) begin
                overrun_seen <= 1'b0;
                overrun_count <= 16'd0;
            end else if (overrun) begin
                overrun_seen <= 1'b1;
                if (overrun_count != 16'hFFFF) begin
                    overrun_count <= overrun_count + 16'd1;
                end
            end
            if (window_done) begin
                window_count <= window_count + 16'd1;
            end
        end
    end

    // Count the block time from the aligned boundary. The counter lags the cycle number by one and
    // each field takes it one cycle after its write, so a field holds the write's own cycle.
    localparam [13:0] CYCLES_MAX = 14'd16383;

    reg        cycles_on;
    reg [13:0] cycles;
    reg        fht_finish;
    reg [13:0] fht_cycles;
    reg [13:0] energy_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_on <= 1'b0;
            cycles <= 14'd0;
            fht_finish <= 1'b0;
            fht_cycles <= 14'd0;
            energy_cycles <= 14'd0;
        end else begin
            fht_finish <= fht_done;
            if (block_start) begin
                cycles_on <= 1'b1;
                cycles <= 14'd2;
            end else if (cycles_on) begin
                cycles_on <= !energy_done;
                if (cycles != CYCLES_MAX) begin
                    cycles <= cycles + 14'd1;
                end
            end
            if (fht_finish) begin
                fht_cycles <= cycles;
                energy_cycles <= 14'd0;
            end
            if (energy_done) begin
                energy_cycles <= cycles;
            end
        end
    end

    // Diversity revision: its CTRL bits, the entries' pairing fields, the list changes and the drop count
    generate
        if (STTD) begin : g_diversity
            reg [1:0]      ctrl_bits;
            reg [4:0]      shadow_fields_of [0:15];
            reg [14*5-1:0] active_fields_of;
            reg            sttd_sampled;
            reg            sttd_start;
            reg            pccpch_sampled;
            reg [15:0]     drops;
            reg            drops_seen;

            wire ctrl_write = write_ok && (word == ADDR_CTRL);
            wire drop_clear = write_ok && word_drop_count;

            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ctrl_bits <= 2'd0;
                end else if (ctrl_write) begin
                    ctrl_bits <= reg_wdata[5:4];
                end
            end

            for (e = 0; e < 16; e = e + 1) begin : g_shadow_fields
                always @(posedge config_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        shadow_fields_of[e] <= 5'd0;
                    end else if (write_ok && word_shadow && (entry == e)) begin
                        shadow_fields_of[e] <= {reg_wdata[30:29], reg_wdata[22:20]};
                    end
                end
                assign shadow_pairing[5*e +: 5] = shadow_fields_of[e];
            end

            // Refuse a phase off stage 8 and an offset above 4, only while the diversity path is on
            for (e = 2; e < 16; e = e + 1) begin : g_legal
                wire [3:0] stage = shadow[e][12:9];
                wire       pair = shadow_fields_of[e][4];
                wire       phase = shadow_fields_of[e][3];
                wire [2:0] offset = shadow_fields_of[e][2:0];
                wire       refused = pair && ((phase && (stage != 4'd8)) || ((stage == 4'd9) && (offset > 3'd4)));
                assign pairing_legal[e-2] = !(sttd_sampled && refused);
            end

            // Take the pairing fields with the list, and note every entry that the boundary changes
            reg [14*5-1:0] fields_next;

            always @(*) begin
                fields_next = active_fields_of;
                if (take_sched) begin
                    fields_next = {(14*5){1'b0}};
                end else if (take_shadow) begin
                    fields_next = shadow_pairing[5*16-1:5*2];
                end
            end

            wire [14*14-1:0] list_next = take_sched ? sched_list : take_shadow ? shadow_list : active;

            // OFFSET belongs to the entry only for a pairwise SF 512 code
            function [18:0] entry_key;
                input [13:0] fields;
                input [4:0]  pairing_fields;
                begin
                    entry_key = {fields, pairing_fields[4:3],
                                 (pairing_fields[4] && (fields[12:9] == 4'd9)) ? pairing_fields[2:0] : 3'd0};
                end
            endfunction

            for (e = 2; e < 16; e = e + 1) begin : g_changed
                wire [18:0] key_next = entry_key(list_next[14*(e-2) +: 14], fields_next[5*(e-2) +: 5]);
                wire [18:0] key_now = entry_key(active[14*(e-2) +: 14], active_fields_of[5*(e-2) +: 5]);

                assign entry_changed[e] = block_start && (key_next != key_now);
            end
            assign entry_changed[1] = block_start && ((ctrl_pccpch != pccpch_valid) || (ctrl_bits[1] != pccpch_sampled));
            assign entry_changed[0] = block_start && (ctrl_cpich != cpich_valid);

            // The list clock runs out of reset only in block start cycles
            always @(posedge list_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active_fields_of <= {(14*5){1'b0}};
                    pccpch_sampled <= 1'b0;
                end else begin
                    active_fields_of <= fields_next;
                    pccpch_sampled <= ctrl_bits[1];
                end
            end

            // Sample STTD at the start boundary, and use it once the block taken at the stop has finished
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sttd_start <= 1'b0;
                    sttd_sampled <= 1'b0;
                end else begin
                    if (start_boundary) begin
                        sttd_start <= ctrl_bits[0];
                    end
                    if (process_start) begin
                        sttd_sampled <= start_boundary ? ctrl_bits[0] : sttd_start;
                    end
                end
            end

            // Count the drops, a boundary's all in its own cycle. A clear in that cycle wins.
            wire [16:0] drops_sum = {1'b0, drops} + {11'd0, pair_drops};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    drops <= 16'd0;
                    drops_seen <= 1'b0;
                end else if (drop_clear) begin
                    drops <= 16'd0;
                    drops_seen <= 1'b0;
                end else if (pair_drops != 6'd0) begin
                    drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
                    drops_seen <= 1'b1;
                end
            end

            assign ctrl_diversity = ctrl_bits;
            assign sttd_on = sttd_sampled;
            assign pccpch_sttd = pccpch_sampled;
            assign active_pairing = active_fields_of;
            wire [5*16-1:0] active_fields_all = {active_fields_of, 10'd0};

            assign active_fields = (entry[3:1] == 3'd0) ? {entry[0] && ctrl_bits[0] && ctrl_bits[1], 4'd0}
                                 : active_fields_all[5*entry +: 5];
            assign drop_count = drops;
            assign drop_seen = drops_seen;
        end else begin : g_single
            assign ctrl_diversity = 2'd0;
            assign shadow_pairing = {(5*16){1'b0}};
            assign pairing_legal = {14{1'b1}};
            assign entry_changed = 16'd0;
            assign sttd_on = 1'b0;
            assign pccpch_sttd = 1'b0;
            assign active_pairing = {(14*5){1'b0}};
            assign active_fields = 5'd0;
            assign drop_count = 16'd0;
            assign drop_seen = 1'b0;
        end
    endgenerate

    // Read data
    wire [31:0] delay_all;

    generate
        if (FINGERS < 4) begin : g_delay_pad
            assign delay_all = {{(8*(4-FINGERS)){1'b0}}, finger_delay};
        end else begin : g_delay_full
            assign delay_all = finger_delay;
        end
    endgenerate

    wire [13:0] shadow_entry = shadow[entry];
    wire [13:0] active_used = active_list[14*entry +: 14];

    // Show the fixed entries with the current enables, which the combiner takes at the next block start
    wire        fixed_valid = entry[0] ? ctrl_pccpch : ctrl_cpich;
    wire [13:0] active_entry = (entry[3:1] == 3'd0) ? {fixed_valid, active_used[12:0]} : active_used;

    // PAIR, PHASE and OFFSET of the entry read. ACTIVE1 shows whether P-CCPCH would be combined pairwise.
    wire [4:0] shadow_fields = shadow_pairing[5*entry +: 5];

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (word)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CTRL:          read_value = {26'd0, ctrl_diversity, ctrl};
            ADDR_CODE:          read_value = {19'd0, code};
            ADDR_WINDOW:        read_value = {29'd0, window};
            ADDR_THRESHOLD:     read_value = threshold;
            ADDR_RULE:          read_value = {22'd0, split, 3'd0, evidence};
            ADDR_COMB_SHIFT:    read_value = {27'd0, shift};
            ADDR_COMMIT:        read_value = {31'd0, commit_pending};
            ADDR_STATUS:        read_value = {14'd0, drop_seen, overrun_seen, 5'd0, block_num, slot_num, 2'd0, code_ready, running};
            ADDR_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
            ADDR_WINDOW_COUNT:  read_value = {16'd0, window_count};
            ADDR_BLOCK_CYCLES:  read_value = {2'd0, energy_cycles, 2'd0, fht_cycles};
            ADDR_ENERGY_INDEX:  read_value = {22'd0, energy_index};
            default: begin
                if (word_delay) begin
                    read_value = {24'd0, delay_all[8*entry[1:0] +: 8]};
                end else if (word_shadow) begin
                    read_value = {shadow_entry[13], shadow_fields[4:3], 6'd0, shadow_fields[2:0], shadow_entry[12:9], 7'd0,
                                  shadow_entry[8:0]};
                end else if (word_active) begin
                    read_value = {active_entry[13], active_fields[4:3], 6'd0, active_fields[2:0], active_entry[12:9], 7'd0,
                                  active_entry[8:0]};
                end else if (word_drop_count) begin
                    read_value = {16'd0, drop_count};
                end
            end
        endcase
    end

    // Answer the next cycle, or when the energy banks give the word
    wire respond_now = (reg_req && !energy_read) || (energy_rd_req && energy_rd_ack);
    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (respond_now),
        .test_enable (scan_en),
        .gclk        (response_clk)
    );

    always @(posedge response_clk) begin
        if (energy_rd_req) begin
            reg_rdata <= energy_rd_data;
            reg_err <= 1'b0;
        end else begin
            reg_rdata <= (reg_write || access_error) ? 32'd0 : read_value;
            reg_err <= access_error;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            energy_rd_req <= 1'b0;
        end else begin
            reg_ack <= respond_now;
            if (reg_req) begin
                assert (!energy_rd_req) else $error("reg_file: request while an energy read is pending");
            end
            if (energy_read) begin
                energy_rd_req <= 1'b1;
            end else if (energy_rd_ack) begin
                energy_rd_req <= 1'b0;
            end
        end
    end

endmodule
