// Scrambling code generator

module gold_code (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_run,
    input  wire [12:0] cfg_code,
    input  wire        chip_go,
    input  wire        chip_capture,
    input  wire        frame_chip0,
    output reg         code_ready,
    output reg         code_i,
    output reg         code_q
);

    reg        run_seen;
    reg        loading;
    reg [12:0] steps_left;
    reg [17:0] x_init;
    reg [17:0] x;
    reg [17:0] y;

    wire run_rise = cfg_run && !run_seen;

    // Step the x sequence to code n
    wire [17:0] x_init_next = {x_init[7] ^ x_init[0], x_init[17:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
            loading <= 1'b0;
            code_ready <= 1'b0;
            steps_left <= 13'd0;
            x_init <= 18'd1;
        end else begin
            run_seen <= cfg_run;
            if (!cfg_run) begin
                loading <= 1'b0;
                code_ready <= 1'b0;
            end else if (run_rise) begin
                x_init <= 18'd1;
                steps_left <= cfg_code;
                loading <= (cfg_code != 13'd0);
                code_ready <= (cfg_code == 13'd0);
            end else if (loading) begin
                x_init <= x_init_next;
                steps_left <= steps_left - 13'd1;
                if (steps_left == 13'd1) begin
                    loading <= 1'b0;
                    code_ready <= 1'b1;
                end
            end
        end
    end

    // Restart both sequences at chip 0 of the frame
    wire [17:0] x_now = frame_chip0 ? x_init : x;
    wire [17:0] y_now = frame_chip0 ? 18'h3ffff : y;

    wire i_bit = x_now[0] ^ y_now[0];
    wire q_bit = x_now[4] ^ x_now[6] ^ x_now[15]
               ^ y_now[5] ^ y_now[6] ^ y_now[8] ^ y_now[9] ^ y_now[10]
               ^ y_now[11] ^ y_now[12] ^ y_now[13] ^ y_now[14] ^ y_now[15];

    wire [17:0] x_next = {x_now[7] ^ x_now[0], x_now[17:1]};
    wire [17:0] y_next = {y_now[10] ^ y_now[7] ^ y_now[5] ^ y_now[0], y_now[17:1]};

    // Clock the sequences only for captured chips, and in reset so that a
    // simulation with no reset edge still loads the reset values
    wire chip_step = (chip_go && chip_capture) || !rst_n;
    wire chip_clk;

    clock_gate u_chip_gate (
        .clk         (clk),
        .enable      (chip_step),
        .test_enable (scan_en),
        .gclk        (chip_clk)
    );

    always @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 18'd1;
            y <= 18'h3ffff;
            code_i <= 1'b0;
            code_q <= 1'b0;
        end else begin
            x <= x_next;
            y <= y_next;
            code_i <= i_bit;
            code_q <= q_bit;
        end
    end

endmodule
