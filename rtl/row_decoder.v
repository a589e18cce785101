module row_decoder (
    input          enable,
    input  [7:0]   address,
    output [255:0] select
);

    // two predecoded halves, so each row costs one gate
    wire [15:0] upper;
    wire [15:0] lower;

    genvar value;
    generate
        for (value = 0; value < 16; value = value + 1) begin : halves
            assign upper[value] = enable & (address[7:4] == value);
            assign lower[value] = (address[3:0] == value);
        end
    endgenerate

    genvar row;
    generate
        for (row = 0; row < 256; row = row + 1) begin : rows
            assign select[row] = upper[row / 16] & lower[row % 16];
        end
    endgenerate

endmodule
