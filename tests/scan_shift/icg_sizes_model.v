// the clock gates of the layout, each with the ICGx1 model's function: the
// tree stage swaps the wrapper's ICGx1 to an SLVT ICGx2 and sizes it up to
// x5 for its load; LVT ICGx2 came from the flow of release 1.1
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

module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
