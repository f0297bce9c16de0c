// Differential port bench

`timescale 1ns/1ps

module differential_tb;

    // Revision and fingers
`ifdef OVSF_RAKE_STTD
    localparam bit STTD = 1'b1;
`else
    localparam bit STTD = 1'b0;
`endif
`ifdef OVSF_RAKE_FOUR_FINGERS
    localparam integer FINGERS = 4;
`else
    localparam integer FINGERS = 3;
`endif

    // Stream and APB timing
    localparam integer SLOT_SAMPLES = 5120;
    localparam integer FRAME_SLOTS = 15;
    localparam real    PCLK_PERIOD = 25.0;
    localparam real    PCLK_OFFSET = 5.3;
    localparam integer RESET_PCLK = 8;
    localparam integer ACCESS_LIMIT = 40000;

    // Register map
    localparam [11:0] ADDRESS_CTRL          = 12'h004;
    localparam [11:0] ADDRESS_CODE          = 12'h008;
    localparam [11:0] ADDRESS_WINDOW        = 12'h00C;
    localparam [11:0] ADDRESS_THRESHOLD     = 12'h010;
    localparam [11:0] ADDRESS_RULE          = 12'h014;
    localparam [11:0] ADDRESS_COMB_SHIFT    = 12'h018;
    localparam [11:0] ADDRESS_COMMIT        = 12'h01C;
    localparam [11:0] ADDRESS_OVERRUN_COUNT = 12'h024;
    localparam [11:0] ADDRESS_SHADOW0       = 12'h040;
    localparam [11:0] ADDRESS_ENERGY_INDEX  = 12'h0C0;
    localparam [11:0] ADDRESS_ENERGY_DATA   = 12'h0C4;
    localparam [11:0] ADDRESS_PAIR_DROP_COUNT = 12'h0C8;

    // Clocks and resets
    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b1;
    reg presetn = 1'b1;

    // Sample and searcher inputs
    reg        fe_valid = 1'b0;
    reg [7:0]  fe_i = 8'd0;
    reg [7:0]  fe_q = 8'd0;
    reg        srch_delay_valid = 1'b0;
    reg [1:0]  srch_finger = 2'd0;
    reg [7:0]  srch_delay = 8'd0;
    reg        srch_slot = 1'b0;

    // Symbol port
    wire        sym_valid;
    wire [3:0]  sym_tag;
    wire [15:0] sym_i;
    wire [15:0] sym_q;
    reg         sym_ready = 1'b0;

    // APB port
    reg         apb_sel = 1'b0;
    reg         apb_enable = 1'b0;
    reg         apb_write = 1'b0;
    reg  [11:0] apb_addr = 12'd0;
    reg  [31:0] apb_wdata = 32'd0;
    wire [31:0] apb_rdata;
    wire        apb_ready;
    wire        apb_slverr;

    // Test ports
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    ovsf_rake dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .pclk             (pclk),
        .presetn          (presetn),
        .fe_valid         (fe_valid),
        .fe_i             (fe_i),
        .fe_q             (fe_q),
        .srch_delay_valid (srch_delay_valid),
        .srch_finger      (srch_finger),
        .srch_delay       (srch_delay),
        .srch_slot        (srch_slot),
        .sym_valid        (sym_valid),
        .sym_tag          (sym_tag),
        .sym_i            (sym_i),
        .sym_q            (sym_q),
        .sym_ready        (sym_ready),
        .apb_sel          (apb_sel),
        .apb_enable       (apb_enable),
        .apb_write        (apb_write),
        .apb_addr         (apb_addr),
        .apb_wdata        (apb_wdata),
        .apb_rdata        (apb_rdata),
        .apb_ready        (apb_ready),
        .apb_slverr       (apb_slverr),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Run settings
    integer seed = 1;
    longint cycles = 64'd1000000;
    longint check_every = 64'd16384;
    longint dump_from = -64'sd1;
    longint dump_to = -64'sd1;
    real    period_ns = 8.138;
    bit     started = 1'b0;

    // Random streams
    logic [31:0] stream_random = 32'h1;
    logic [31:0] ready_random = 32'h1;
    logic [31:0] control_random = 32'h1;

    // Figures of the run
    longint cycle = 0;
    longint hash = 64'hCBF2_9CE4_8422_2325;
    longint samples = 0;
    longint slot_strobes = 0;
    longint frame_strobes = 0;
    longint delay_updates = 0;
    longint symbols = 0;
    longint accesses = 0;
    longint refused = 0;
    longint timeouts = 0;
    longint core_resets = 0;
    longint apb_resets = 0;
    longint run_starts = 0;

    // Stream state
    integer gap_left = 0;
    integer strobe_left = SLOT_SAMPLES;
    integer slot_number = 0;
    bit     frame_second = 1'b0;
    integer update_left = 0;
    integer ready_mode = 0;
    integer ready_left = 0;

    // Control state
    logic [31:0] ctrl_value = 32'd0;

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.138;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #(PCLK_OFFSET);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // Random words
    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        next_random = x;
    endfunction

    function automatic [31:0] first_random(input integer seed_value, input [31:0] stream);
        reg [31:0] x;
        integer step;
        x = (32'(seed_value) * 32'h9E37_79B9) ^ stream;
        if (x == 32'd0) begin
            x = stream;
        end
        for (step = 0; step < 8; step = step + 1) begin
            x = next_random(x);
        end
        first_random = x;
    endfunction

    // Samples, strobes, delay updates and the receiver
    always @(posedge clk) begin
        cycle = cycle + 1;
        stream_random = next_random(stream_random);
        ready_random = next_random(ready_random);

        // Drive junk where no valid qualifies the data
        fe_valid <= 1'b0;
        srch_slot <= 1'b0;
        srch_delay_valid <= 1'b0;
        fe_i <= stream_random[7:0];
        fe_q <= stream_random[15:8];
        srch_finger <= stream_random[17:16];
        srch_delay <= stream_random[25:18];

        // Hold a frame strobe for its second cycle
        if (frame_second) begin
            srch_slot <= 1'b1;
            frame_second = 1'b0;
        end

        if (started && gap_left == 0) begin
            samples = samples + 1;
            fe_valid <= 1'b1;
            stream_random = next_random(stream_random);

            // Space the samples 8 to 16 cycles apart, and now and then up to 40
            gap_left = (stream_random[3:0] == 4'd0) ? 7 + int'(stream_random[9:5]) : 7 + int'(stream_random[12:10]) + int'(stream_random[13]);

            // Strobe the slot, or miss it, and often move to the frame timing of another downlink
            strobe_left = strobe_left - 1;
            if (strobe_left == 0) begin
                strobe_left = SLOT_SAMPLES;
                stream_random = next_random(stream_random);
                if (stream_random[4:0] != 5'd0) begin
                    srch_slot <= 1'b1;
                    slot_strobes = slot_strobes + 1;
                    if (slot_number == 0) begin
                        frame_second = 1'b1;
                        frame_strobes = frame_strobes + 1;
                    end
                end
                slot_number = (slot_number + 1) % FRAME_SLOTS;
                if (stream_random[7:5] < 3'd3) begin
                    strobe_left = 1 + int'(stream_random[20:8]) % SLOT_SAMPLES;
                    slot_number = 0;
                end
            end
        end else if (gap_left > 0) begin
            gap_left = gap_left - 1;
        end

        // Update a finger's delay about once in 14,000 cycles, sometimes twice in a row
        if (started) begin
            if (update_left == 0) begin
                stream_random = next_random(stream_random);
                srch_delay_valid <= 1'b1;
                srch_finger <= stream_random[1:0];
                srch_delay <= stream_random[2] ? stream_random[10:3] : {5'd0, stream_random[5:3]};
                delay_updates = delay_updates + 1;
                update_left = stream_random[13:11] == 3'd0 ? 1 + int'(stream_random[19:14]) : int'(stream_random[28:14]);

                // Move fingers four times less often in sttd, so that most stored halves meet equal weights
                if (STTD && stream_random[13:11] != 3'd0) begin
                    update_left = 4 * update_left;
                end
            end else begin
                update_left = update_left - 1;
            end
        end

        // Drive the receiver, ready, mostly ready, half ready or stalled
        if (ready_left == 0) begin
            ready_mode = int'(ready_random[3:0]);
            ready_left = 1 + int'(ready_random[19:4]) % (ready_mode >= 14 ? 20000 : 60000);
        end else begin
            ready_left = ready_left - 1;
        end
        if (ready_mode < 8) begin
            sym_ready <= 1'b1;
        end else if (ready_mode < 12) begin
            sym_ready <= (ready_random[31:24] % 10) != 0;
        end else if (ready_mode < 14) begin
            sym_ready <= ready_random[24];
        end else begin
            sym_ready <= 1'b0;
        end
    end

    // Hash every output port in each cycle, between clock edges
    always @(negedge clk) begin
        bit [78:0] word;
        word = {sym_valid, sym_tag, sym_i, sym_q, apb_rdata, apb_ready, apb_slverr, scan_out};
        hash = (hash ^ longint'(word[63:0])) * 64'h0000_0100_0000_01B3;
        hash = (hash ^ longint'({49'd0, word[78:64]})) * 64'h0000_0100_0000_01B3;
        if (sym_valid && sym_ready && rst_n) begin
            symbols = symbols + 1;
        end
        if (cycle >= dump_from && cycle <= dump_to) begin
            $display("DIFF cycle %0d sym_valid %b sym_tag %h sym_i %h sym_q %h apb_rdata %h apb_ready %b apb_slverr %b scan_out %h",
                     cycle, sym_valid, sym_tag, sym_i, sym_q, apb_rdata, apb_ready, apb_slverr, scan_out);
        end
        if (cycle % check_every == 0) begin
            $display("DIFF check %0d %016h", cycle, hash);
        end
        if (cycle >= cycles) begin
            $display("DIFF stimulus samples %0d slot strobes %0d frame strobes %0d delay updates %0d", samples,
                     slot_strobes, frame_strobes, delay_updates);
            $display("DIFF stimulus accesses %0d refused %0d timed out %0d runs started %0d rst_n %0d presetn %0d",
                     accesses, refused, timeouts, run_starts, core_resets, apb_resets);
            $display("DIFF symbols %0d", symbols);
            $display("DIFF END %0d %016h", cycle, hash);
            $finish;
        end
    end

    // APB master, one access
    task automatic apb_access(input bit write, input [11:0] address, input [31:0] data);
        integer waits;
        @(posedge pclk);
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= write;
        apb_addr <= address;
        apb_wdata <= write ? data : control_random;
        @(posedge pclk);
        apb_enable <= 1'b1;
        waits = 0;
        forever begin
            @(negedge pclk);
            if (apb_ready === 1'b1) begin
                break;
            end
            waits = waits + 1;
            if (waits >= ACCESS_LIMIT) begin
                timeouts = timeouts + 1;
                break;
            end
        end
        accesses = accesses + 1;
        if (apb_slverr === 1'b1) begin
            refused = refused + 1;
        end
        @(posedge pclk);
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
    endtask

    // Draw a random word for the control process
    task automatic draw(output [31:0] value);
        control_random = next_random(control_random);
        value = control_random;
    endtask

    // Shadow entry, mostly a valid code of stage 2 to 9, and in sttd mostly pairwise, with PHASE and OFFSET at
    // times, legal or not
    function automatic [31:0] list_entry(input [31:0] bits);
        integer stage;
        stage = 2 + int'(bits[2:0]);
        if (bits[7:3] == 5'd0) begin
            list_entry = bits;
        end else begin
            list_entry = {bits[8] | bits[9], 11'd0, 4'(stage), 7'd0, 9'(bits[31:16] % (32'd1 << stage))};
            if (STTD) begin
                list_entry[30] = bits[10] | bits[11];
                list_entry[29] = bits[12] & (stage == 8 || bits[25]);
                list_entry[22:20] = (stage == 9 || bits[25]) ? bits[15:13] : 3'd0;
            end
        end
    endfunction

    // CTRL's diversity bits, STTD mostly set, from bits that the base revision leaves unused
    function automatic [31:0] sttd_bits(input [31:0] bits);
        sttd_bits = STTD ? {26'd0, bits[14] | bits[15], bits[13] | bits[23] | bits[24], 4'd0} : 32'd0;
    endfunction

    // Resets, each at least 8 pclk cycles long
    task automatic core_reset(input bit apb_too, input integer length);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        if (apb_too) begin
            presetn = 1'b0;
            apb_sel <= 1'b0;
            apb_enable <= 1'b0;
            apb_resets = apb_resets + 1;
        end
        core_resets = core_resets + 1;
        ctrl_value = 32'd0;
        #(length * PCLK_PERIOD);
        if (apb_too) begin
            @(negedge pclk);
            presetn = 1'b1;
        end
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(input integer length);
        @(posedge clk);
        #1;
        presetn = 1'b0;
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        apb_resets = apb_resets + 1;
        #(length * PCLK_PERIOD);
        @(negedge pclk);
        presetn = 1'b1;
    endtask

    // Stop, load a new code and start again
    task automatic restart_run;
        logic [31:0] bits;
        draw(bits);
        ctrl_value = ctrl_value & ~32'h1;
        apb_access(1'b1, ADDRESS_CTRL, ctrl_value);
        apb_access(1'b1, ADDRESS_CODE, {19'd0, bits[31] ? bits[12:0] : {5'd0, bits[7:0]}});
        repeat (int'(bits[22:16])) @(posedge pclk);
        ctrl_value = {28'd0, bits[25] | bits[26], bits[27] | bits[28] | bits[29], bits[30], 1'b1} | sttd_bits(bits);
        apb_access(1'b1, ADDRESS_CTRL, ctrl_value);
        run_starts = run_starts + 1;
    endtask

    // Read-only or unmapped address for a write that must be refused
    function automatic [11:0] refused_address(input [31:0] bits);
        case (bits[2:0])
            3'd0: refused_address = 12'h000;
            3'd1: refused_address = 12'h020;
            3'd2: refused_address = 12'h028;
            3'd3: refused_address = 12'h02C;
            3'd4: refused_address = {6'h00, 2'b11, bits[4:3], 2'd0};
            3'd5: refused_address = {4'h0, 2'b10, bits[6:3], 2'd0};
            3'd6: refused_address = 12'h0C4;
            default: refused_address = {1'b1, bits[11:3], 2'd0};
        endcase
    endfunction

    // One random action of software or of the resets, about 2,000 in a million cycles, with a restart and a
    // core reset about once in two million
    task automatic act;
        logic [31:0] choice;
        logic [31:0] bits;
        logic [31:0] ctrl_next;
        integer pick;
        integer wait_pclk;
        draw(choice);
        draw(bits);
        pick = int'(choice[15:0] % 2000);
        if (choice[31:16] % 4000 == 0) begin
            restart_run();
        end else if (choice[31:16] % 4000 == 1) begin
            core_reset(bits[0], RESET_PCLK + int'(bits[4:1]));
        end else if (pick < 6) begin
            apb_reset(RESET_PCLK + int'(bits[4:1]));
        end else if (pick < 100) begin
            ctrl_next = {28'd0, bits[3], bits[2] | bits[11], bits[1], (ctrl_value[0] | bits[4]) & (bits[12:5] != 8'd0)}
                        | sttd_bits(bits);
            if (ctrl_next[0] && !ctrl_value[0]) begin
                run_starts = run_starts + 1;
            end
            ctrl_value = ctrl_next;
            apb_access(1'b1, ADDRESS_CTRL, ctrl_value);
        end else if (pick < 400) begin
            apb_access(1'b1, ADDRESS_SHADOW0 + {6'd0, bits[29:26], 2'd0}, list_entry(bits));
        end else if (pick < 500) begin
            // In sttd, commit nothing in every other stretch of 2^21 cycles, so that evidence periods can run to
            // the limit of 16 blocks
            apb_access(1'b1, ADDRESS_COMMIT, {31'd0, (bits[0] | bits[1]) & !(STTD && cycle[21])});
        end else if (pick < 550) begin
            apb_access(1'b1, ADDRESS_WINDOW, bits[3] ? {29'd0, bits[2:0]} : bits);
        end else if (pick < 600) begin
            case (bits[1:0])
                2'd0: apb_access(1'b1, ADDRESS_THRESHOLD, 32'd0);
                2'd1: apb_access(1'b1, ADDRESS_THRESHOLD, {16'd0, bits[31:16]});
                2'd2: apb_access(1'b1, ADDRESS_THRESHOLD, {8'd0, bits[31:8]});
                default: apb_access(1'b1, ADDRESS_THRESHOLD, bits);
            endcase
        end else if (pick < 650) begin
            apb_access(1'b1, ADDRESS_RULE, {22'd0, bits[9:8], 3'd0, bits[4:0]});
        end else if (pick < 680) begin
            apb_access(1'b1, ADDRESS_COMB_SHIFT, {27'd0, bits[4] ? 5'(8 + bits[2:0]) : bits[4:0]});
        end else if (pick < 700) begin
            apb_access(1'b1, STTD && bits[31] ? ADDRESS_PAIR_DROP_COUNT : ADDRESS_OVERRUN_COUNT, bits);
        end else if (pick < 780) begin
            apb_access(1'b1, ADDRESS_ENERGY_INDEX, {22'd0, bits[9:0]});
            apb_access(1'b0, ADDRESS_ENERGY_DATA, 32'd0);
        end else if (pick < 1100) begin
            apb_access(1'b0, bits[12] ? {4'd0, bits[7:2], 2'd0} : {bits[11:2], 2'd0}, 32'd0);
        end else if (pick < 1150) begin
            apb_access(1'b1, refused_address(bits), bits);
        end else begin
            wait_pclk = bits[11:10] == 2'd0 ? int'(bits[9:0]) * 2 : int'(bits[7:0]);
            repeat (wait_pclk) @(posedge pclk);
        end
    endtask

    // Power on, configure a first list and run, then act at random
    initial begin
        longint value;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("cycles=%d", value)) begin
            cycles = value;
        end
        if ($value$plusargs("check_every=%d", value)) begin
            check_every = value;
        end
        if ($value$plusargs("dump_from=%d", value)) begin
            dump_from = value;
        end
        if ($value$plusargs("dump_to=%d", value)) begin
            dump_to = value;
        end
        stream_random = first_random(seed, 32'h5A17_0001);
        ready_random = first_random(seed, 32'h5A17_0002);
        control_random = first_random(seed, 32'h5A17_0003);
        strobe_left = 1 + int'(stream_random[31:16]) % SLOT_SAMPLES;
        update_left = int'(stream_random[14:0]);
        $display("DIFF seed %0d, %0d fingers, %0d cycles", seed, FINGERS, cycles);

        // Pass the reset edge through the synchronizer bypass before the first clock edge, as the bench does
        test_mode = 1'b1;
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #1;
        test_mode = 1'b0;
        repeat (2 * RESET_PCLK) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge pclk);
        started = 1'b1;

        apb_access(1'b1, ADDRESS_SHADOW0 + 12'h8, STTD ? 32'hC008_0003 : 32'h8007_0003);
        apb_access(1'b1, ADDRESS_SHADOW0 + 12'hC, STTD ? 32'hC009_0005 : 32'h8004_0005);
        apb_access(1'b1, ADDRESS_COMMIT, 32'h1);
        restart_run();
        forever begin
            act();
        end
    end

endmodule
