Run release: worst paths at the sign-off
========================================

Copied from the sign-off's own timing reports of run ``release`` (A0,
``signoff run signoff/dma_translator.toml``, SIGNOFF PASS), mode func:
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` in the run's
sign-off folder. The worst setup path at SS (+7.1 ps) runs from the IOMMU
request-ready input, with its 440 ps budget, through the translation
request counter's increment; the worst hold path at FF (+4.5 ps) ends at an
SRAM write-data pin.

Setup, SS
---------

::

   Startpoint: iommu_req_ready (input port clocked by clk)
   Endpoint: registers.xlate_req_count[31]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.8924    0.0503    0.0240    0.0240 ^ clk (in)
        1    7.8292    0.0143    0.0216    0.0457 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   14.2025    0.0321    0.0298    0.0755 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    2.3848    0.0121    0.0397    0.1152 ^ clkbal_1/Y (BUFx10_ASAP7_75t_L)
        2   14.5872    0.0189    0.0285    0.1436 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
        2   10.0682    0.0162    0.0298    0.1734 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
        2    8.2535    0.0140    0.0288    0.2022 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
        2    7.6691    0.0137    0.0295    0.2317 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
       14   32.6955    0.0354    0.0299    0.2616 ^ clkbuf_4_2_0_clk/Y (BUFx16f_ASAP7_75t_L)
        1    2.3595    0.0149    0.0625    0.3241 ^ clkbal_64/Y (BUFx12_ASAP7_75t_L)
       10   13.4769    0.0186    0.0256    0.3497 ^ clkbuf_leaf_13_clk/Y (BUFx16f_ASAP7_75t_L)
        1    2.1538    0.0123    0.0288    0.3785 ^ clkbal_1224/Y (BUFx8_ASAP7_75t_L)
        1    2.3056    0.0180    0.0217    0.4001 ^ intake_unit.link[202].gate.gate/GCLK (ICGx2_ASAP7_75t_L)
        2    5.0831    0.0129    0.0279    0.4281 ^ clkbuf_0_intake_unit.link[202].gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
        5    3.4957    0.0119    0.0261    0.4541 ^ clkbuf_1_1__f_intake_unit.link[202].gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
                       0.0119    0.0003    0.4544 ^ intake_unit.link[202].word[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4400    0.8944 ^ input external delay
        1    2.7986    0.0266    0.0113    0.9057 ^ iommu_req_ready (in)
        2    8.3538    0.0349    0.0292    0.9348 ^ input450/Y (BUFx3_ASAP7_75t_SL)
        1    1.3072    0.0222    0.0257    0.9606 v _099698_/Y (INVx1_ASAP7_75t_R)
        1    3.8106    0.0401    0.0416    1.0022 v _099700_/Y (OR3x1_ASAP7_75t_SL)
        3   23.9209    0.0346    0.0293    1.0315 v place14747/Y (BUFx6f_ASAP7_75t_SL)
        2    1.3997    0.0225    0.0831    1.1146 v _099701_/Y (OR3x1_ASAP7_75t_SL)
        2    1.3234    0.0198    0.0312    1.1458 v _099702_/Y (OR3x1_ASAP7_75t_SL)
        2    1.3081    0.0197    0.0306    1.1764 v _099703_/Y (OR3x1_ASAP7_75t_SL)
        2    1.5358    0.0215    0.0317    1.2081 v _099704_/Y (OR3x1_ASAP7_75t_SL)
        2    1.9149    0.0302    0.0502    1.2583 v _099705_/Y (OR5x1_ASAP7_75t_SL)
        4    3.6046    0.0228    0.0325    1.2908 v _099706_/Y (OR2x2_ASAP7_75t_SL)
        2    1.4147    0.0236    0.0395    1.3302 v _099708_/Y (OR4x1_ASAP7_75t_SL)
        3    2.1873    0.0332    0.0517    1.3819 v _099709_/Y (OR5x1_ASAP7_75t_SL)
        2    1.9207    0.0176    0.0293    1.4111 v _099710_/Y (OR2x2_ASAP7_75t_SL)
        4    3.1541    0.0360    0.0471    1.4582 v _099711_/Y (OR4x1_ASAP7_75t_SL)
        2    1.7542    0.0259    0.0425    1.5007 v _099714_/Y (OR4x1_ASAP7_75t_SL)
        1    0.5986    0.0142    0.0545    1.5552 ^ _112108_/Y (XOR2x2_ASAP7_75t_R)
        1    0.6248    0.0132    0.0185    1.5737 ^ _112109_/Y (AND2x2_ASAP7_75t_SL)
                       0.0132    0.0000    1.5737 ^ registers.xlate_req_count[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5737   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    5.3956    0.0466    0.0199    1.2699 ^ clk (in)
        1    7.5682    0.0139    0.0192    1.2892 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   13.3425    0.0304    0.0264    1.3155 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    1.7654    0.0120    0.0404    1.3559 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
        2   14.0776    0.0188    0.0252    1.3811 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        1    0.7531    0.0103    0.0289    1.4100 ^ clkbal_3/Y (BUFx12_ASAP7_75t_L)
        1    1.7654    0.0117    0.0222    1.4321 ^ clkbal_4/Y (BUFx8_ASAP7_75t_L)
        2    8.3833    0.0141    0.0200    1.4521 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1   10.6662    0.0166    0.0253    1.4774 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        2   12.1227    0.0179    0.0303    1.5077 ^ clkbuf_2_0_1_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        4    7.5918    0.0134    0.0246    1.5323 ^ clkbuf_3_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    1.6803    0.0139    0.0272    1.5594 ^ clkbal_141/Y (BUFx4_ASAP7_75t_L)
       17   27.5392    0.0314    0.0265    1.5859 ^ clkbuf_5_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    1.6602    0.0145    0.0359    1.6218 ^ clkbal_876/Y (BUFx4_ASAP7_75t_L)
       10    5.8213    0.0117    0.0203    1.6421 ^ clkbuf_leaf_384_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                       0.0122    0.0011    1.6433 ^ registers.xlate_req_count[31]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0375    1.6058   clock uncertainty
                                 0.0000    1.6058   clock reconvergence pessimism
                                -0.0249    1.5808   library setup time
                                           1.5808   data required time
   -------------------------------------------------------------------------------------
                                           1.5808   data required time
                                          -1.5737   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0071   slack (MET)

Hold, FF
--------

::

   Startpoint: intake_unit.s1_address[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: intake_unit.banks[0].low.macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.9445    0.0225    0.0105    0.0105 ^ clk (in)
        1    7.8456    0.0072    0.0107    0.0212 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   14.0463    0.0160    0.0171    0.0383 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    2.2265    0.0079    0.0286    0.0670 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
        2   14.7613    0.0110    0.0150    0.0820 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        1    0.9106    0.0061    0.0194    0.1014 ^ clkbal_3/Y (BUFx12_ASAP7_75t_L)
        1    2.2117    0.0066    0.0132    0.1147 ^ clkbal_4/Y (BUFx8_ASAP7_75t_L)
        2    9.2759    0.0077    0.0116    0.1263 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1   11.1125    0.0084    0.0166    0.1429 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        2   13.0153    0.0102    0.0205    0.1634 ^ clkbuf_2_0_1_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        4   11.2412    0.0097    0.0186    0.1819 ^ clkbuf_3_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    2.2270    0.0067    0.0166    0.1985 ^ clkbal_137/Y (BUFx8_ASAP7_75t_L)
       10   35.4656    0.0212    0.0160    0.2145 ^ clkbuf_5_5_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    2.1313    0.0082    0.0208    0.2354 ^ clkbal_871/Y (BUFx4_ASAP7_75t_L)
       10    6.7785    0.0071    0.0120    0.2474 ^ clkbuf_leaf_13_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                       0.0077    0.0010    0.2483 ^ intake_unit.s1_address[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2391    0.0140    0.0297    0.2781 ^ intake_unit.s1_address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6239    0.0054    0.0135    0.2916 ^ hold23522/Y (BUFx2_ASAP7_75t_R)
        1    0.5218    0.0049    0.0110    0.3026 ^ hold20299/Y (BUFx2_ASAP7_75t_R)
        1    1.0621    0.0064    0.0116    0.3142 ^ hold23523/Y (BUFx2_ASAP7_75t_R)
        2    3.8492    0.0119    0.0069    0.3211 v _098237_/Y (INVx2_ASAP7_75t_R)
        1    6.2924    0.0206    0.0208    0.3420 v hold20300/Y (BUFx2_ASAP7_75t_R)
                       0.0159    0.0019    0.3439 v intake_unit.banks[0].low.macro/wdata_in[3] (fakeregfile_128x64)
                                           0.3439   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    6.3887    0.0240    0.0124    0.0124 ^ clk (in)
        1    8.0749    0.0073    0.0120    0.0244 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   14.8856    0.0168    0.0193    0.0438 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    2.7882    0.0082    0.0330    0.0768 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
        2   15.6673    0.0113    0.0168    0.0936 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        2   11.0299    0.0081    0.0206    0.1142 ^ clkbuf_1_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1   11.3329    0.0088    0.0223    0.1365 ^ clkbuf_2_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        2   15.4382    0.0117    0.0232    0.1597 ^ clkbuf_2_2_1_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    1.1907    0.0061    0.0191    0.1787 ^ clkbal_12/Y (BUFx12_ASAP7_75t_L)
        1    1.1733    0.0059    0.0143    0.1930 ^ clkbal_13/Y (BUFx8_ASAP7_75t_L)
        1    2.9117    0.0071    0.0149    0.2079 ^ clkbal_14/Y (BUFx8_ASAP7_75t_L)
        4   12.4781    0.0100    0.0134    0.2213 ^ clkbuf_3_4_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       13   29.3570    0.0174    0.0214    0.2427 ^ clkbuf_5_19_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        1    2.9171    0.0092    0.0228    0.2655 ^ clkbal_897/Y (BUFx4_ASAP7_75t_L)
        2   50.2003    0.0282    0.0210    0.2865 ^ clkbuf_macro_intake_unit_banks_0__low_macro/Y (BUFx16f_ASAP7_75t_L)
                       0.0229    0.0044    0.2909 ^ intake_unit.banks[0].low.macro/wclk (fakeregfile_128x64)
                                 0.0100    0.3009   clock uncertainty
                                -0.0115    0.2894   clock reconvergence pessimism
                                 0.0500    0.3394   library hold time
                                           0.3394   data required time
   -------------------------------------------------------------------------------------
                                           0.3394   data required time
                                          -0.3439   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0045   slack (MET)
