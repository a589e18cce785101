Run clock_vt: worst paths at the sign-off
=========================================

Copied from the sign-off's own timing reports of run ``clock_vt`` (A0,
``make signoff`` at 5eaa7b9, SIGNOFF PASS), mode func:
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` in the run's
sign-off folder. The worst setup path at SS (+17.1 ps) runs, as in run
release, from the IOMMU request-ready input, with its 440 ps budget,
through the translation request counter's increment; the worst hold path
at FF (+5.6 ps) is a scan shift connection inside a ring slice, from one
flop's output to the next flop's scan input.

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
        2   14.3219    0.0323    0.0299    0.0755 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    2.4131    0.0138    0.0407    0.1162 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.1053    0.0181    0.0245    0.1408 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        1    0.9786    0.0110    0.0286    0.1694 ^ clkbal_3/Y (BUFx12_ASAP7_75t_SL)
        1    2.4598    0.0120    0.0217    0.1911 ^ clkbal_4/Y (BUFx8_ASAP7_75t_SL)
        2    9.7720    0.0139    0.0191    0.2102 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1   11.3606    0.0154    0.0254    0.2356 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        2   13.5114    0.0176    0.0299    0.2655 ^ clkbuf_2_0_1_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        4    8.2184    0.0131    0.0241    0.2896 ^ clkbuf_3_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1    2.3747    0.0145    0.0271    0.3167 ^ clkbal_140/Y (BUFx4_ASAP7_75t_SL)
       24   31.4406    0.0317    0.0245    0.3411 ^ clkbuf_5_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1    2.3478    0.0137    0.0379    0.3791 ^ clkbal_1145/Y (BUFx8_ASAP7_75t_SL)
       10    6.1012    0.0112    0.0191    0.3982 ^ clkbuf_leaf_366_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0113    0.0005    0.3987 ^ intake_unit.free_entries[170]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4400    0.8387 ^ input external delay
        1    2.7986    0.0266    0.0113    0.8500 ^ iommu_req_ready (in)
        2    8.3538    0.0349    0.0292    0.8791 ^ input450/Y (BUFx3_ASAP7_75t_SL)
        1    1.3072    0.0222    0.0257    0.9049 v _099698_/Y (INVx1_ASAP7_75t_R)
        1    3.8106    0.0401    0.0416    0.9465 v _099700_/Y (OR3x1_ASAP7_75t_SL)
        3   23.9209    0.0346    0.0293    0.9758 v place14747/Y (BUFx6f_ASAP7_75t_SL)
        2    1.3997    0.0225    0.0831    1.0589 v _099701_/Y (OR3x1_ASAP7_75t_SL)
        2    1.3234    0.0198    0.0312    1.0901 v _099702_/Y (OR3x1_ASAP7_75t_SL)
        2    1.3081    0.0197    0.0306    1.1207 v _099703_/Y (OR3x1_ASAP7_75t_SL)
        2    1.5358    0.0215    0.0317    1.1524 v _099704_/Y (OR3x1_ASAP7_75t_SL)
        2    1.9149    0.0302    0.0502    1.2026 v _099705_/Y (OR5x1_ASAP7_75t_SL)
        4    3.6046    0.0228    0.0325    1.2351 v _099706_/Y (OR2x2_ASAP7_75t_SL)
        2    1.4147    0.0236    0.0395    1.2745 v _099708_/Y (OR4x1_ASAP7_75t_SL)
        3    2.1873    0.0332    0.0517    1.3262 v _099709_/Y (OR5x1_ASAP7_75t_SL)
        2    1.9207    0.0176    0.0293    1.3554 v _099710_/Y (OR2x2_ASAP7_75t_SL)
        4    3.1541    0.0360    0.0471    1.4025 v _099711_/Y (OR4x1_ASAP7_75t_SL)
        2    1.7542    0.0259    0.0425    1.4450 v _099714_/Y (OR4x1_ASAP7_75t_SL)
        1    0.5986    0.0142    0.0545    1.4995 ^ _112108_/Y (XOR2x2_ASAP7_75t_R)
        1    0.6248    0.0132    0.0185    1.5180 ^ _112109_/Y (AND2x2_ASAP7_75t_SL)
                       0.0132    0.0000    1.5180 ^ registers.xlate_req_count[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5180   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    5.3956    0.0466    0.0199    1.2699 ^ clk (in)
        1    7.5682    0.0139    0.0192    1.2892 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   13.4941    0.0307    0.0264    1.3156 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    1.8654    0.0133    0.0356    1.3512 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.2282    0.0175    0.0219    1.3731 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        1    0.7861    0.0108    0.0253    1.3984 ^ clkbal_3/Y (BUFx12_ASAP7_75t_SL)
        1    1.8664    0.0113    0.0192    1.4177 ^ clkbal_4/Y (BUFx8_ASAP7_75t_SL)
        2    8.5853    0.0128    0.0169    1.4346 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1   10.7672    0.0149    0.0218    1.4564 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        2   12.3247    0.0164    0.0262    1.4826 ^ clkbuf_2_0_1_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        4    7.6710    0.0126    0.0209    1.5035 ^ clkbuf_3_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1    1.7813    0.0132    0.0234    1.5269 ^ clkbal_141/Y (BUFx4_ASAP7_75t_SL)
       17   27.8411    0.0281    0.0222    1.5490 ^ clkbuf_5_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1    1.7612    0.0141    0.0304    1.5794 ^ clkbal_876/Y (BUFx4_ASAP7_75t_SL)
       10    5.8213    0.0110    0.0171    1.5966 ^ clkbuf_leaf_384_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0116    0.0011    1.5977 ^ registers.xlate_req_count[31]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0375    1.5602   clock uncertainty
                                 0.0000    1.5602   clock reconvergence pessimism
                                -0.0251    1.5351   library setup time
                                           1.5351   data required time
   -------------------------------------------------------------------------------------
                                           1.5351   data required time
                                          -1.5180   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0171   slack (MET)



Hold, FF
--------

::

   Startpoint: slices[42].slice.head_q[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: slices[42].slice.head_dir_q$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.9445    0.0225    0.0105    0.0105 ^ clk (in)
        1    7.8456    0.0072    0.0107    0.0212 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   14.2623    0.0162    0.0171    0.0384 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    2.3678    0.0100    0.0269    0.0652 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.9802    0.0112    0.0145    0.0797 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        1    0.9599    0.0078    0.0183    0.0980 ^ clkbal_3/Y (BUFx12_ASAP7_75t_SL)
        1    2.3569    0.0074    0.0127    0.1106 ^ clkbal_4/Y (BUFx8_ASAP7_75t_SL)
        2    9.5664    0.0076    0.0109    0.1215 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1   11.0632    0.0085    0.0155    0.1371 ^ clkbuf_2_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        2   15.6973    0.0116    0.0181    0.1551 ^ clkbuf_2_1_1_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1    0.8781    0.0069    0.0167    0.1719 ^ clkbal_616/Y (BUFx8_ASAP7_75t_SL)
        1    2.2838    0.0074    0.0125    0.1844 ^ clkbal_15/Y (BUFx8_ASAP7_75t_SL)
        4   17.6550    0.0123    0.0117    0.1960 ^ clkbuf_3_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
       15   51.7382    0.0234    0.0187    0.2147 ^ clkbuf_5_12_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
       11    7.7905    0.0105    0.0288    0.2436 ^ clkbuf_leaf_323_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0107    0.0010    0.2446 ^ slices[42].slice.head_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        3    4.1268    0.0259    0.0314    0.2759 v slices[42].slice.head_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                       0.0260    0.0006    0.2765 v slices[42].slice.head_dir_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2765   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    6.3887    0.0240    0.0124    0.0124 ^ clk (in)
        1    8.0749    0.0073    0.0120    0.0244 ^ wire19473/Y (BUFx12f_ASAP7_75t_SL)
        2   15.0621    0.0169    0.0193    0.0438 ^ wire19472/Y (BUFx6f_ASAP7_75t_SL)
        1    2.9064    0.0103    0.0309    0.0746 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.8420    0.0114    0.0162    0.0908 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        1    1.1437    0.0079    0.0206    0.1114 ^ clkbal_3/Y (BUFx12_ASAP7_75t_SL)
        1    2.9508    0.0077    0.0142    0.1257 ^ clkbal_4/Y (BUFx8_ASAP7_75t_SL)
        2   10.7541    0.0079    0.0122    0.1378 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1   11.6570    0.0088    0.0181    0.1559 ^ clkbuf_2_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        2   16.4749    0.0119    0.0206    0.1765 ^ clkbuf_2_1_1_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        1    1.0619    0.0070    0.0188    0.1954 ^ clkbal_616/Y (BUFx8_ASAP7_75t_SL)
        1    2.8777    0.0077    0.0140    0.2094 ^ clkbal_15/Y (BUFx8_ASAP7_75t_SL)
        4   20.0304    0.0135    0.0131    0.2225 ^ clkbuf_3_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
       15   64.7446    0.0287    0.0227    0.2452 ^ clkbuf_5_12_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
       11    8.8370    0.0121    0.0407    0.2859 ^ clkbuf_leaf_320_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0121    0.0004    0.2863 ^ slices[42].slice.head_dir_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2963   clock uncertainty
                                -0.0305    0.2659   clock reconvergence pessimism
                                 0.0050    0.2709   library hold time
                                           0.2709   data required time
   -------------------------------------------------------------------------------------
                                           0.2709   data required time
                                          -0.2765   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0056   slack (MET)


