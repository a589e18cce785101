module address_queue (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          write_valid,
    input  [113:0] write_data,

    output         out_valid,
    input          out_ready,
    output [113:0] out_data,

    output [3:0]   occupancy,
    output         accepted
);

    localparam DEPTH = 9;

    reg         valid_q;
    reg [113:0] data_q;
    reg [3:0]   stored;
    reg [3:0]   read_pointer;
    reg [3:0]   write_pointer;
    reg [3:0]   occupancy_q;
    reg         accepted_q;

    wire take = valid_q & out_ready;
    wire load = ~valid_q | take;
    wire from_store = load & (stored != 4'd0);
    wire to_store = write_valid & ~(load & (stored == 4'd0));

    // storage behind the output register
    wire [DEPTH * 114 - 1:0] store;
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : storage
            wire slot_clock;
            reg [113:0] word;
            clock_gate gate (
                .clk(clk),
                .enable(to_store & (write_pointer == slot)),
                .test_enable(scan_en),
                .gated_clk(slot_clock)
            );
            always @(posedge slot_clock) begin
                word <= write_data;
            end
            assign store[slot * 114 +: 114] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            stored <= 4'd0;
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
            occupancy_q <= 4'd0;
            accepted_q <= 1'b0;
        end else begin
            if (load) begin
                valid_q <= (stored != 4'd0) | write_valid;
            end
            stored <= stored + {3'd0, to_store} - {3'd0, from_store};
            if (from_store) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            if (to_store) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            occupancy_q <= occupancy_q + {3'd0, write_valid} - {3'd0, take};
            accepted_q <= take;
        end
    end

    wire out_clock;

    clock_gate out_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(out_clock)
    );

    always @(posedge out_clock) begin
        data_q <= (stored != 4'd0) ? store[read_pointer * 114 +: 114] : write_data;
    end

    assign out_valid = valid_q;
    assign out_data = data_q;
    assign occupancy = occupancy_q;
    assign accepted = accepted_q;

endmodule
