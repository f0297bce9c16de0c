// Energy update

module energy_acc #(
    parameter FINGERS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         stall,
    input  wire         block_start,
    input  wire         win_first,
    input  wire         tap_valid,
    input  wire [3:0]   tap_stage,
    input  wire [8:0]   tap_code,
    input  wire [8:0]   tap_sym,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] tap_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         tap_last,
    output wire [1:0]   energy_men,
    output wire [1:0]   energy_wen,
    output wire [1:0]   energy_ren,
    output wire [17:0]  energy_addr,
    output wire [63:0]  energy_din,
    input  wire [63:0]  energy_dout,
    input  wire         sched_rd,
    input  wire [8:0]   sched_addr,
    output wire [31:0]  sched_data0,
    output wire [31:0]  sched_data1,
    output reg          sched_data_valid,
    input  wire         energy_rd_req,
    input  wire [9:0]   energy_rd_index,
    output reg          energy_rd_ack,
    output reg  [31:0]  energy_rd_data,
    input  wire         sched_busy,
    output reg          energy_busy,
    output reg          energy_done
);

    // Valid bits of the entry, read, SRAM output and add steps
    reg entry_valid;
    reg read_valid;
    reg output_valid;
    reg add_valid;

    // Pipeline fields, clocked only with the data
    reg [3:0]            entry_stage;
    reg [8:0]            entry_code;
    reg                  entry_sym_zero;
    reg                  entry_last;
    reg [32*FINGERS-1:0] entry_data;
    reg                  read_bank;
    reg [8:0]            read_node;
    reg                  read_skip;
    reg                  read_last;
    reg                  output_bank;
    reg [8:0]            output_node;
    reg                  output_skip;
    reg                  output_last;
    reg [24*FINGERS-1:0] finger_energy;
    reg [25:0]           output_energy;
    reg                  add_bank;
    reg [8:0]            add_node;
    reg                  add_skip;
    reg                  add_last;
    reg [25:0]           tap_energy;
    reg [31:0]           word0;
    reg [31:0]           word1;
    reg [31:0]           write_word;

    // Registers at the SRAM pins
    reg [8:0] bank0_addr;
    reg [8:0] bank1_addr;
    reg [1:0] update_read;
    reg [1:0] update_write;
    reg       write_last;
    reg [1:0] port_read;

    // Window of the block in process
    reg window_first;

    // Register read port
    reg port_wait;
    reg port_settle;
    reg port_take;
    reg port_held_take;
    reg port_bank;
    reg sched_output;

    // Word that a held update read, kept while a register read takes its bank
    reg        keep_valid;
    reg [31:0] keep_word;

    // Find the word of node 2^k - 4 + c at address 2^(k-1) - 2 + (c >> 1)
    reg [8:0] stage_base;

    always @(*) begin
        case (entry_stage)
            4'd3: stage_base = 9'd2;
            4'd4: stage_base = 9'd6;
            4'd5: stage_base = 9'd14;
            4'd6: stage_base = 9'd30;
            4'd7: stage_base = 9'd62;
            4'd8: stage_base = 9'd126;
            4'd9: stage_base = 9'd254;
            default: stage_base = 9'd0;
        endcase
    end

    wire [8:0] entry_node = stage_base + {1'b0, entry_code[8:1]};
    wire       entry_bank = entry_code[0];
    wire       entry_skip = window_first && entry_sym_zero;

    // Square and sum I and Q of each finger, and drop 8 bits
    wire [24*FINGERS-1:0] next_finger_energy;

    genvar finger;
    generate
        for (finger = 0; finger < FINGERS; finger = finger + 1) begin : g_square
            wire signed [15:0] value_i = entry_data[32*finger+16 +: 16];
            wire signed [15:0] value_q = entry_data[32*finger +: 16];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0]        power = value_i * value_i + value_q * value_q;
            /* verilator lint_on UNUSEDSIGNAL */

            assign next_finger_energy[24*finger +: 24] = power[31:8];
        end
    endgenerate

    // Sum the fingers
    reg [25:0] next_tap_energy;
    integer    f;

    always @(*) begin
        next_tap_energy = 26'd0;
        for (f = 0; f < FINGERS; f = f + 1) begin
            next_tap_energy = next_tap_energy + {2'b00, finger_energy[24*f +: 24]};
        end
    end

    // Add to the stored word, or start it, and saturate
    wire [31:0] stored_word = add_bank ? word1 : word0;
    wire [32:0] total = {1'b0, stored_word} + {7'd0, tap_energy};
    wire [31:0] next_write_word = add_skip ? {6'd0, tap_energy} : (total[32] ? 32'hffff_ffff : total[31:0]);

    // Clock the data only while it moves
    wire data_clk;
    wire data_enable = ((tap_valid || entry_valid || read_valid || output_valid || add_valid) && !stall)
                     || port_settle
                     || sched_output;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge data_clk) begin
        entry_stage <= tap_stage;
        entry_code <= tap_code;
        entry_sym_zero <= (tap_sym == 9'd0);
        entry_last <= tap_last;
        entry_data <= tap_data[32*FINGERS-1:0];
        read_bank <= entry_bank;
        read_node <= entry_node;
        read_skip <= entry_skip;
        read_last <= entry_last;
        finger_energy <= next_finger_energy;
        output_bank <= read_bank;
        output_node <= read_node;
        output_skip <= read_skip;
        output_last <= read_last;
        output_energy <= next_tap_energy;
        add_bank <= output_bank;
        add_node <= output_node;
        add_skip <= output_skip;
        add_last <= output_last;
        tap_energy <= output_energy;
        word0 <= keep_valid ? keep_word : energy_dout[31:0];
        word1 <= keep_valid ? keep_word : energy_dout[63:32];
        write_word <= next_write_word;
    end

    // Skip the read at a node's first update in a window
    wire [1:0] read_request = {entry_valid && !entry_skip && entry_bank, entry_valid && !entry_skip && !entry_bank};
    wire [1:0] write_request = {add_valid && add_bank, add_valid && !add_bank};

    // Serve a register read while the banks are idle, or at once in a cycle in which the stall holds the
    // update, which then makes no bank access. The held read goes to the bank with the port's own address
    // and its word bypasses word0 and word1, so the held update keeps its address and the word it read.
    wire port_idle = energy_rd_req && !port_wait && !port_settle && !port_take && !port_held_take && !energy_rd_ack;
    wire port_start = port_idle && !stall && !energy_busy && !tap_valid && !sched_busy && !sched_rd;
    wire port_held = port_idle && stall && !sched_rd;
    wire port_in_range = (energy_rd_index < 10'd1020);
    wire [1:0] port_held_read = (port_held && port_in_range) ? {energy_rd_index[0], !energy_rd_index[0]} : 2'b00;

    // Step the update pipeline with the FHT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            read_valid <= 1'b0;
            output_valid <= 1'b0;
            add_valid <= 1'b0;
            update_read <= 2'b00;
            update_write <= 2'b00;
            write_last <= 1'b0;
        end else if (!stall) begin
            entry_valid <= tap_valid;
            read_valid <= entry_valid;
            output_valid <= read_valid;
            add_valid <= output_valid;
            update_read <= read_request;
            update_write <= write_request;
            write_last <= add_valid && add_last;
        end
    end

    // Load the bank addresses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_addr <= 9'd0;
            bank1_addr <= 9'd0;
        end else begin
            if (!stall && read_request[0]) begin
                bank0_addr <= entry_node;
            end else if (!stall && write_request[0]) begin
                bank0_addr <= add_node;
            end else if (port_start && !energy_rd_index[0]) begin
                bank0_addr <= energy_rd_index[9:1];
            end
            if (!stall && read_request[1]) begin
                bank1_addr <= entry_node;
            end else if (!stall && write_request[1]) begin
                bank1_addr <= add_node;
            end else if (port_start && energy_rd_index[0]) begin
                bank1_addr <= energy_rd_index[9:1];
            end
        end
    end

    // Stay busy from the first tap until the cycle after the last write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_first <= 1'b0;
            energy_busy <= 1'b0;
            energy_done <= 1'b0;
        end else begin
            if (block_start) begin
                window_first <= win_first;
            end
            energy_done <= write_last && !stall;
            if (tap_valid && !stall) begin
                energy_busy <= 1'b1;
            end else if (energy_done) begin
                energy_busy <= 1'b0;
            end
        end
    end

    // Read for the register file, again if the scheduler took the banks in that cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_read <= 2'b00;
            port_wait <= 1'b0;
            port_settle <= 1'b0;
            port_take <= 1'b0;
            port_held_take <= 1'b0;
            port_bank <= 1'b0;
            energy_rd_ack <= 1'b0;
            energy_rd_data <= 32'd0;
        end else begin
            port_read <= 2'b00;
            port_settle <= port_wait && !sched_rd;
            port_take <= port_settle;
            port_held_take <= port_held && port_in_range;
            energy_rd_ack <= 1'b0;
            if (port_held) begin
                port_bank <= energy_rd_index[0];
            end
            if (port_start && port_in_range) begin
                port_read <= {energy_rd_index[0], !energy_rd_index[0]};
                port_bank <= energy_rd_index[0];
                port_wait <= 1'b1;
            end else begin
                port_wait <= 1'b0;
            end
            if ((port_start || port_held) && !port_in_range) begin
                energy_rd_ack <= 1'b1;
                energy_rd_data <= 32'd0;
            end
            if (port_take) begin
                energy_rd_ack <= 1'b1;
                energy_rd_data <= port_bank ? word1 : word0;
            end
            if (port_held_take) begin
                energy_rd_ack <= 1'b1;
                energy_rd_data <= port_bank ? energy_dout[63:32] : energy_dout[31:0];
            end
        end
    end

    // Keep the word of a held update whose read is still on the bank outputs, before a held register read
    // replaces it there. The update takes the kept word when it moves on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_valid <= 1'b0;
        end else if (!stall) begin
            keep_valid <= 1'b0;
        end else if (port_held_read != 2'b00 && output_valid) begin
            keep_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (port_held_read != 2'b00 && output_valid && !keep_valid) begin
            keep_word <= output_bank ? energy_dout[63:32] : energy_dout[31:0];
        end
    end

    // Return each scheduler read two cycles later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_output <= 1'b0;
            sched_data_valid <= 1'b0;
        end else begin
            sched_output <= sched_rd;
            sched_data_valid <= sched_output;
        end
    end

    assign sched_data0 = word0;
    assign sched_data1 = word1;

    // Energy bank pins
    assign energy_men = {2{sched_rd}} | port_read | port_held_read | ((update_read | update_write) & {2{!stall}});
    assign energy_ren = {2{sched_rd}} | port_read | port_held_read | (update_read & {2{!stall}});
    assign energy_wen = update_write & {2{!stall}};
    assign energy_addr[8:0] = sched_rd ? sched_addr : port_held_read[0] ? energy_rd_index[9:1] : bank0_addr;
    assign energy_addr[17:9] = sched_rd ? sched_addr : port_held_read[1] ? energy_rd_index[9:1] : bank1_addr;
    assign energy_din = {write_word, write_word};

    always @(posedge clk) begin
        if (rst_n) begin
            // No energy bank sees two accesses in one cycle
            assert (!(read_request[0] && write_request[0]) && !(read_request[1] && write_request[1]))
                else $error("energy_acc: update read and write meet in one bank");
            assert ($onehot0({sched_rd, port_read[0], port_held_read[0], update_read[0] && !stall, update_write[0] && !stall})
                    && $onehot0({sched_rd, port_read[1], port_held_read[1], update_read[1] && !stall, update_write[1] && !stall}))
                else $error("energy_acc: two accesses to one bank in one cycle");

            // A node is never read while its own write is pending
            assert (!(entry_valid && !entry_skip) || !(read_valid && (read_bank == entry_bank) && (read_node == entry_node)))
                else $error("energy_acc: node word %0d read one step before its write", entry_node);
            assert (!(entry_valid && !entry_skip) || !(output_valid && (output_bank == entry_bank) && (output_node == entry_node)))
                else $error("energy_acc: node word %0d read two steps before its write", entry_node);
            assert (!(entry_valid && !entry_skip) || !(add_valid && (add_bank == entry_bank) && (add_node == entry_node)))
                else $error("energy_acc: node word %0d read three steps before its write", entry_node);

            // The scheduler reads only while the update is idle
            assert (!(sched_rd && (energy_busy || entry_valid || read_valid || output_valid || add_valid || (update_write != 2'b00))))
                else $error("energy_acc: scheduler read during the update");
        end
    end

endmodule
