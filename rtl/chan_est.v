// Channel estimator

module chan_est #(
    parameter FINGERS = 4,
    parameter STTD = 0
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  block_start,
    input  wire                  block_first,
    input  wire [8*FINGERS-1:0]  finger_delay,
    input  wire                  stall,
    input  wire                  tap_valid,
    input  wire [3:0]            tap_stage,
    input  wire [8:0]            tap_code,
    input  wire [8:0]            tap_sym,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]          tap_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [32*FINGERS-1:0] weight,
    input  wire                  sttd_on,
    input  wire                  pilot_flip,
    output wire [32*FINGERS-1:0] weight2,
    output wire                  weights_differ
);

    localparam WIDTH = 32 * FINGERS;
    localparam integer LAST_FINGER = FINGERS - 1;

    genvar f;
    integer n;

    // Pilot taps are the CPICH symbols at stage 8
    wire pilot = tap_valid & !stall & (tap_stage == 4'd8) & (tap_code == 9'd0);

    // Finger sequence over one pilot, and the pair step of the diversity estimates after it
    wire               pair_busy;
    wire [FINGERS-1:0] pair_update;
    reg                select_busy;
    reg [1:0]          select_finger;
    reg                update_valid;
    reg [1:0]          update_finger;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_busy <= 1'b0;
            select_finger <= 2'd0;
            update_valid <= 1'b0;
            update_finger <= 2'd0;
        end else begin
            if (pilot) begin
                select_busy <= 1'b1;
                select_finger <= 2'd0;
            end else if (select_busy) begin
                select_busy <= (select_finger != LAST_FINGER[1:0]);
                select_finger <= select_finger + 2'd1;
            end
            update_valid <= select_busy;
            update_finger <= select_finger;

            // Pilots and block starts never meet an update in work
            assert (!(pilot && (select_busy || update_valid || pair_busy)));
            assert (!(block_start && (select_busy || update_valid || pair_busy)));
        end
    end

    // Estimator clock
    wire gclk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pilot | select_busy | update_valid | pair_busy | block_start),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Pilot register
    reg [WIDTH-1:0] pilot_data;
    reg             pilot_second;

    always @(posedge gclk) begin
        if (pilot) begin
            pilot_data <= tap_data[WIDTH-1:0];
            pilot_second <= (tap_sym == 9'd1);
        end
    end

    // Turn the pilot by (1 - j) / 2
    reg signed [15:0] symbol_i;
    reg signed [15:0] symbol_q;

    always @(*) begin
        symbol_i = 16'sd0;
        symbol_q = 16'sd0;
        for (n = 0; n < FINGERS; n = n + 1) begin
            if (select_finger == n[1:0]) begin
                symbol_i = pilot_data[32*n+16 +: 16];
                symbol_q = pilot_data[32*n +: 16];
            end
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] turn_i = {symbol_i[15], symbol_i} + {symbol_q[15], symbol_q};
    wire signed [16:0] turn_q = {symbol_q[15], symbol_q} - {symbol_i[15], symbol_i};
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [15:0] pilot_i;
    reg signed [15:0] pilot_q;

    always @(posedge gclk) begin
        if (select_busy) begin
            pilot_i <= turn_i[16:1];
            pilot_q <= turn_q[16:1];
        end
    end

    // Estimates per finger
    reg signed [15:0] estimate_i [0:FINGERS-1];
    reg signed [15:0] estimate_q [0:FINGERS-1];
    reg [7:0]         last_delay [0:FINGERS-1];
    reg [FINGERS-1:0] restart;
    reg [FINGERS-1:0] estimate_valid;
    wire [FINGERS-1:0] delay_changed;

    // Form h + ((p - h) >>> 2) as (3h + p) >>> 2, the same value with one carry chain
    function [15:0] smooth;
        input signed [15:0] estimate;
        input signed [15:0] sample;
        /* verilator lint_off UNUSEDSIGNAL */
        reg signed [17:0] total;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            total = {{2{estimate[15]}}, estimate} + {estimate[15], estimate, 1'b0} + {{2{sample[15]}}, sample};
            smooth = total[17:2];
        end
    endfunction

    // Update the estimate of one finger at a time. With the diversity path on, the pair step takes the
    // smoother with the antenna 1 pilot, since no single update comes then.
    wire [1:0]        current_finger;
    wire signed [15:0] sample_i;
    wire signed [15:0] sample_q;
    reg signed [15:0] current_i;
    reg signed [15:0] current_q;
    reg               current_restart;

    always @(*) begin
        current_i = 16'sd0;
        current_q = 16'sd0;
        current_restart = 1'b0;
        for (n = 0; n < FINGERS; n = n + 1) begin
            if (current_finger == n[1:0]) begin
                current_i = estimate_i[n];
                current_q = estimate_q[n];
                current_restart = restart[n];
            end
        end
    end

    wire [15:0] next_i = current_restart ? sample_i : smooth(current_i, sample_i);
    wire [15:0] next_q = current_restart ? sample_q : smooth(current_q, sample_q);

    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : g_finger
            wire update = update_valid & (update_finger == f);
            wire moved = block_first | delay_changed[f];

            assign delay_changed[f] = (finger_delay[8*f +: 8] != last_delay[f]);

            if (STTD) begin : g_either
                // Update once for each pilot, or with the diversity path once for the pair of a block
                wire single_update = update & !sttd_on;
                wire either_update = single_update | pair_update[f];

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        restart[f] <= 1'b1;
                        estimate_valid[f] <= 1'b0;
                    end else if (block_start) begin
                        if (moved) begin
                            restart[f] <= 1'b1;
                            estimate_valid[f] <= 1'b0;
                        end
                    end else if (either_update) begin
                        restart[f] <= 1'b0;
                        if (pilot_second || pair_update[f]) begin
                            estimate_valid[f] <= 1'b1;
                        end
                    end
                end

                always @(posedge gclk) begin
                    if (either_update) begin
                        estimate_i[f] <= next_i;
                        estimate_q[f] <= next_q;
                    end
                end
            end else begin : g_single
                // Restart and validity
                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        restart[f] <= 1'b1;
                        estimate_valid[f] <= 1'b0;
                    end else if (block_start) begin
                        if (moved) begin
                            restart[f] <= 1'b1;
                            estimate_valid[f] <= 1'b0;
                        end
                    end else if (update) begin
                        restart[f] <= 1'b0;
                        if (pilot_second) begin
                            estimate_valid[f] <= 1'b1;
                        end
                    end
                end

                // Estimate
                always @(posedge gclk) begin
                    if (update) begin
                        estimate_i[f] <= next_i;
                        estimate_q[f] <= next_q;
                    end
                end
            end

            // Weight for the block, zero until the estimate is valid
            always @(posedge gclk) begin
                if (block_start) begin
                    last_delay[f] <= finger_delay[8*f +: 8];
                    weight[32*f +: 32] <= (estimate_valid[f] && !moved) ? {estimate_i[f], estimate_q[f]} : 32'd0;
                end
            end
        end
    endgenerate

    // Second estimate from the pilot pair of each block, for the diversity revision
    generate
        if (STTD) begin : g_diversity
            wire [31:0]        first_pilot [0:FINGERS-1];
            reg                pair_valid;
            reg [1:0]          pair_finger;
            reg signed [15:0]  antenna_i;
            reg signed [15:0]  antenna_q;
            reg signed [15:0]  diversity_i;
            reg signed [15:0]  diversity_q;
            wire [15:0]        estimate2_i [0:FINGERS-1];
            wire [15:0]        estimate2_q [0:FINGERS-1];
            reg [FINGERS-1:0]  weight_valid;
            reg [32*FINGERS-1:0] weight_second;

            wire hold = update_valid & sttd_on & !pilot_second;
            wire pair_step = update_valid & sttd_on & pilot_second;

            // Hold the turned first pilot of each finger, on a clock of its own
            for (f = 0; f < FINGERS; f = f + 1) begin : g_hold
                wire hold_clk;

                clock_gate u_hold_gate (
                    .clk         (clk),
                    .enable      (hold && (update_finger == f)),
                    .test_enable (scan_en),
                    .gclk        (hold_clk)
                );

                reg [31:0] pilot_held;

                always @(posedge hold_clk) begin
                    pilot_held <= {pilot_i, pilot_q};
                end

                assign first_pilot[f] = pilot_held;
            end

            // Split the pair into the antenna 1 and antenna 2 pilots, sigma giving the sign of the second
            reg signed [15:0] held_i;
            reg signed [15:0] held_q;

            always @(*) begin
                held_i = 16'sd0;
                held_q = 16'sd0;
                for (n = 0; n < FINGERS; n = n + 1) begin
                    if (update_finger == n[1:0]) begin
                        held_i = first_pilot[n][31:16];
                        held_q = first_pilot[n][15:0];
                    end
                end
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [16:0] sum_i = {held_i[15], held_i} + {pilot_i[15], pilot_i};
            wire signed [16:0] sum_q = {held_q[15], held_q} + {pilot_q[15], pilot_q};
            wire signed [16:0] difference_i = pilot_flip ? {pilot_i[15], pilot_i} - {held_i[15], held_i}
                                                         : {held_i[15], held_i} - {pilot_i[15], pilot_i};
            wire signed [16:0] difference_q = pilot_flip ? {pilot_q[15], pilot_q} - {held_q[15], held_q}
                                                         : {held_q[15], held_q} - {pilot_q[15], pilot_q};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_valid <= 1'b0;
                    pair_finger <= 2'd0;
                end else begin
                    pair_valid <= pair_step;
                    pair_finger <= update_finger;
                end
            end

            wire split_clk;

            clock_gate u_split_gate (
                .clk         (clk),
                .enable      (pair_step),
                .test_enable (scan_en),
                .gclk        (split_clk)
            );

            always @(posedge split_clk) begin
                antenna_i <= sum_i[16:1];
                antenna_q <= sum_q[16:1];
                diversity_i <= difference_i[16:1];
                diversity_q <= difference_q[16:1];
            end

            // Take the second weights on a clock of their own, enabled by the block start
            wire weight_clk;

            clock_gate u_weight_gate (
                .clk         (clk),
                .enable      (block_start),
                .test_enable (scan_en),
                .gclk        (weight_clk)
            );

            // Update the antenna 1 estimate through the shared smoother and the antenna 2 estimate beside it
            reg signed [15:0] current2_i;
            reg signed [15:0] current2_q;

            always @(*) begin
                current2_i = 16'sd0;
                current2_q = 16'sd0;
                for (n = 0; n < FINGERS; n = n + 1) begin
                    if (pair_finger == n[1:0]) begin
                        current2_i = estimate2_i[n];
                        current2_q = estimate2_q[n];
                    end
                end
            end

            assign current_finger = sttd_on ? pair_finger : update_finger;
            assign sample_i = sttd_on ? antenna_i : pilot_i;
            assign sample_q = sttd_on ? antenna_q : pilot_q;

            wire [15:0] next2_i = current_restart ? diversity_i : smooth(current2_i, diversity_i);
            wire [15:0] next2_q = current_restart ? diversity_q : smooth(current2_q, diversity_q);

            for (f = 0; f < FINGERS; f = f + 1) begin : g_second
                wire moved = block_first | delay_changed[f];
                wire valid_next = estimate_valid[f] && !moved;

                assign pair_update[f] = pair_valid && (pair_finger == f);

                wire second_clk;

                clock_gate u_second_gate (
                    .clk         (clk),
                    .enable      (pair_update[f]),
                    .test_enable (scan_en),
                    .gclk        (second_clk)
                );

                reg [15:0] second_i;
                reg [15:0] second_q;

                always @(posedge second_clk) begin
                    second_i <= next2_i;
                    second_q <= next2_q;
                end

                assign estimate2_i[f] = second_i;
                assign estimate2_q[f] = second_q;

                // Second weight and the validity of both, taken with the first weight
                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        weight_valid[f] <= 1'b0;
                    end else if (block_start) begin
                        weight_valid[f] <= valid_next;
                    end
                end

                always @(posedge weight_clk) begin
                    weight_second[32*f +: 32] <= valid_next ? {estimate2_i[f], estimate2_q[f]} : 32'd0;
                end
            end

            // A restart or a change of validity between two blocks breaks the pairs across them
            wire [FINGERS-1:0] valid_next_all;

            for (f = 0; f < FINGERS; f = f + 1) begin : g_valid_next
                assign valid_next_all[f] = estimate_valid[f] && !(block_first | delay_changed[f]);
            end

            assign pair_busy = pair_valid;
            assign weight2 = weight_second;
            assign weights_differ = block_first || (|delay_changed) || (valid_next_all != weight_valid);
        end else begin : g_single
            assign current_finger = update_finger;
            assign sample_i = pilot_i;
            assign sample_q = pilot_q;
            assign pair_busy = 1'b0;
            assign pair_update = {FINGERS{1'b0}};
            assign weight2 = {(32*FINGERS){1'b0}};
            assign weights_differ = 1'b0;
        end
    endgenerate

endmodule
