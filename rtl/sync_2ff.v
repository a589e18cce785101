module sync_2ff #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_meta <= {WIDTH{1'b0}};
            sync_hold <= {WIDTH{1'b0}};
        end else begin
            sync_meta <= d;
            sync_hold <= sync_meta;
        end
    end

    assign q = sync_hold;

endmodule
