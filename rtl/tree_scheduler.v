// Code tree scheduler

module tree_scheduler (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           sched_start,
    input  wire           period_start,
    input  wire [4:0]     period_blocks,
    input  wire [4:0]     period_evidence,
    input  wire [31:0]    cfg_threshold,
    input  wire [1:0]     cfg_split,
    output reg            sched_rd,
    output reg  [8:0]     sched_addr,
    input  wire [31:0]    sched_data0,
    input  wire [31:0]    sched_data1,
    input  wire           sched_data_valid,
    output wire           sched_busy,
    output reg            sched_done,
    output reg  [14*14-1:0] sched_list
);

    // Reads of one sibling pair
    localparam [1:0] READ_PARENT = 2'd0;
    localparam [1:0] READ_OWN = 2'd1;
    localparam [1:0] READ_CHILD0 = 2'd2;
    localparam [1:0] READ_CHILD1 = 2'd3;

    localparam [3:0] ENTRIES = 4'd14;

    integer e;
    genvar g;

    // Run flag and done pulse
    reg  running;
    wire finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            sched_done <= 1'b0;
        end else begin
            if (sched_start) begin
                running <= 1'b1;
            end else if (finished) begin
                running <= 1'b0;
            end
            sched_done <= finished;

            // A start never comes while a run is in work, nor a new period
            assert (!(sched_start && running));
            assert (!(period_start && (sched_start || running)));
        end
    end

    assign sched_busy = sched_start | running | sched_done;

    // Scheduler clock
    wire gclk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (sched_start | running | period_start),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Rule settings of the period, taken at its first block. The sequencer holds the period's
    // blocks and evidence from its close until the next block, which waits for the scheduler.
    reg [31:0] threshold;
    reg [1:0]  split_shift;

    always @(posedge gclk) begin
        if (period_start) begin
            threshold <= cfg_threshold;
            split_shift <= cfg_split;
        end
    end

    // Read the parent pair once for two pairs, then the own pair and both child pairs
    function [13:0] next_read;
        input [3:0] stage;
        input [7:0] pair;
        input [1:0] step;
        reg         job_done;
        reg         stage_done;
        begin
            job_done = (step == READ_CHILD1) || (step == READ_OWN && stage == 4'd9);
            stage_done = ({1'b0, pair} == (9'd1 << (stage - 4'd1)) - 9'd1);
            if (!job_done) begin
                next_read = {stage, pair, step + 2'd1};
            end else if (!stage_done) begin
                next_read = {stage, pair + 8'd1, (stage != 4'd2 && pair[0]) ? READ_PARENT : READ_OWN};
            end else begin
                next_read = {stage + 4'd1, 8'd0, READ_PARENT};
            end
        end
    endfunction

    // Address of the pair that a read wants
    function [8:0] read_address;
        input [3:0] stage;
        input [7:0] pair;
        input [1:0] step;
        reg   [3:0] level;
        reg   [8:0] index;
        begin
            case (step)
                READ_PARENT: begin
                    level = stage - 4'd1;
                    index = {2'b0, pair[7:1]};
                end
                READ_OWN: begin
                    level = stage;
                    index = {1'b0, pair};
                end
                default: begin
                    level = stage + 4'd1;
                    index = {pair, step[0]};
                end
            endcase
            read_address = (9'd1 << (level - 4'd1)) - 9'd2 + index;
        end
    endfunction

    // Read issue
    reg       issue_active;
    reg [3:0] issue_stage;
    reg [7:0] issue_pair;
    reg [1:0] issue_step;

    wire        issue_last = (issue_stage == 4'd9) && (issue_pair == 8'd255) && (issue_step == READ_OWN);
    wire [13:0] issue_next = next_read(issue_stage, issue_pair, issue_step);
    wire [8:0]  issue_address = read_address(issue_stage, issue_pair, issue_step);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_stage <= 4'd2;
            issue_pair <= 8'd0;
            issue_step <= READ_OWN;
            sched_rd <= 1'b0;
            sched_addr <= 9'd0;
        end else begin
            sched_rd <= issue_active;
            if (sched_start) begin
                issue_active <= 1'b1;
                issue_stage <= 4'd2;
                issue_pair <= 8'd0;
                issue_step <= READ_OWN;
            end else if (issue_active) begin
                issue_active <= !issue_last;
                {issue_stage, issue_pair, issue_step} <= issue_next;
                sched_addr <= issue_address;
            end
        end
    end

    // Follow the same sequence as the data returns
    reg [3:0] take_stage;
    reg [7:0] take_pair;
    reg [1:0] take_step;

    wire        take_job = sched_data_valid && (take_step == READ_CHILD1 || (take_step == READ_OWN && take_stage == 4'd9));
    wire [13:0] take_next = next_read(take_stage, take_pair, take_step);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            take_stage <= 4'd2;
            take_pair <= 8'd0;
            take_step <= READ_OWN;
        end else if (sched_start) begin
            take_stage <= 4'd2;
            take_pair <= 8'd0;
            take_step <= READ_OWN;
        end else if (sched_data_valid) begin
            {take_stage, take_pair, take_step} <= take_next;
        end
    end

    // Energies of the pair under test, as stored
    wire [31:0] data_min = (sched_data1 < sched_data0) ? sched_data1 : sched_data0;

    reg [31:0] parent_energy0;
    reg [31:0] parent_energy1;
    reg [31:0] own_energy0;
    reg [31:0] own_energy1;
    reg [31:0] own_min;
    reg [31:0] child_min0;
    reg [31:0] child_min1;

    always @(posedge gclk) begin
        if (sched_data_valid) begin
            case (take_step)
                READ_PARENT: begin
                    parent_energy0 <= sched_data0;
                    parent_energy1 <= sched_data1;
                end
                READ_OWN: begin
                    own_energy0 <= sched_data0;
                    own_energy1 <= sched_data1;
                    own_min <= data_min;
                end
                READ_CHILD0: begin
                    child_min0 <= data_min;
                end
                default: begin
                    child_min1 <= data_min;
                end
            endcase
        end
    end

    // Pair under test
    reg       test_valid;
    reg [3:0] test_stage;
    reg [7:0] test_pair;
    reg       test_last;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            test_valid <= 1'b0;
        end else begin
            test_valid <= take_job;
        end
    end

    always @(posedge gclk) begin
        if (take_job) begin
            test_stage <= take_stage;
            test_pair <= take_pair;
            test_last <= (take_stage == 4'd9) && (take_pair == 8'd255);
        end
    end

    // Too few pairs to judge a split
    function short_evidence;
        input [3:0]  stage;
        input [4:0]  blocks;
        input [4:0]  needed;
        reg   [11:0] pairs;
        begin
            pairs = {7'b0, blocks} << (4'd8 - stage);
            short_evidence = (pairs < {7'b0, needed});
        end
    endfunction

    // Even split of a node between its children, on stored words
    function even_split;
        input [31:0] child;
        input [31:0] node;
        input [2:0]  shift;
        begin
            even_split = ({5'b0, child} << shift) >= {5'b0, node};
        end
    endfunction

    // Compare stored words with the stage-9 factor of four folded into the shift
    wire [2:0]  child_shift = {1'b0, split_shift} + ((test_stage == 4'd8) ? 3'd2 : 3'd0);
    wire [2:0]  own_shift = {1'b0, split_shift} + ((test_stage == 4'd9) ? 3'd2 : 3'd0);
    wire [31:0] parent_energy = test_pair[0] ? parent_energy1 : parent_energy0;
    wire [33:0] own_normal0 = (test_stage == 4'd9) ? {own_energy0, 2'b00} : {2'b00, own_energy0};
    wire [33:0] own_normal1 = (test_stage == 4'd9) ? {own_energy1, 2'b00} : {2'b00, own_energy1};
    wire        node_short = (test_stage == 4'd9) || short_evidence(test_stage, period_blocks, period_evidence);

    // List entries that hold the parent or one of its ancestors
    reg covered;

    always @(*) begin
        covered = 1'b0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            if (sched_list[14*e+13] && sched_list[14*e+9 +: 4] < test_stage) begin
                if (({1'b0, test_pair} >> (test_stage - 4'd1 - sched_list[14*e+9 +: 4])) == sched_list[14*e +: 9]) begin
                    covered = 1'b1;
                end
            end
        end
    end

    // Codes that the fixed entries hold or lie on the path of
    function fixed_code;
        input [3:0] stage;
        input [8:0] code;
        begin
            if (stage == 4'd9) begin
                fixed_code = (code <= 9'd3);
            end else if (stage == 4'd8) begin
                fixed_code = (code <= 9'd1);
            end else begin
                fixed_code = (code == 9'd0);
            end
        end
    endfunction

    // Test both nodes of the pair
    reg       judge_valid;
    reg       judge_split0;
    reg       judge_split1;
    reg       judge_above0;
    reg       judge_above1;
    reg       judge_open;
    reg       judge_covered;
    reg [3:0] judge_stage;
    reg [7:0] judge_pair;
    reg       judge_last;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            judge_valid <= 1'b0;
        end else begin
            judge_valid <= test_valid;
        end
    end

    always @(posedge gclk) begin
        if (test_valid) begin
            judge_split0 <= node_short || even_split(child_min0, own_energy0, child_shift);
            judge_split1 <= node_short || even_split(child_min1, own_energy1, child_shift);
            judge_above0 <= own_normal0 >= {2'b00, threshold};
            judge_above1 <= own_normal1 >= {2'b00, threshold};
            judge_open <= (test_stage == 4'd2) || fixed_code(test_stage - 4'd1, {1'b0, test_pair})
                       || !(even_split(own_min, parent_energy, own_shift) || short_evidence(test_stage - 4'd1, period_blocks, period_evidence));
            judge_covered <= covered;
            judge_stage <= test_stage;
            judge_pair <= test_pair;
            judge_last <= test_last;
        end
    end

    // Select per the rule
    reg       list_valid;
    reg       list_select0;
    reg       list_select1;
    reg [3:0] list_stage;
    reg [7:0] list_pair;
    reg       list_last;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            list_valid <= 1'b0;
        end else begin
            list_valid <= judge_valid;
        end
    end

    always @(posedge gclk) begin
        if (judge_valid) begin
            list_select0 <= judge_above0 && judge_split0 && judge_open && !judge_covered && !fixed_code(judge_stage, {judge_pair, 1'b0});
            list_select1 <= judge_above1 && judge_split1 && judge_open && !judge_covered && !fixed_code(judge_stage, {judge_pair, 1'b1});
            list_stage <= judge_stage;
            list_pair <= judge_pair;
            list_last <= judge_last;
        end
    end

    assign finished = list_valid && list_last;

    // Fill the list in visit order
    reg  [3:0] fill;
    wire [3:0] fill_next = fill + {3'b0, list_select0};
    wire       append0 = list_valid && list_select0 && (fill < ENTRIES);
    wire       append1 = list_valid && list_select1 && (fill_next < ENTRIES);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 4'd0;
        end else if (sched_start) begin
            fill <= 4'd0;
        end else if (append0 && append1) begin
            fill <= fill + 4'd2;
        end else if (append0 || append1) begin
            fill <= fill + 4'd1;
        end
    end

    generate
        for (g = 0; g < 14; g = g + 1) begin : g_entry
            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    sched_list[14*g +: 14] <= 14'd0;
                end else if (sched_start) begin
                    sched_list[14*g +: 14] <= 14'd0;
                end else if (append0 && fill == g) begin
                    sched_list[14*g +: 14] <= {1'b1, list_stage, list_pair, 1'b0};
                end else if (append1 && fill_next == g) begin
                    sched_list[14*g +: 14] <= {1'b1, list_stage, list_pair, 1'b1};
                end
            end
        end
    endgenerate

    // Check that the words return two cycles after each read
    reg [1:0] read_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_age <= 2'b00;
        end else begin
            read_age <= {read_age[0], sched_rd};
            assert (sched_data_valid == read_age[1]);
        end
    end

endmodule
