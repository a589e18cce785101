module reset_sync (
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

    assign rst_n_out = test_mode ? rst_n_in : reset_sync_hold;

endmodule
