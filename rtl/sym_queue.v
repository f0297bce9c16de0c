// Output symbol queue

module sym_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push_valid,
    input  wire [3:0]  push_tag,
    input  wire [15:0] push_i,
    input  wire [15:0] push_q,
    output wire        push_ready,
    output reg         sym_valid,
    output reg  [3:0]  sym_tag,
    output reg  [15:0] sym_i,
    output reg  [15:0] sym_q,
    input  wire        sym_ready
);

    // The head register is the first of the eight places, so seven wait behind it
    localparam [2:0] STORE = 3'd7;

    integer e;

    reg [35:0] store [0:6];
    reg [6:0]  read_place;
    reg [6:0]  write_place;
    reg [2:0]  stored;
    reg [35:0] store_head;

    wire        push = push_valid & push_ready;
    wire        waiting = (stored != 3'd0);
    wire        head_free = !sym_valid | sym_ready;
    wire        from_store = head_free & waiting;
    wire        to_store = push & !(head_free & !waiting);
    wire [35:0] push_word = {push_tag, push_i, push_q};
    wire [35:0] head_word = waiting ? store_head : push_word;

    // Read the oldest stored symbol
    always @(*) begin
        store_head = 36'd0;
        for (e = 0; e < 7; e = e + 1) begin
            if (read_place[e]) begin
                store_head = store_head | store[e];
            end
        end
    end

    assign push_ready = (stored != STORE);

    // Head register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_tag <= 4'd0;
            sym_i <= 16'd0;
            sym_q <= 16'd0;
        end else if (head_free) begin
            sym_valid <= waiting | push;
            if (waiting | push) begin
                sym_tag <= head_word[35:32];
                sym_i <= head_word[31:16];
                sym_q <= head_word[15:0];
            end
        end
    end

    // One-hot ring places and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_place <= 7'd1;
            write_place <= 7'd1;
            stored <= 3'd0;
        end else begin
            if (from_store) begin
                read_place <= {read_place[5:0], read_place[6]};
            end
            if (to_store) begin
                write_place <= {write_place[5:0], write_place[6]};
            end
            stored <= stored + {2'b0, to_store} - {2'b0, from_store};

            // Stored symbols always wait behind a full head
            assert (stored == 3'd0 || sym_valid);
        end
    end

    // Write every push at the free place, which keeps the output ready off the store enables
    always @(posedge clk) begin
        for (e = 0; e < 7; e = e + 1) begin
            if (push && write_place[e]) begin
                store[e] <= push_word;
            end
        end
    end

endmodule
