// Sample delay line

module delay_line #(
    parameter FINGERS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 fe_valid,
    input  wire [7:0]           fe_i,
    input  wire [7:0]           fe_q,
    input  wire                 chip_go,
    input  wire [8:0]           chip_index,
    input  wire                 chip_bank,
    input  wire                 chip_capture,
    input  wire [8*FINGERS-1:0] finger_delay,
    output wire                 dl_men,
    output wire                 dl_wen,
    output wire                 dl_ren,
    output wire [7:0]           dl_addr,
    output wire [15:0]          dl_din,
    input  wire [15:0]          dl_dout,
    output reg                  sample_valid,
    output reg  [1:0]           sample_finger,
    output reg  [7:0]           sample_i,
    output reg  [7:0]           sample_q,
    output reg                  cap_we,
    output reg                  cap_bank,
    output reg  [8:0]           cap_addr
);

    // Register the port
    reg       write_valid;
    reg [7:0] write_i;
    reg [7:0] write_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= fe_valid;
        end
    end

    always @(posedge clk) begin
        write_i <= fe_i;
        write_q <= fe_q;
    end

    // Read sequence state
    reg [7:0] write_pointer;
    reg       capture_pending;
    reg       addr_active;
    reg [1:0] addr_finger;
    reg       read_active;
    reg [1:0] read_finger;
    reg [7:0] read_addr;
    reg       dout_active;
    reg [1:0] dout_finger;

    localparam [1:0] LAST_FINGER = FINGERS[1:0] - 2'd1;

    wire last_finger = (addr_finger == LAST_FINGER);
    wire last_sample = sample_valid && (sample_finger == LAST_FINGER);

    // Clock the sequence only around a sample or a chip, and in reset so
    // that a simulation with no reset edge still loads the reset values
    wire sequence_busy = write_valid || chip_go || addr_active || read_active
                      || dout_active || sample_valid || cap_we || !rst_n;
    wire sequence_clk;

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (sequence_busy),
        .test_enable (scan_en),
        .gclk        (sequence_clk)
    );

    // Step the write pointer with each write
    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
        end else if (write_valid) begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    // Pad the delays to four fingers
    wire [31:0] delay_all;

    generate
        if (FINGERS < 4) begin : g_delay_pad
            assign delay_all = {{(8*(4-FINGERS)){1'b0}}, finger_delay};
        end else begin : g_delay_full
            assign delay_all = finger_delay;
        end
    endgenerate

    // Read the fingers one a cycle, starting once new delays are in place
    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 1'b0;
            cap_bank <= 1'b0;
            cap_addr <= 9'd0;
            addr_active <= 1'b0;
            addr_finger <= 2'd0;
            read_active <= 1'b0;
            read_finger <= 2'd0;
            read_addr <= 8'd0;
            dout_active <= 1'b0;
            dout_finger <= 2'd0;
            sample_valid <= 1'b0;
            sample_finger <= 2'd0;
            cap_we <= 1'b0;
        end else begin
            if (chip_go) begin
                capture_pending <= chip_capture;
                cap_bank <= chip_bank;
                cap_addr <= chip_index;
                addr_active <= 1'b1;
                addr_finger <= 2'd0;
            end else if (addr_active) begin
                addr_active <= !last_finger;
                addr_finger <= addr_finger + 2'd1;
            end

            read_active <= addr_active;
            read_finger <= addr_finger;
            read_addr <= write_pointer + delay_all[8*addr_finger +: 8];

            dout_active <= read_active;
            dout_finger <= read_finger;
            sample_valid <= dout_active;
            sample_finger <= dout_finger;

            cap_we <= last_sample && capture_pending;
        end
    end

    // Take the read data straight from the macro
    always @(posedge clk) begin
        sample_i <= dl_dout[15:8];
        sample_q <= dl_dout[7:0];
    end

    // Drive the macro, the write has the cycle after the sample
    assign dl_men = write_valid || read_active;
    assign dl_wen = write_valid;
    assign dl_ren = read_active;
    assign dl_addr = write_valid ? write_pointer : read_addr;
    assign dl_din = {write_i, write_q};

    // Check the spacing of capture writes
    assert property (@(posedge clk)
        cap_we |-> !($past(cap_we, 1) || $past(cap_we, 2) || $past(cap_we, 3) || $past(cap_we, 4)
                     || $past(cap_we, 5) || $past(cap_we, 6) || $past(cap_we, 7)))
        else $error("delay_line: capture writes closer than 8 cycles");

endmodule
