module priority_encoder #(
    parameter WIDTH = 64,
    parameter INDEX_BITS = 6
) (
    input  [WIDTH - 1:0]      request,
    output                    found,
    output [INDEX_BITS - 1:0] index
);

    localparam SPAN = 1 << INDEX_BITS;

    wire [SPAN - 1:0] padded;
    assign padded[WIDTH - 1:0] = request;

    // binary tree, lowest index wins, one mux level per index bit
    genvar level;
    genvar node;
    generate
        if (WIDTH < SPAN) begin : pad
            assign padded[SPAN - 1:WIDTH] = {(SPAN - WIDTH){1'b0}};
        end

        for (level = 1; level <= INDEX_BITS; level = level + 1) begin : stage
            localparam COUNT = SPAN >> level;
            wire [COUNT - 1:0]         any;
            wire [COUNT * level - 1:0] position;
            for (node = 0; node < COUNT; node = node + 1) begin : pair
                if (level == 1) begin : leaf
                    assign any[node] = padded[2 * node] | padded[2 * node + 1];
                    assign position[node] = ~padded[2 * node];
                end else begin : inner
                    wire               left_any = stage[level - 1].any[2 * node];
                    wire               right_any = stage[level - 1].any[2 * node + 1];
                    wire [level - 2:0] left_position = stage[level - 1].position[(2 * node) * (level - 1) +: level - 1];
                    wire [level - 2:0] right_position = stage[level - 1].position[(2 * node + 1) * (level - 1) +: level - 1];
                    assign any[node] = left_any | right_any;
                    assign position[node * level +: level] = left_any ? {1'b0, left_position} : {1'b1, right_position};
                end
            end
        end
    endgenerate

    assign found = stage[INDEX_BITS].any[0];
    assign index = stage[INDEX_BITS].position;

endmodule
