module reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    // these two flops are the only ones with an asynchronous reset and stay off the scan chains
    reg reset_sync_meta;
    reg reset_sync_hold;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_sync_meta <= 1'b0;
            reset_sync_hold <= 1'b0;
        end else begin
            reset_sync_meta <= 1'b1;
            reset_sync_hold <= reset_sync_meta;
        end
    end

    // the assertion passes two more flops, so that the registers and the
    // ports it resets see it on clock edges alone, never between them
    reg reset_sync_assert;
    reg reset_sync_out;

    always @(posedge clk) begin
        reset_sync_assert <= reset_sync_hold;
        reset_sync_out <= reset_sync_assert;
    end

    wire synchronized = SYNC_ASSERT ? reset_sync_out : reset_sync_hold;

    assign rst_n_out = test_mode ? rst_n_in : synchronized;

endmodule
