module scan_shift_tb;
    localparam CHAINS = 8;
    localparam MARGIN = 256;
    localparam DEPTH = 65536;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg [CHAINS - 1:0] scan_in = '0;
    wire [CHAINS - 1:0] scan_out;

    dma_translator dut (
        .clk(clk),
        .rst_n(1'b1),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    integer length [CHAINS];
    reg pattern [CHAINS][DEPTH];
    reg observed [CHAINS][DEPTH];
    integer cycles;
    integer chain;
    integer cycle;
    integer compared;
    integer mismatches;
    integer inverted;
    integer failed;
    reg expected;

    initial begin
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "scan shift: +length%0d is missing", chain);
            end
            if (length[chain] + MARGIN > cycles) begin
                cycles = length[chain] + MARGIN;
            end
        end
        if (cycles > DEPTH) begin
            $fatal(1, "scan shift: chains longer than %0d", DEPTH - MARGIN);
        end

        // inputs change and outputs are sampled with both clocks low
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain][cycle] = $urandom_range(1, 0);
                scan_in[chain] = pattern[chain][cycle];
            end
            #5;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed[chain][cycle] = scan_out[chain];
            end
            clk = 1'b1;
            cfg_clk = 1'b1;
            #5;
            clk = 1'b0;
            cfg_clk = 1'b0;
        end

        // each stage's QN inverts, so a bit leaves inverted when the chain length is odd
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared = 0;
            mismatches = 0;
            inverted = 0;
            for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
                expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
                compared = compared + 1;
                if (observed[chain][cycle] !== expected) begin
                    mismatches = mismatches + 1;
                end
                if (observed[chain][cycle] === !expected) begin
                    inverted = inverted + 1;
                end
            end
            if (mismatches > 0 && inverted == compared) begin
                failed = failed + 1;
                $display("chain %0d: length %0d, every one of %0d bits wrong (inverted)", chain, length[chain], compared);
            end else if (mismatches > 0) begin
                failed = failed + 1;
                $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], mismatches, compared);
            end else begin
                $display("chain %0d: length %0d, %0d bits shifted through", chain, length[chain], compared);
            end
        end
        if (failed > 0) begin
            $fatal(1, "scan shift: FAIL (%0d of %0d chains)", failed, CHAINS);
        end
        $display("scan shift: PASS (%0d chains)", CHAINS);
        $finish;
    end
endmodule
