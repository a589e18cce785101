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
    output [31:0]  context_data,

    input          access_select,
    input          access_write,
    input  [7:0]   access_slot,
    input  [31:0]  access_wdata,
    output         access_busy,
    output         access_ack
);

    reg         ready;
    reg         head_full;
    reg [108:0] head;
    reg         spare_full;
    reg [108:0] spare;
    reg         ack;

    wire push = req_valid & ready;
    wire take_head = ~head_full | pop;
    wire spare_full_next = ~take_head & (spare_full | push);

    // skid register
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            head_full <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            ready <= ~clearing & ~spare_full_next;
            head_full <= ~take_head | spare_full | push;
            spare_full <= spare_full_next;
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

    // slot context: clearing sweep, ring access, else the head's slot
    wire access_go = access_select & ~clearing & ~ack;
    wire context_enable = clearing | access_go | head_full;
    wire context_write = clearing | (access_go & access_write);
    wire [7:0] context_address = clearing ? clear_index : (access_go ? access_slot : head[71:64]);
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
        .read_data(context_data)
    );

    assign req_ready = ready;
    assign head_valid = head_full;
    assign head_data = head;
    assign access_busy = access_go;
    assign access_ack = ack;

endmodule
