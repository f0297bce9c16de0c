// Counter limits of the register file

module counters #(
`ifdef OVSF_RAKE_FOUR_FINGERS
    parameter FINGERS = 4
`else
    parameter FINGERS = 3
`endif
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        block_start,
    input  wire        window_done,
    input  wire        sched_done,
    input  wire        sched_cancel,
    input  wire        fht_done,
    input  wire        energy_done,
    input  wire [195:0] sched_list,
    input  wire        running,
    input  wire        code_ready,
    input  wire [3:0]  slot_num,
    input  wire [2:0]  block_num,
    input  wire        overrun,
    input  wire [8*FINGERS-1:0] finger_delay,
    input  wire        energy_rd_ack,
    input  wire [31:0] energy_rd_data,
    input  wire        process_start,
    input  wire [5:0]  pair_drops
);

`ifdef OVSF_RAKE_STTD
    localparam STTD = 1;
`else
    localparam STTD = 0;
`endif

    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_err;
    wire        energy_rd_req;

    reg_file #(
        .FINGERS (FINGERS),
        .STTD    (STTD)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_err         (reg_err),
        .cfg_run         (),
        .cfg_code        (),
        .cfg_window      (),
        .cfg_threshold   (),
        .cfg_evidence    (),
        .cfg_split       (),
        .cfg_shift       (),
        .block_start     (block_start),
        .commit_apply    (),
        .window_done     (window_done),
        .sched_done      (sched_done),
        .sched_cancel    (sched_cancel),
        .fht_done        (fht_done),
        .energy_done     (energy_done),
        .sched_list      (sched_list),
        .active_list     (),
        .running         (running),
        .code_ready      (code_ready),
        .slot_num        (slot_num),
        .block_num       (block_num),
        .overrun         (overrun),
        .finger_delay    (finger_delay),
        .energy_rd_req   (energy_rd_req),
        .energy_rd_index (),
        .energy_rd_ack   (energy_rd_ack),
        .energy_rd_data  (energy_rd_data),
        .process_start   (process_start),
        .sttd_on         (),
        .pccpch_sttd     (),
        .active_pairing  (),
        .entry_changed   (),
        .pair_drops      (pair_drops)
    );

    // Counters and sticky bits under proof
    wire [15:0] overrun_count = dut.overrun_count;
    wire        overrun_seen = dut.overrun_seen;
    wire [15:0] drop_count = dut.drop_count;
    wire        drop_seen = dut.drop_seen;

    // Decode the accesses from the interface's register map
    wire [9:0] word = reg_addr[11:2];
    wire       overrun_write = reg_req && reg_write && (word == 10'h009);
    wire       drop_write = STTD && reg_req && reg_write && (word == 10'h032);
    wire       read_request = reg_req && !reg_write;
    wire [5:0] drop_increment = STTD ? pair_drops : 6'd0;

    // Keep to the bridge, which never requests while an energy read is pending
    always @(*) begin
        assume (!(reg_req && energy_rd_req));
    end

    // Start in reset
    reg initial_step = 1'b1;

    always @(posedge clk) begin
        initial_step <= 1'b0;
    end

    always @(*) begin
        if (initial_step) begin
            assume (!rst_n);
        end
    end

    // Remember the last cycle
    reg        past_valid = 1'b0;
    reg        past_rst_n;
    reg [15:0] past_overrun_count;
    reg        past_overrun_seen;
    reg        past_overrun;
    reg        past_overrun_write;
    reg [15:0] past_drop_count;
    reg        past_drop_seen;
    reg [5:0]  past_drop_increment;
    reg        past_drop_write;
    reg        past_read;
    reg [9:0]  past_word;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        past_rst_n <= rst_n;
        past_overrun_count <= overrun_count;
        past_overrun_seen <= overrun_seen;
        past_overrun <= overrun;
        past_overrun_write <= overrun_write;
        past_drop_count <= drop_count;
        past_drop_seen <= drop_seen;
        past_drop_increment <= drop_increment;
        past_drop_write <= drop_write;
        past_read <= read_request;
        past_word <= word;
    end

    // Expected values without a clear: the sum, held at 65,535
    wire [16:0] overrun_sum = {1'b0, past_overrun_count} + {16'd0, past_overrun};
    wire [15:0] overrun_next = overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
    wire [16:0] drop_sum = {1'b0, past_drop_count} + {11'd0, past_drop_increment};
    wire [15:0] drop_next = drop_sum[16] ? 16'hFFFF : drop_sum[15:0];

    wire stepped = past_valid && past_rst_n && rst_n;

    always @(*) begin
        // Check the reset values
        if (!rst_n || (past_valid && !past_rst_n)) begin
            assert (overrun_count == 16'd0);
            assert (!overrun_seen);
            assert (drop_count == 16'd0);
            assert (!drop_seen);
        end

        // Check the base revision's empty drop count
        if (!STTD) begin
            assert (drop_count == 16'd0);
            assert (!drop_seen);
        end

        // Check that each sticky bit is set exactly while its count is above 0
        assert (overrun_seen == (overrun_count != 16'd0));
        assert (drop_seen == (drop_count != 16'd0));

        // Check a clear, which wins over the cycle's increment
        if (stepped && past_overrun_write) begin
            assert (overrun_count == 16'd0);
            assert (!overrun_seen);
        end
        if (stepped && past_drop_write) begin
            assert (drop_count == 16'd0);
            assert (!drop_seen);
        end

        // Check the step of each count without a clear
        if (stepped && !past_overrun_write) begin
            assert (overrun_count >= past_overrun_count);
            assert (overrun_count == overrun_next);
            assert (overrun_seen == (past_overrun_seen || past_overrun));
            if (past_overrun_count == 16'hFFFF) begin
                assert (overrun_count == 16'hFFFF);
            end
        end
        if (stepped && !past_drop_write) begin
            assert (drop_count >= past_drop_count);
            assert (drop_count == drop_next);
            assert (drop_seen == (past_drop_seen || (past_drop_increment != 6'd0)));
            if (past_drop_count == 16'hFFFF) begin
                assert (drop_count == 16'hFFFF);
            end
        end

        // Check what a read of the counts and of STATUS returns
        if (stepped && past_read && (past_word == 10'h009)) begin
            assert (!reg_err);
            assert (reg_rdata == {16'd0, past_overrun_count});
        end
        if (stepped && past_read && (past_word == 10'h032)) begin
            assert (reg_err == !STTD);
            if (STTD) begin
                assert (reg_rdata == {16'd0, past_drop_count});
            end
        end
        if (stepped && past_read && (past_word == 10'h008)) begin
            assert (!reg_err);
            assert (reg_rdata[16] == past_overrun_seen);
            assert (reg_rdata[17] == past_drop_seen);
        end
    end

    // Reach the cases that the checks are about
    always @(*) begin
        if (stepped) begin
            cover (past_read && (past_word == 10'h009) && (reg_rdata[15:0] == 16'd3));
            cover (past_overrun_write && past_overrun && (past_overrun_count != 16'd0));
            cover (past_read && (past_word == 10'h008) && reg_rdata[16]);
        end
    end

    generate
        if (STTD) begin : g_drop_cover
            always @(*) begin
                if (stepped) begin
                    cover (past_read && (past_word == 10'h032) && (reg_rdata[15:0] > 16'd120));
                    cover (past_drop_write && (past_drop_increment != 6'd0) && (past_drop_count != 16'd0));
                    cover (past_read && (past_word == 10'h008) && reg_rdata[17]);
                end
            end
        end
    endgenerate

endmodule
