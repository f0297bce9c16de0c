// Rake finger

module rake_finger #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        boundary,
    input  wire        upd_valid,
    input  wire [1:0]  upd_finger,
    input  wire [7:0]  upd_delay,
    input  wire        sample_valid,
    input  wire [1:0]  sample_finger,
    input  wire [7:0]  sample_i,
    input  wire [7:0]  sample_q,
    input  wire        code_i,
    input  wire        code_q,
    output reg  [7:0]  delay,
    output reg  [15:0] capture
);

    localparam [1:0] FINGER = INDEX[1:0];

    reg       pending_valid;
    reg [7:0] pending_delay;

    wire update_hit = upd_valid && (upd_finger == FINGER);
    wire sample_hit = sample_valid && (sample_finger == FINGER);

    // Hold the pending delay and apply it at the boundary
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_delay <= 8'd0;
            delay <= 8'd0;
        end else begin
            if (update_hit) begin
                pending_valid <= 1'b1;
                pending_delay <= upd_delay;
            end else if (boundary) begin
                pending_valid <= 1'b0;
            end
            if (boundary && pending_valid) begin
                delay <= pending_delay;
            end
        end
    end

    // Multiply by the conjugate code
    wire signed [9:0] x = {{2{sample_i[7]}}, sample_i};
    wire signed [9:0] y = {{2{sample_q[7]}}, sample_q};
    wire signed [9:0] x_by_i = code_i ? -x : x;
    wire signed [9:0] y_by_i = code_i ? -y : y;
    wire signed [9:0] x_by_minus_q = code_q ? x : -x;
    wire signed [9:0] y_by_q = code_q ? -y : y;

    // Halve u and v, the low bits carry only when both are odd
    wire u_carry = x_by_i[0] & y_by_q[0];
    wire v_carry = y_by_i[0] & x_by_minus_q[0];
    wire signed [8:0] u_half = x_by_i[9:1] + y_by_q[9:1] + {8'd0, u_carry};
    wire signed [8:0] v_half = y_by_i[9:1] + x_by_minus_q[9:1] + {8'd0, v_carry};

    // Clamp to the symmetric range
    wire [7:0] u_clamped = (u_half > 9'sd127) ? 8'sd127 : (u_half < -9'sd127) ? -8'sd127 : u_half[7:0];
    wire [7:0] v_clamped = (v_half > 9'sd127) ? 8'sd127 : (v_half < -9'sd127) ? -8'sd127 : v_half[7:0];

    // Clock the capture only for this finger's samples, and in reset so that
    // a simulation with no reset edge still loads the reset values
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (sample_hit || !rst_n),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 16'd0;
        end else begin
            capture <= {u_clamped, v_clamped};
        end
    end

endmodule
