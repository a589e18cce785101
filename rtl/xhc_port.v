module xhc_port (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          clearing,
    input  [7:0]   clear_index,

    input          req_valid,
    output         req_ready,
    input  [108:0] req_data,

    output         head_valid,
    output [108:0] head_data,
    input          pop,
    output [24:0]  head_context,
    output [31:0]  context_data,

    input          access_select,
    input          access_write,
    input  [7:0]   access_slot,
    input  [31:0]  access_wdata,
    output         access_ack
);

    reg         ready;
    reg         head_full;
    reg [108:0] head;
    reg         spare_full;
    reg [108:0] spare;
    reg         ack;
    reg         head_fresh;
    reg         spare_fresh;
    reg  [24:0] head_word;
    reg  [24:0] spare_word;
    wire [31:0] context_read;

    wire push = req_valid & ready;
    wire take_head = ~head_full | pop;
    wire spare_full_next = ~take_head & (spare_full | push);

    // a ring access takes the slot table only in a cycle with ready low, and
    // ready drops for it, so every request's word is read on the edge that
    // accepts it and a slot write orders against acceptance
    wire access_go = access_select & ~clearing & ~ack & ~ready;
    wire access_wait = access_select & ~ack & ~access_go;

    // skid register
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            head_full <= 1'b0;
            spare_full <= 1'b0;
            head_fresh <= 1'b0;
            spare_fresh <= 1'b0;
        end else begin
            ready <= ~clearing & ~spare_full_next & ~access_wait;
            head_full <= ~take_head | spare_full | push;
            spare_full <= spare_full_next;
            head_fresh <= push & take_head;
            spare_fresh <= push & ~take_head;
        end
    end

    wire head_clock;
    wire spare_clock;

    clock_gate head_gate (
        .clk(clk),
        .enable(take_head),
        .test_enable(scan_en),
        .gated_clk(head_clock)
    );

    clock_gate spare_gate (
        .clk(clk),
        .enable(push & ~take_head),
        .test_enable(scan_en),
        .gated_clk(spare_clock)
    );

    always @(posedge head_clock) begin
        head <= spare_full ? spare : req_data;
    end

    always @(posedge spare_clock) begin
        spare <= req_data;
    end

    // slot-context words of the held requests, on the table's output in the
    // cycle after acceptance and held from then on
    wire [24:0] fresh_word = context_read[24:0];
    wire [24:0] spare_word_now = spare_fresh ? fresh_word : spare_word;
    wire        head_word_shift = take_head & spare_full;
    wire head_word_clock;
    wire spare_word_clock;

    clock_gate head_word_gate (
        .clk(clk),
        .enable(head_fresh | head_word_shift),
        .test_enable(scan_en),
        .gated_clk(head_word_clock)
    );

    clock_gate spare_word_gate (
        .clk(clk),
        .enable(spare_fresh),
        .test_enable(scan_en),
        .gated_clk(spare_word_clock)
    );

    always @(posedge head_word_clock) begin
        head_word <= head_word_shift ? spare_word_now : fresh_word;
    end

    always @(posedge spare_word_clock) begin
        spare_word <= fresh_word;
    end

    // slot context: clearing sweep, ring access, else the accepted request's slot
    wire context_enable = clearing | access_go | push;
    wire context_write = clearing | (access_go & access_write);
    wire [7:0] context_address = clearing ? clear_index : (access_go ? access_slot : req_data[71:64]);
    wire [31:0] context_wdata = clearing ? 32'd0 : access_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= access_go;
        end
    end

    ram_slot_context context_table (
        .clk(clk),
        .enable(context_enable),
        .write(context_write),
        .address(context_address),
        .write_data(context_wdata),
        .read_data(context_read)
    );

    assign req_ready = ready;
    assign head_valid = head_full;
    assign head_data = head;
    assign head_context = head_fresh ? fresh_word : head_word;
    assign context_data = context_read;
    assign access_ack = ack;

endmodule
