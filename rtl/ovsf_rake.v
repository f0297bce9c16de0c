// OVSF despreader and rake combiner

module ovsf_rake #(
`ifdef OVSF_RAKE_FOUR_FINGERS
    parameter FINGERS = 4
`else
    parameter FINGERS = 3
`endif
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        fe_valid,
    input  wire [7:0]  fe_i,
    input  wire [7:0]  fe_q,

    input  wire        srch_delay_valid,
    input  wire [1:0]  srch_finger,
    input  wire [7:0]  srch_delay,
    input  wire        srch_slot,

    output wire        sym_valid,
    output wire [3:0]  sym_tag,
    output wire [15:0] sym_i,
    output wire [15:0] sym_q,
    input  wire        sym_ready,

    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Revision, set by the design description's define
`ifdef OVSF_RAKE_STTD
    localparam STTD = 1;
`else
    localparam STTD = 0;
`endif

    // Scan chains are stitched after placement
    assign scan_out = 8'b0;

    // Resets
    wire core_rst_n;
    wire apb_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Configuration and status
    wire                    cfg_run;
    wire [12:0]             cfg_code;
    wire [2:0]              cfg_window;
    wire [31:0]             cfg_threshold;
    wire [4:0]              cfg_evidence;
    wire [1:0]              cfg_split;
    wire [4:0]              cfg_shift;
    wire [16*14-1:0]        active_list;

    // Sequencer
    wire                    chip_go;
    wire [8:0]              chip_index;
    wire                    chip_bank;
    wire                    chip_capture;
    wire                    frame_chip0;
    wire                    boundary;
    wire                    block_start;
    wire                    block_first;
    wire                    fht_bank;
    wire                    win_first;
    wire                    window_done;
    wire [4:0]              period_blocks;
    wire [4:0]              period_evidence;
    wire                    sched_start;
    wire                    sched_cancel;
    wire                    overrun;
    wire                    running;
    wire [3:0]              slot_num;
    wire [2:0]              block_num;
    wire                    upd_valid;
    wire [1:0]              upd_finger;
    wire [7:0]              upd_delay;

    // Busy and done
    wire                    code_ready;
    wire                    commit_apply;
    wire                    fht_busy;
    wire                    energy_busy;
    wire                    energy_done;
    wire                    comb_busy;
    wire                    sched_busy;
    wire                    sched_done;
    wire [14*14-1:0]        sched_list;

    // Fingers
    wire                    code_i;
    wire                    code_q;
    wire [8*FINGERS-1:0]    finger_delay;
    wire [16*FINGERS-1:0]   finger_capture;
    wire                    sample_valid;
    wire [1:0]              sample_finger;
    wire [7:0]              sample_i;
    wire [7:0]              sample_q;
    wire                    cap_we;
    wire                    cap_bank;
    wire [8:0]              cap_addr;
    wire [63:0]             cap_wdata;

    // Taps and stall
    wire                    stall;
    wire                    tap_valid;
    wire [3:0]              tap_stage;
    wire [8:0]              tap_code;
    wire [8:0]              tap_sym;
    wire [127:0]            tap_data;
    wire                    tap_last;
    wire                    fht_done;

    // Energy read port of the scheduler
    wire                    sched_rd;
    wire [8:0]              sched_addr;
    wire [31:0]             sched_data0;
    wire [31:0]             sched_data1;
    wire                    sched_data_valid;

    // Energy read port of the register file
    wire                    energy_rd_req;
    wire [9:0]              energy_rd_index;
    wire                    energy_rd_ack;
    wire [31:0]             energy_rd_data;

    // Channel weights and combined symbols
    wire [32*FINGERS-1:0]   weight;
    wire                    comb_valid;
    wire [3:0]              comb_tag;
    wire [15:0]             comb_i;
    wire [15:0]             comb_q;
    wire                    comb_ready;

    // Register requests from the bridge
    wire                    reg_req;
    wire                    reg_write;
    wire [11:0]             reg_addr;
    wire [31:0]             reg_wdata;
    wire                    reg_ack;
    wire [31:0]             reg_rdata;
    wire                    reg_err;

    // Diversity revision: start, capture place, pairing, second weights, read pairs and the pair store
    wire                    start_boundary;
    wire                    process_start;
    wire [3:0]              process_slot;
    wire [2:0]              process_block;
    wire                    sttd_on;
    wire                    pccpch_sttd;
    wire [14*5-1:0]         active_pairing;
    wire [15:0]             entry_changed;
    wire [32*FINGERS-1:0]   weight2;
    wire                    weights_differ;
    wire                    copy_start;
    wire                    pair_valid;
    wire [3:0]              pair_stage;
    wire [7:0]              pair_index;
    wire [255:0]            pair_data;
    wire [1:0]              store_read;
    wire [1:0]              store_write;
    wire [8:0]              store_addr;
    wire [63:0]             store_wdata;
    wire [15:0]             pending;
    wire [63:0]             read_word;
    wire                    store_busy;
    wire                    read_request;
    wire [3:0]              read_entry;
    wire                    write_request;
    wire [3:0]              write_entry;
    wire [63:0]             write_word;
    wire                    drop_request;
    wire [5:0]              pair_drops;

    // SRAM pins
    wire                    dl_men;
    wire                    dl_wen;
    wire                    dl_ren;
    wire [7:0]              dl_addr;
    wire [15:0]             dl_din;
    wire [15:0]             dl_dout;

    wire [1:0]              capture_men;
    wire [1:0]              capture_wen;
    wire [1:0]              capture_ren;
    wire [2*9-1:0]          capture_addr;
    wire [2*64-1:0]         capture_din;
    wire [2*64-1:0]         capture_dout;

    wire [3:0]              work_men;
    wire [3:0]              work_wen;
    wire [3:0]              work_ren;
    wire [4*9-1:0]          work_addr;
    wire [4*64-1:0]         work_din;
    wire [4*64-1:0]         work_dout;

    wire [1:0]              energy_men;
    wire [1:0]              energy_wen;
    wire [1:0]              energy_ren;
    wire [2*9-1:0]          energy_addr;
    wire [2*32-1:0]         energy_din;
    wire [2*32-1:0]         energy_dout;

    // Block sequencer
    block_seq #(
        .FINGERS (FINGERS),
        .STTD    (STTD)
    ) u_block_seq (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .fe_valid         (fe_valid),
        .srch_slot        (srch_slot),
        .srch_delay_valid (srch_delay_valid),
        .srch_finger      (srch_finger),
        .srch_delay       (srch_delay),
        .cfg_run          (cfg_run),
        .cfg_window       (cfg_window),
        .cfg_evidence     (cfg_evidence),
        .commit_apply     (commit_apply),
        .code_ready       (code_ready),
        .fht_busy         (fht_busy),
        .energy_busy      (energy_busy),
        .comb_busy        (comb_busy),
        .sched_busy       (sched_busy),
        .energy_done      (energy_done),
        .chip_go          (chip_go),
        .chip_index       (chip_index),
        .chip_bank        (chip_bank),
        .chip_capture     (chip_capture),
        .frame_chip0      (frame_chip0),
        .boundary         (boundary),
        .block_start      (block_start),
        .block_first      (block_first),
        .fht_bank         (fht_bank),
        .win_first        (win_first),
        .window_done      (window_done),
        .period_blocks    (period_blocks),
        .period_evidence  (period_evidence),
        .sched_start      (sched_start),
        .sched_cancel     (sched_cancel),
        .overrun          (overrun),
        .running          (running),
        .slot_num         (slot_num),
        .block_num        (block_num),
        .upd_valid        (upd_valid),
        .upd_finger       (upd_finger),
        .upd_delay        (upd_delay),
        .start_boundary   (start_boundary),
        .process_start    (process_start),
        .process_slot     (process_slot),
        .process_block    (process_block)
    );

    // Scrambling code
    gold_code u_gold_code (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .cfg_run      (cfg_run),
        .cfg_code     (cfg_code),
        .chip_go      (chip_go),
        .chip_capture (chip_capture),
        .frame_chip0  (frame_chip0),
        .code_ready   (code_ready),
        .code_i       (code_i),
        .code_q       (code_q)
    );

    // Delay line and capture write
    delay_line #(
        .FINGERS (FINGERS)
    ) u_delay_line (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .fe_valid      (fe_valid),
        .fe_i          (fe_i),
        .fe_q          (fe_q),
        .chip_go       (chip_go),
        .chip_index    (chip_index),
        .chip_bank     (chip_bank),
        .chip_capture  (chip_capture),
        .finger_delay  (finger_delay),
        .dl_men        (dl_men),
        .dl_wen        (dl_wen),
        .dl_ren        (dl_ren),
        .dl_addr       (dl_addr),
        .dl_din        (dl_din),
        .dl_dout       (dl_dout),
        .sample_valid  (sample_valid),
        .sample_finger (sample_finger),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .cap_we        (cap_we),
        .cap_bank      (cap_bank),
        .cap_addr      (cap_addr)
    );

    // Rake fingers
    genvar finger;
    generate
        for (finger = 0; finger < FINGERS; finger = finger + 1) begin : g_finger
            rake_finger #(
                .INDEX (finger)
            ) u_rake_finger (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .boundary      (boundary),
                .upd_valid     (upd_valid),
                .upd_finger    (upd_finger),
                .upd_delay     (upd_delay),
                .sample_valid  (sample_valid),
                .sample_finger (sample_finger),
                .sample_i      (sample_i),
                .sample_q      (sample_q),
                .code_i        (code_i),
                .code_q        (code_q),
                .delay         (finger_delay[8*finger +: 8]),
                .capture       (finger_capture[16*finger +: 16])
            );
        end
    endgenerate

    // Unused finger fields are written as zero
    generate
        if (FINGERS < 4) begin : g_capture_pad
            assign cap_wdata = {{(16*(4-FINGERS)){1'b0}}, finger_capture};
        end else begin : g_capture_full
            assign cap_wdata = finger_capture;
        end
    endgenerate

    // FHT engine with capture and working banks
    fht_engine #(
        .FINGERS (FINGERS),
        .STTD    (STTD)
    ) u_fht_engine (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .stall        (stall),
        .block_start  (block_start),
        .fht_bank     (fht_bank),
        .cap_we       (cap_we),
        .cap_bank     (cap_bank),
        .cap_addr     (cap_addr),
        .cap_wdata    (cap_wdata),
        .capture_men  (capture_men),
        .capture_wen  (capture_wen),
        .capture_ren  (capture_ren),
        .capture_addr (capture_addr),
        .capture_din  (capture_din),
        .capture_dout (capture_dout),
        .work_men     (work_men),
        .work_wen     (work_wen),
        .work_ren     (work_ren),
        .work_addr    (work_addr),
        .work_din     (work_din),
        .work_dout    (work_dout),
        .tap_valid    (tap_valid),
        .tap_stage    (tap_stage),
        .tap_code     (tap_code),
        .tap_sym      (tap_sym),
        .tap_data     (tap_data),
        .tap_last     (tap_last),
        .fht_busy     (fht_busy),
        .store_read   (store_read),
        .store_write  (store_write),
        .store_addr   (store_addr),
        .store_wdata  (store_wdata),
        .copy_start   (copy_start),
        .pair_valid   (pair_valid),
        .pair_stage   (pair_stage),
        .pair_index   (pair_index),
        .pair_data    (pair_data)
    );

    // Mark the last stage-9 write of a block
    assign fht_done = tap_valid && tap_last && !stall;

    // Energy update
    energy_acc #(
        .FINGERS (FINGERS)
    ) u_energy_acc (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .stall            (stall),
        .block_start      (block_start),
        .win_first        (win_first),
        .tap_valid        (tap_valid),
        .tap_stage        (tap_stage),
        .tap_code         (tap_code),
        .tap_sym          (tap_sym),
        .tap_data         (tap_data),
        .tap_last         (tap_last),
        .energy_men       (energy_men),
        .energy_wen       (energy_wen),
        .energy_ren       (energy_ren),
        .energy_addr      (energy_addr),
        .energy_din       (energy_din),
        .energy_dout      (energy_dout),
        .sched_rd         (sched_rd),
        .sched_addr       (sched_addr),
        .sched_data0      (sched_data0),
        .sched_data1      (sched_data1),
        .sched_data_valid (sched_data_valid),
        .energy_rd_req    (energy_rd_req),
        .energy_rd_index  (energy_rd_index),
        .energy_rd_ack    (energy_rd_ack),
        .energy_rd_data   (energy_rd_data),
        .sched_busy       (sched_busy),
        .energy_busy      (energy_busy),
        .energy_done      (energy_done)
    );

    // Tree scheduler
    tree_scheduler u_tree_scheduler (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .sched_start      (sched_start),
        .period_start     (win_first),
        .period_blocks    (period_blocks),
        .period_evidence  (period_evidence),
        .cfg_threshold    (cfg_threshold),
        .cfg_split        (cfg_split),
        .sched_rd         (sched_rd),
        .sched_addr       (sched_addr),
        .sched_data0      (sched_data0),
        .sched_data1      (sched_data1),
        .sched_data_valid (sched_data_valid),
        .sched_busy       (sched_busy),
        .sched_done       (sched_done),
        .sched_list       (sched_list)
    );

    // Channel estimator
    chan_est #(
        .FINGERS (FINGERS),
        .STTD    (STTD)
    ) u_chan_est (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .block_start    (block_start),
        .block_first    (block_first),
        .finger_delay   (finger_delay),
        .stall          (stall),
        .tap_valid      (tap_valid),
        .tap_stage      (tap_stage),
        .tap_code       (tap_code),
        .tap_sym        (tap_sym),
        .tap_data       (tap_data),
        .weight         (weight),
        .sttd_on        (sttd_on),
        .pilot_flip     (process_slot[0] ^ process_block[0]),
        .weight2        (weight2),
        .weights_differ (weights_differ)
    );

    // Combiner
    combiner #(
        .FINGERS (FINGERS),
        .STTD    (STTD)
    ) u_combiner (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .block_start    (block_start),
        .tap_valid      (tap_valid),
        .tap_stage      (tap_stage),
        .tap_code       (tap_code),
        .tap_sym        (tap_sym),
        .tap_data       (tap_data),
        .stall          (stall),
        .active_list    (active_list),
        .weight         (weight),
        .cfg_shift      (cfg_shift),
        .out_valid      (comb_valid),
        .out_tag        (comb_tag),
        .out_i          (comb_i),
        .out_q          (comb_q),
        .out_ready      (comb_ready),
        .comb_busy      (comb_busy),
        .sttd_on        (sttd_on),
        .pccpch_sttd    (pccpch_sttd),
        .process_slot   (process_slot),
        .process_block  (process_block),
        .pair_valid     (pair_valid),
        .pair_stage     (pair_stage),
        .pair_index     (pair_index),
        .pair_data      (pair_data),
        .active_pairing (active_pairing),
        .weight2        (weight2),
        .pending        (pending),
        .read_word      (read_word),
        .store_busy     (store_busy),
        .read_request   (read_request),
        .read_entry     (read_entry),
        .write_request  (write_request),
        .write_entry    (write_entry),
        .write_word     (write_word),
        .drop_request   (drop_request)
    );

    // Pair store of the diversity revision, in the capture banks
    generate
        if (STTD) begin : g_pair_store
            pair_store u_pair_store (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .process_start  (process_start),
                .block_start    (block_start),
                .overrun        (overrun),
                .fht_bank       (fht_bank),
                .entry_changed  (entry_changed),
                .weights_differ (weights_differ),
                .cfg_shift      (cfg_shift),
                .copy_start     (copy_start),
                .cap_we         (cap_we),
                .cap_bank       (cap_bank),
                .capture_dout   (capture_dout),
                .store_read     (store_read),
                .store_write    (store_write),
                .store_addr     (store_addr),
                .store_wdata    (store_wdata),
                .pending        (pending),
                .read_word      (read_word),
                .store_busy     (store_busy),
                .read_request   (read_request),
                .read_entry     (read_entry),
                .write_request  (write_request),
                .write_entry    (write_entry),
                .write_word     (write_word),
                .drop_request   (drop_request),
                .pair_drops     (pair_drops)
            );
        end else begin : g_no_pair_store
            assign store_read = 2'b00;
            assign store_write = 2'b00;
            assign store_addr = 9'd0;
            assign store_wdata = 64'd0;
            assign pending = 16'd0;
            assign read_word = 64'd0;
            assign store_busy = 1'b0;
            assign pair_drops = 6'd0;
        end
    endgenerate

    // Output queue
    sym_queue u_sym_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .push_valid (comb_valid),
        .push_tag   (comb_tag),
        .push_i     (comb_i),
        .push_q     (comb_q),
        .push_ready (comb_ready),
        .sym_valid  (sym_valid),
        .sym_tag    (sym_tag),
        .sym_i      (sym_i),
        .sym_q      (sym_q),
        .sym_ready  (sym_ready)
    );

    // APB bridge
    apb_bridge u_apb_bridge (
        .pclk       (pclk),
        .apb_rst_n  (apb_rst_n),
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_addr   (apb_addr),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .reg_err    (reg_err)
    );

    // Register file
    reg_file #(
        .FINGERS (FINGERS),
        .STTD    (STTD)
    ) u_reg_file (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_err         (reg_err),
        .cfg_run         (cfg_run),
        .cfg_code        (cfg_code),
        .cfg_window      (cfg_window),
        .cfg_threshold   (cfg_threshold),
        .cfg_evidence    (cfg_evidence),
        .cfg_split       (cfg_split),
        .cfg_shift       (cfg_shift),
        .block_start     (block_start),
        .commit_apply    (commit_apply),
        .window_done     (window_done),
        .sched_done      (sched_done),
        .sched_cancel    (sched_cancel),
        .fht_done        (fht_done),
        .energy_done     (energy_done),
        .sched_list      (sched_list),
        .active_list     (active_list),
        .running         (running),
        .code_ready      (code_ready),
        .slot_num        (slot_num),
        .block_num       (block_num),
        .overrun         (overrun),
        .finger_delay    (finger_delay),
        .energy_rd_req   (energy_rd_req),
        .energy_rd_index (energy_rd_index),
        .energy_rd_ack   (energy_rd_ack),
        .energy_rd_data  (energy_rd_data),
        .start_boundary  (start_boundary),
        .process_start   (process_start),
        .sttd_on         (sttd_on),
        .pccpch_sttd     (pccpch_sttd),
        .active_pairing  (active_pairing),
        .entry_changed   (entry_changed),
        .pair_drops      (pair_drops)
    );

    // Delay line memory
    sram_256x16 u_dl_ram (
        .clk  (clk),
        .men  (dl_men),
        .wen  (dl_wen),
        .ren  (dl_ren),
        .addr (dl_addr),
        .din  (dl_din),
        .dout (dl_dout)
    );

    // Capture banks
    sram_512x64 u_capture0_ram (
        .clk  (clk),
        .men  (capture_men[0]),
        .wen  (capture_wen[0]),
        .ren  (capture_ren[0]),
        .addr (capture_addr[8:0]),
        .din  (capture_din[63:0]),
        .dout (capture_dout[63:0])
    );

    sram_512x64 u_capture1_ram (
        .clk  (clk),
        .men  (capture_men[1]),
        .wen  (capture_wen[1]),
        .ren  (capture_ren[1]),
        .addr (capture_addr[17:9]),
        .din  (capture_din[127:64]),
        .dout (capture_dout[127:64])
    );

    // Working banks, pair A is W0 and W1, pair B is W2 and W3
    sram_512x64 u_work0_ram (
        .clk  (clk),
        .men  (work_men[0]),
        .wen  (work_wen[0]),
        .ren  (work_ren[0]),
        .addr (work_addr[8:0]),
        .din  (work_din[63:0]),
        .dout (work_dout[63:0])
    );

    sram_512x64 u_work1_ram (
        .clk  (clk),
        .men  (work_men[1]),
        .wen  (work_wen[1]),
        .ren  (work_ren[1]),
        .addr (work_addr[17:9]),
        .din  (work_din[127:64]),
        .dout (work_dout[127:64])
    );

    sram_512x64 u_work2_ram (
        .clk  (clk),
        .men  (work_men[2]),
        .wen  (work_wen[2]),
        .ren  (work_ren[2]),
        .addr (work_addr[26:18]),
        .din  (work_din[191:128]),
        .dout (work_dout[191:128])
    );

    sram_512x64 u_work3_ram (
        .clk  (clk),
        .men  (work_men[3]),
        .wen  (work_wen[3]),
        .ren  (work_ren[3]),
        .addr (work_addr[35:27]),
        .din  (work_din[255:192]),
        .dout (work_dout[255:192])
    );

    // Energy banks, even nodes in E0 and odd nodes in E1
    sram_512x32 u_energy0_ram (
        .clk  (clk),
        .men  (energy_men[0]),
        .wen  (energy_wen[0]),
        .ren  (energy_ren[0]),
        .addr (energy_addr[8:0]),
        .din  (energy_din[31:0]),
        .dout (energy_dout[31:0])
    );

    sram_512x32 u_energy1_ram (
        .clk  (clk),
        .men  (energy_men[1]),
        .wen  (energy_wen[1]),
        .ren  (energy_ren[1]),
        .addr (energy_addr[17:9]),
        .din  (energy_din[63:32]),
        .dout (energy_dout[63:32])
    );

endmodule
