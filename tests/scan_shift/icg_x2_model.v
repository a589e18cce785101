// the flow swaps the clock gates to the LVT ICGx2, which behaves as the ICGx1 model
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_R gate (
        .GCLK(GCLK),
        .ENA(ENA),
        .SE(SE),
        .CLK(CLK)
    );
endmodule

// after the ECO stage the clock-tree threshold swap (flow/clock_vt.tcl)
// takes the clock gates to the SLVT ICGx2, the same function
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    ICGx2_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
