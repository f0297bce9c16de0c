// APB to core register bridge

module apb_bridge (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready,
    output reg         apb_slverr,
    output reg         reg_req,
    output wire        reg_write,
    output wire [11:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err
);

    // Read data held for the APB side, with no reset
    reg [31:0] core_rdata;
    reg        core_err;

    // Handshake between the domains
    reg  request;
    reg  acknowledge;
    reg  core_idle;
    wire request_seen;
    wire acknowledge_seen;
    wire core_idle_seen;
    wire core_up;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    sync_2ff u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Tell the APB side that the core has finished the last request, so
    // that an access after an APB reset never meets an old one in flight
    sync_2ff u_idle_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_idle),
        .q     (core_idle_seen)
    );

    // Show the core reset state, which reads as in reset after an APB reset
    reg core_alive;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    sync_2ff u_core_reset_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_alive),
        .q     (core_up)
    );

    // APB side, which takes no access until the core reset state has crossed after its own reset
    reg [1:0]  settle;
    reg        pending;
    reg [9:0]  hold_addr;
    reg        hold_write;
    reg [31:0] hold_wdata;

    wire apb_alive = (settle == 2'd3);
    wire setup = apb_sel && !apb_enable;

    // Start in the setup phase, or in an access phase whose setup came while settling
    wire start = apb_sel && (!apb_enable || !apb_ready);
    wire hold_load = start && apb_alive && !pending && !request;
    wire core_free = !acknowledge_seen && core_idle_seen;
    wire finish_error = !core_up && (hold_load || pending || request);
    wire finish_done = core_up && request && acknowledge_seen;

    always @(posedge pclk) begin
        if (hold_load) begin
            hold_addr <= apb_addr[11:2];
            hold_write <= apb_write;
            hold_wdata <= apb_wdata;
        end
    end

    // Raise the request, or end the access at once while the core is in reset
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            settle <= 2'd0;
            pending <= 1'b0;
            request <= 1'b0;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else begin
            assert (!(hold_load && request)) else $error("apb_bridge: held words loaded under a request");
            assert (!(setup && (pending || request))) else $error("apb_bridge: setup phase during an access");
            if (!apb_alive) begin
                settle <= settle + 2'd1;
            end
            apb_ready <= finish_error || finish_done;
            if (finish_error) begin
                pending <= 1'b0;
                request <= 1'b0;
                apb_slverr <= 1'b1;
            end else if (finish_done) begin
                request <= 1'b0;
                apb_slverr <= core_err;
            end else if (hold_load || pending) begin
                pending <= !core_free;
                request <= core_free;
            end
        end
    end

    always @(posedge pclk) begin
        if (finish_error) begin
            apb_rdata <= 32'd0;
        end else if (finish_done) begin
            apb_rdata <= core_rdata;
        end
    end

    // Core side
    reg [9:0]  core_addr;
    reg        core_write;
    reg [31:0] core_wdata;

    wire core_take = core_idle && request_seen;

    always @(posedge clk) begin
        if (core_take) begin
            core_addr <= hold_addr;
            core_write <= hold_write;
            core_wdata <= hold_wdata;
        end
    end

    always @(posedge clk) begin
        if (reg_ack) begin
            core_rdata <= reg_rdata;
            core_err <= reg_err;
        end
    end

    // Issue the access, acknowledge it, and wait for the request to drop
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_idle <= 1'b1;
            acknowledge <= 1'b0;
            reg_req <= 1'b0;
        end else begin
            reg_req <= core_take;
            if (core_take) begin
                core_idle <= 1'b0;
            end else if (!core_idle && !acknowledge && reg_ack) begin
                acknowledge <= 1'b1;
            end else if (acknowledge && !request_seen) begin
                acknowledge <= 1'b0;
                core_idle <= 1'b1;
            end
        end
    end

    assign reg_write = core_write;
    assign reg_addr = {core_addr, 2'b00};
    assign reg_wdata = core_wdata;

endmodule
