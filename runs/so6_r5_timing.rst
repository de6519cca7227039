Timing excerpt of run so6_r5
============================

Written by scripts/timing_excerpt.py. Each section is the path of least
slack among those that the named report lists, with its clock paths as
the report gives them.

Worst setup path, functional mode at SS: slack +11.6 ps
-------------------------------------------------------

Least slack of the 13 paths in ``timing/func/SS/setup.rpt``, whose times are in ns.

::

    Startpoint: gen_bank[1].u_bank.b_valid$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: gen_bank[5].u_bank.scrub_set[0]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.9987    0.0251    0.0092    0.0092 ^ core_clk (in)
         1   19.7702    0.0286    0.0244    0.0336 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   36.6436    0.0421    0.0582    0.0917 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    3.0399    0.0136    0.0423    0.1341 ^ clkbuf_2_1__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
         4   23.4189    0.0326    0.0271    0.1612 ^ clkbuf_leaf_4_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.1592    0.0093    0.0273    0.1886 ^ clkbuf_leaf_8_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.7025    0.0204    0.0220    0.2106 ^ gen_bank[1].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         3   23.0752    0.0323    0.0287    0.2392 ^ clkbuf_0__032793_/Y (BUFx12f_ASAP7_75t_L)
         3   23.0450    0.0352    0.0465    0.2858 ^ clkbuf_2_0__f__032793_/Y (BUFx12_ASAP7_75t_L)
         2    2.8979    0.0228    0.0388    0.3246 ^ clkbuf_3_1__f__032793_/Y (BUFx2_ASAP7_75t_L)
         1    0.6235    0.0096    0.0231    0.3477 ^ clkbuf_4_2_0__032793_/Y (BUFx2_ASAP7_75t_L)
         4    9.6644    0.0442    0.0342    0.3819 ^ clkbuf_5_0__f__032793_/Y (BUFx3_ASAP7_75t_L)
         1    0.9943    0.0127    0.0295    0.4114 ^ clkbuf_6_4__f__032793_/Y (BUFx2_ASAP7_75t_L)
         5    3.8919    0.0279    0.0297    0.4411 ^ clkbuf_leaf_25__032793_/Y (BUFx2_ASAP7_75t_L)
                        0.0279    0.0002    0.4412 ^ gen_bank[1].u_bank.b_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         1    1.2106    0.0285    0.0662    0.5075 ^ gen_bank[1].u_bank.b_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         4   25.2943    0.0526    0.0276    0.5350 ^ rebuffer21835/Y (BUFx6f_ASAP7_75t_SL)
         1    1.2732    0.0246    0.0573    0.5924 ^ _124581_/Y (AND4x1_ASAP7_75t_SL)
         1    8.1038    0.0203    0.0219    0.6143 ^ rebuffer31496/Y (BUFx6f_ASAP7_75t_SL)
         1   21.8398    0.0710    0.0462    0.6604 ^ _153083_/Y (AND3x4_ASAP7_75t_SL)
         1   12.2064    0.0371    0.0341    0.6945 v rebuffer7221/Y (INVx8_ASAP7_75t_SL)
         2   11.2546    0.0287    0.0212    0.7157 ^ rebuffer22231/Y (INVx8_ASAP7_75t_SL)
         1    1.4220    0.0235    0.0335    0.7492 ^ _160465_/Y (AND3x1_ASAP7_75t_SL)
         2    3.6654    0.0156    0.0211    0.7703 ^ _174440_/Y (AND2x4_ASAP7_75t_SL)
         4    3.6783    0.0208    0.0125    0.7828 v _174629_/Y (NAND3x2_ASAP7_75t_SL)
         1   13.5967    0.0302    0.0345    0.8173 v _178389_/Y (OR2x6_ASAP7_75t_SL)
         1   17.2506    0.0310    0.0214    0.8386 ^ _178390_/Y (INVx11_ASAP7_75t_SL)
         2   16.1947    0.0270    0.0217    0.8603 v rebuffer22504/Y (INVx11_ASAP7_75t_SL)
         3   11.2379    0.0236    0.0204    0.8807 ^ rebuffer22501/Y (INVx11_ASAP7_75t_SL)
         8    7.0567    0.0209    0.0339    0.9147 ^ remap23249/Y (OR2x6_ASAP7_75t_SL)
         3    1.5421    0.0103    0.0194    0.9340 ^ remap23943/Y (AND2x4_ASAP7_75t_SL)
         1    0.9948    0.0204    0.0298    0.9639 ^ _181300_/Y (AO331x1_ASAP7_75t_SL)
         1    0.5724    0.0149    0.0082    0.9720 v _188105_/Y (OAI21x1_ASAP7_75t_SL)
         1    0.6612    0.0168    0.0327    1.0047 v _188106_/Y (AO331x1_ASAP7_75t_SL)
         1    0.5256    0.0104    0.0199    1.0246 v remap28210/Y (AO21x1_ASAP7_75t_SL)
         1    0.6380    0.0182    0.0306    1.0552 v _188108_/Y (OA331x1_ASAP7_75t_SL)
         1    0.6608    0.0182    0.0316    1.0868 v _188109_/Y (OA331x1_ASAP7_75t_SL)
         1    0.5752    0.0177    0.0311    1.1179 v _188110_/Y (OA331x1_ASAP7_75t_SL)
         1    0.6198    0.0178    0.0313    1.1492 v _188111_/Y (OA331x1_ASAP7_75t_SL)
         1    0.5691    0.0178    0.0310    1.1802 v _188112_/Y (OA331x1_ASAP7_75t_SL)
         1    0.7046    0.0186    0.0318    1.2120 v _188113_/Y (OA331x1_ASAP7_75t_SL)
         1    0.7804    0.0188    0.0324    1.2444 v _188114_/Y (OA331x1_ASAP7_75t_SL)
         1    1.1481    0.0144    0.0232    1.2675 v remap27573/Y (AO21x1_ASAP7_75t_SL)
         1    0.5916    0.0178    0.0101    1.2777 ^ _188119_/Y (AOI21x1_ASAP7_75t_SL)
                        0.0178    0.0000    1.2777 ^ gen_bank[5].u_bank.scrub_set[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.2777   data arrival time

                                  0.9520    0.9520   clock core_clk (rise edge)
                                  0.0000    0.9520   clock source latency
         1    3.4666    0.0230    0.0072    0.9592 ^ core_clk (in)
         1   19.1591    0.0278    0.0216    0.9808 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   35.7449    0.0412    0.0512    1.0320 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2    6.6984    0.0251    0.0507    1.0828 ^ clkbuf_leaf_1_core_clk/Y (BUFx5_ASAP7_75t_L)
         4   11.7777    0.0192    0.0241    1.1069 ^ clkbuf_leaf_3_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   11.0341    0.0228    0.0283    1.1352 ^ clkbuf_leaf_7_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    2.4262    0.0193    0.0254    1.1605 ^ gen_bank[5].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         4   27.6807    0.0318    0.0269    1.1874 ^ clkbuf_0__032797_/Y (BUFx16f_ASAP7_75t_L)
         7   29.6037    0.0310    0.0360    1.2234 ^ clkbuf_leaf_1__032797_/Y (BUFx24_ASAP7_75t_L)
         1    1.8588    0.0174    0.0382    1.2615 ^ clkbuf_2_2__f__032797_/Y (BUFx2_ASAP7_75t_L)
         4   17.0001    0.0251    0.0233    1.2849 ^ clkbuf_leaf_10__032797_/Y (BUFx12f_ASAP7_75t_L)
         1    2.1598    0.0146    0.0254    1.3102 ^ clkbuf_leaf_13__032797_/Y (BUFx3_ASAP7_75t_L)
         6    2.5288    0.0193    0.0211    1.3313 ^ clockgate$_370/GCLK (ICGx2_ASAP7_75t_L)
                        0.0193    0.0001    1.3314 ^ gen_bank[5].u_bank.scrub_set[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.3014   clock uncertainty
                                  0.0117    1.3131   clock reconvergence pessimism
                                 -0.0239    1.2893   library setup time
                                            1.2893   data required time
    -------------------------------------------------------------------------------------
                                            1.2893   data required time
                                           -1.2777   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0116   slack (MET)

Worst hold path, functional mode at FF: slack +8.5 ps
-----------------------------------------------------

Least slack of the 10 paths in ``timing/func/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_read_master.offer_addr[14]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_read_master.offer_addr[17]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.9822    0.0118    0.0039    0.0039 ^ core_clk (in)
         1   19.6055    0.0107    0.0110    0.0150 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   36.4527    0.0223    0.0349    0.0499 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.1193    0.0074    0.0245    0.0745 ^ clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3   23.1973    0.0187    0.0165    0.0910 ^ clkbuf_3_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    2.9321    0.0095    0.0239    0.1149 ^ clkbuf_4_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.0140    0.0077    0.0160    0.1309 ^ clkbuf_5_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.3362    0.0059    0.0127    0.1436 ^ clkbuf_6_2_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.3384    0.0067    0.0134    0.1570 ^ clkbuf_7_1_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         6   18.6207    0.0135    0.0130    0.1700 ^ clkbuf_8_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.8901    0.0084    0.0178    0.1878 ^ clkbuf_leaf_17_core_clk/Y (BUFx2_ASAP7_75t_L)
         1    1.2867    0.0060    0.0093    0.1971 ^ clockgate$_8/GCLK (ICGx2_ASAP7_75t_L)
         6    8.1239    0.0110    0.0115    0.2086 ^ clkbuf_0__032869_/Y (BUFx6f_ASAP7_75t_L)
        11    6.6299    0.0150    0.0160    0.2245 ^ clkbuf_leaf_1__032869_/Y (BUFx3_ASAP7_75t_L)
                        0.0151    0.0004    0.2249 ^ u_read_master.offer_addr[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    0.9831    0.0119    0.0240    0.2489 v u_read_master.offer_addr[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0119    0.0000    0.2490 v u_read_master.offer_addr[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                            0.2490   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    4.4542    0.0126    0.0049    0.0049 ^ core_clk (in)
         1   20.2263    0.0107    0.0124    0.0172 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   37.2949    0.0228    0.0398    0.0570 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.4045    0.0077    0.0277    0.0847 ^ clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3   23.9943    0.0191    0.0185    0.1032 ^ clkbuf_3_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    3.0626    0.0097    0.0268    0.1300 ^ clkbuf_4_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.1691    0.0079    0.0179    0.1479 ^ clkbuf_5_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.5308    0.0061    0.0143    0.1621 ^ clkbuf_6_2_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.9592    0.0071    0.0151    0.1773 ^ clkbuf_7_1_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         6   19.8761    0.0142    0.0146    0.1919 ^ clkbuf_8_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    2.5922    0.0103    0.0211    0.2130 ^ clkbuf_leaf_17_core_clk/Y (BUFx2_ASAP7_75t_L)
         1    1.5333    0.0068    0.0111    0.2241 ^ clockgate$_8/GCLK (ICGx2_ASAP7_75t_L)
         6    8.9477    0.0119    0.0132    0.2373 ^ clkbuf_0__032869_/Y (BUFx6f_ASAP7_75t_L)
        11    7.6535    0.0170    0.0187    0.2560 ^ clkbuf_leaf_1__032869_/Y (BUFx3_ASAP7_75t_L)
                        0.0170    0.0005    0.2565 ^ u_read_master.offer_addr[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                  0.0080    0.2645   clock uncertainty
                                 -0.0315    0.2330   clock reconvergence pessimism
                                  0.0075    0.2404   library hold time
                                            0.2404   data required time
    -------------------------------------------------------------------------------------
                                            0.2404   data required time
                                           -0.2490   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0085   slack (MET)

Worst hold path, shift mode at FF: slack +8.5 ps
------------------------------------------------

Least slack of the 10 paths in ``timing/shift/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_read_master.offer_addr[14]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_read_master.offer_addr[17]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.9822    0.0118    0.0039    0.0039 ^ core_clk (in)
         1   19.6055    0.0107    0.0110    0.0150 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   36.4527    0.0223    0.0349    0.0499 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.1193    0.0074    0.0245    0.0745 ^ clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3   23.1973    0.0187    0.0165    0.0910 ^ clkbuf_3_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    2.9321    0.0095    0.0239    0.1149 ^ clkbuf_4_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.0140    0.0077    0.0160    0.1309 ^ clkbuf_5_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.3362    0.0059    0.0127    0.1436 ^ clkbuf_6_2_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.3384    0.0067    0.0134    0.1570 ^ clkbuf_7_1_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         6   18.6207    0.0135    0.0130    0.1700 ^ clkbuf_8_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.8901    0.0084    0.0178    0.1878 ^ clkbuf_leaf_17_core_clk/Y (BUFx2_ASAP7_75t_L)
         1    1.2867    0.0060    0.0093    0.1971 ^ clockgate$_8/GCLK (ICGx2_ASAP7_75t_L)
         6    8.1239    0.0110    0.0115    0.2086 ^ clkbuf_0__032869_/Y (BUFx6f_ASAP7_75t_L)
        11    6.6299    0.0150    0.0160    0.2245 ^ clkbuf_leaf_1__032869_/Y (BUFx3_ASAP7_75t_L)
                        0.0151    0.0004    0.2249 ^ u_read_master.offer_addr[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    0.9831    0.0119    0.0240    0.2489 v u_read_master.offer_addr[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0119    0.0000    0.2490 v u_read_master.offer_addr[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                            0.2490   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    4.4542    0.0126    0.0049    0.0049 ^ core_clk (in)
         1   20.2263    0.0107    0.0124    0.0172 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   37.2949    0.0228    0.0398    0.0570 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.4045    0.0077    0.0277    0.0847 ^ clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3   23.9943    0.0191    0.0185    0.1032 ^ clkbuf_3_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    3.0626    0.0097    0.0268    0.1300 ^ clkbuf_4_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.1691    0.0079    0.0179    0.1479 ^ clkbuf_5_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.5308    0.0061    0.0143    0.1621 ^ clkbuf_6_2_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.9592    0.0071    0.0151    0.1773 ^ clkbuf_7_1_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         6   19.8761    0.0142    0.0146    0.1919 ^ clkbuf_8_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    2.5922    0.0103    0.0211    0.2130 ^ clkbuf_leaf_17_core_clk/Y (BUFx2_ASAP7_75t_L)
         1    1.5333    0.0068    0.0111    0.2241 ^ clockgate$_8/GCLK (ICGx2_ASAP7_75t_L)
         6    8.9477    0.0119    0.0132    0.2373 ^ clkbuf_0__032869_/Y (BUFx6f_ASAP7_75t_L)
        11    7.6535    0.0170    0.0187    0.2560 ^ clkbuf_leaf_1__032869_/Y (BUFx3_ASAP7_75t_L)
                        0.0170    0.0005    0.2565 ^ u_read_master.offer_addr[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                  0.0080    0.2645   clock uncertainty
                                 -0.0315    0.2330   clock reconvergence pessimism
                                  0.0075    0.2404   library hold time
                                            0.2404   data required time
    -------------------------------------------------------------------------------------
                                            0.2404   data required time
                                           -0.2490   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0085   slack (MET)

Worst scan-stitch hold path, shift mode at FF: slack +8.5 ps
------------------------------------------------------------

Least slack of the 3 paths in ``stitch_shift.rpt``, whose times are in ps.

::

    Startpoint: u_read_master.offer_addr[14]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_read_master.offer_addr[17]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    4.0   11.8    3.2    3.2 ^ core_clk (in)
         1   19.6   10.8   11.8   15.0 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   36.5   22.3   35.0   50.0 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.1    7.4   24.5   74.5 ^ clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3   23.2   18.6   16.6   91.1 ^ clkbuf_3_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    2.9    9.5   23.9  115.0 ^ clkbuf_4_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.0    7.7   16.0  130.9 ^ clkbuf_5_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.3    5.9   12.7  143.6 ^ clkbuf_6_2_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.3    6.7   13.4  157.0 ^ clkbuf_7_1_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         6   18.6   13.5   13.0  170.0 ^ clkbuf_8_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.9    8.5   17.8  187.8 ^ clkbuf_leaf_17_core_clk/Y (BUFx2_ASAP7_75t_L)
         1    1.3    6.0    9.4  197.2 ^ clockgate$_8/GCLK (ICGx2_ASAP7_75t_L)
         6    8.1   11.0   11.5  208.6 ^ clkbuf_0__032869_/Y (BUFx6f_ASAP7_75t_L)
        11    6.6   15.1   16.0  224.6 ^ clkbuf_leaf_1__032869_/Y (BUFx3_ASAP7_75t_L)
                    15.1    0.4  224.9 ^ u_read_master.offer_addr[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.0   11.9   24.0  249.0 v u_read_master.offer_addr[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                    11.9    0.0  249.0 v u_read_master.offer_addr[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                 249.0   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    4.5   12.6    3.9    3.9 ^ core_clk (in)
         1   20.2   10.8   13.3   17.3 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   37.3   22.8   39.8   57.1 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.4    7.7   27.7   84.7 ^ clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3   24.0   19.1   18.5  103.2 ^ clkbuf_3_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    3.1    9.8   26.8  130.0 ^ clkbuf_4_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.2    7.9   17.9  147.9 ^ clkbuf_5_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.5    6.1   14.3  162.2 ^ clkbuf_6_2_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    3.0    7.1   15.1  177.3 ^ clkbuf_7_1_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         6   19.9   14.2   14.6  192.0 ^ clkbuf_8_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    2.6   10.3   21.1  213.0 ^ clkbuf_leaf_17_core_clk/Y (BUFx2_ASAP7_75t_L)
         1    1.5    6.8   11.1  224.1 ^ clockgate$_8/GCLK (ICGx2_ASAP7_75t_L)
         6    8.9   11.9   13.2  237.3 ^ clkbuf_0__032869_/Y (BUFx6f_ASAP7_75t_L)
        11    7.7   17.0   18.7  256.1 ^ clkbuf_leaf_1__032869_/Y (BUFx3_ASAP7_75t_L)
                    17.0    0.5  256.5 ^ u_read_master.offer_addr[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                            8.0  264.5   clock uncertainty
                          -31.5  233.0   clock reconvergence pessimism
                            7.5  240.5   library hold time
                                 240.5   data required time
    -------------------------------------------------------------------------
                                 240.5   data required time
                                -249.0   data arrival time
    -------------------------------------------------------------------------
                                   8.5   slack (MET)
