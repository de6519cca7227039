Timing excerpt of run so_r13
============================

Written by scripts/timing_excerpt.py. Each section is the path of least
slack among those that the named report lists, with its clock paths as
the report gives them.

Worst setup path, functional mode at SS: slack +39.3 ps
-------------------------------------------------------

Least slack of the 13 paths in ``timing/func/SS/setup.rpt``, whose times are in ns.

::

    Startpoint: tile_valid (input port clocked by core_clk)
    Endpoint: u_tile_queue.ready_reg$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.3013    0.0187    0.0051    0.0051 ^ core_clk (in)
         1   13.1457    0.0211    0.0225    0.0276 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   38.9412    0.0431    0.0447    0.0723 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         3   18.9307    0.0342    0.0493    0.1216 ^ clkbuf_leaf_1_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    2.1460    0.0126    0.0313    0.1529 ^ clkbuf_leaf_5_core_clk/Y (BUFx4f_ASAP7_75t_L)
         1    3.4629    0.0252    0.0248    0.1777 ^ gen_bank[1].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         8   33.2040    0.0373    0.0337    0.2114 ^ clkbuf_0__025875_/Y (BUFx16f_ASAP7_75t_L)
         1    3.2706    0.0154    0.0489    0.2603 ^ clkbuf_2_1_0__025875_/Y (BUFx8_ASAP7_75t_L)
         8   16.4257    0.0244    0.0258    0.2861 ^ clkbuf_3_1__f__025875_/Y (BUFx12f_ASAP7_75t_L)
         1    2.3447    0.0193    0.0308    0.3169 ^ clkbuf_leaf_16__025875_/Y (BUFx2_ASAP7_75t_L)
         1    1.0905    0.0113    0.0199    0.3367 ^ clockgate$_227/GCLK (ICGx2_ASAP7_75t_L)
        22   13.0602    0.0285    0.0340    0.3708 ^ clkbuf_0__026143_/Y (BUFx8_ASAP7_75t_L)
                        0.0286    0.0008    0.3715 ^ gen_bank[1].u_bank.fetch_queue_tag[66]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4300    0.8015 v input external delay
         1    1.8700    0.0178    0.0041    0.8056 v tile_valid (in)
         2    1.7848    0.0108    0.0202    0.8258 v input878/Y (BUFx3_ASAP7_75t_SL)
         4    4.5211    0.0173    0.0223    0.8481 v _095074_/Y (AND2x4_ASAP7_75t_SL)
         7    6.7941    0.0227    0.0275    0.8756 v rebuffer15027/Y (BUFx3_ASAP7_75t_SL)
         1    1.9896    0.0806    0.0421    0.9177 ^ _108282_/CON (FAx1_ASAP7_75t_L)
         1    1.7975    0.0636    0.0277    0.9454 v _108284_/CON (FAx1_ASAP7_75t_SL)
         2    1.1150    0.0511    0.0652    1.0106 v _108287_/SN (FAx1_ASAP7_75t_L)
         1    1.7550    0.0193    0.0275    1.0381 v _108289_/Y (AND3x1_ASAP7_75t_SL)
         1    1.2731    0.0225    0.0383    1.0763 v _108290_/Y (OR4x1_ASAP7_75t_SL)
         1    0.6605    0.0160    0.0342    1.1106 v _121161_/Y (OR3x1_ASAP7_75t_L)
         1    0.6102    0.0128    0.0109    1.1215 ^ _121162_/Y (INVx1_ASAP7_75t_L)
         1    0.3947    0.0156    0.0313    1.1528 ^ hold18964/Y (HB2xp67_ASAP7_75t_L)
         1    0.6460    0.0169    0.0241    1.1769 ^ hold20842/Y (HB1xp67_ASAP7_75t_L)
                        0.0169    0.0000    1.1769 ^ u_tile_queue.ready_reg$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.1769   data arrival time

                                  0.9520    0.9520   clock core_clk (rise edge)
                                  0.0000    0.9520   clock source latency
         1    1.7692    0.0169    0.0035    0.9555 ^ core_clk (in)
         1   12.5346    0.0203    0.0198    0.9754 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   36.4424    0.0407    0.0390    1.0144 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         5   24.9794    0.0280    0.0458    1.0602 ^ clkbuf_leaf_3_core_clk/Y (BUFx24_ASAP7_75t_L)
         2    9.4593    0.0199    0.0358    1.0960 ^ clkbuf_2_2_0_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    0.5337    0.0178    0.0332    1.1292 ^ clkbuf_3_3_0_core_clk/Y (HB2xp67_ASAP7_75t_L)
         1    3.9823    0.0176    0.0259    1.1551 ^ clkbuf_4_3_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         2    8.0854    0.0150    0.0210    1.1760 ^ clkbuf_5_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    1.5057    0.0116    0.0199    1.1960 ^ clkbuf_6_2_0_core_clk/Y (BUFx3_ASAP7_75t_L)
         1    2.3384    0.0122    0.0185    1.2145 ^ clkbuf_7_2__f_core_clk/Y (BUFx4f_ASAP7_75t_L)
         9   22.8818    0.0317    0.0245    1.2389 ^ clkbuf_leaf_20_core_clk/Y (BUFx12f_ASAP7_75t_L)
         3    5.3298    0.0216    0.0302    1.2691 ^ clkbuf_leaf_30_core_clk/Y (BUFx4f_ASAP7_75t_L)
                        0.0217    0.0006    1.2697 ^ u_tile_queue.ready_reg$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2397   clock uncertainty
                                  0.0000    1.2397   clock reconvergence pessimism
                                 -0.0235    1.2162   library setup time
                                            1.2162   data required time
    -------------------------------------------------------------------------------------
                                            1.2162   data required time
                                           -1.1769   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0393   slack (MET)

Worst hold path, functional mode at FF: slack +8.3 ps
-----------------------------------------------------

Least slack of the 10 paths in ``timing/func/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_fetch.held_data[286]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: gen_bank[1].u_bank.u_data.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.2848    0.0088    0.0021    0.0021 ^ core_clk (in)
         1   12.9809    0.0098    0.0104    0.0125 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   38.0417    0.0228    0.0247    0.0372 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         3   17.3765    0.0161    0.0304    0.0676 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    2.4646    0.0096    0.0157    0.0832 ^ u_fetch_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    9.5809    0.0089    0.0108    0.0940 ^ clkbuf_0__025868_/Y (BUFx12f_ASAP7_75t_L)
         2   20.4882    0.0156    0.0175    0.1116 ^ clkbuf_2_0__f__025868_/Y (BUFx12f_ASAP7_75t_L)
         4    8.4314    0.0090    0.0210    0.1326 ^ clkbuf_leaf_1__025868_/Y (BUFx12f_ASAP7_75t_L)
         1    2.3119    0.0088    0.0117    0.1442 ^ clockgate$_127/GCLK (ICGx2_ASAP7_75t_L)
         4   30.3952    0.0213    0.0134    0.1576 ^ clkbuf_0__026043_/Y (BUFx12f_ASAP7_75t_L)
        12   12.0786    0.0152    0.0218    0.1794 ^ clkbuf_2_1__f__026043_/Y (BUFx6f_ASAP7_75t_L)
         8    4.8799    0.0121    0.0158    0.1953 ^ clkbuf_leaf_11__026043_/Y (BUFx3_ASAP7_75t_L)
                        0.0122    0.0003    0.1955 ^ u_fetch.held_data[286]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.1685    0.0136    0.0303    0.2259 ^ u_fetch.held_data[286]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    2.1617    0.0149    0.0184    0.2443 ^ _102424_/Y (AO221x1_ASAP7_75t_L)
         3   51.1963    0.0655    0.0168    0.2611 v _102425_/Y (INVx4_ASAP7_75t_L)
                        0.0571    0.0119    0.2730 v gen_bank[1].u_bank.u_data.u_macro/wd_in[30] (fakeram7_256x256)
                                            0.2730   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.7568    0.0095    0.0027    0.0027 ^ core_clk (in)
         1   13.6017    0.0100    0.0117    0.0144 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   40.5702    0.0241    0.0283    0.0427 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         3   19.6692    0.0188    0.0297    0.0725 ^ clkbuf_leaf_1_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    2.5039    0.0069    0.0192    0.0917 ^ clkbuf_leaf_5_core_clk/Y (BUFx4f_ASAP7_75t_L)
         1    3.9189    0.0136    0.0132    0.1049 ^ gen_bank[1].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         8   34.7997    0.0204    0.0180    0.1228 ^ clkbuf_0__025875_/Y (BUFx16f_ASAP7_75t_L)
         1    5.9477    0.0097    0.0200    0.1428 ^ clkbuf_2_2__f__025875_/Y (BUFx6f_ASAP7_75t_L)
         9   27.4097    0.0194    0.0166    0.1595 ^ clkbuf_leaf_4__025875_/Y (BUFx12f_ASAP7_75t_L)
         1    2.4963    0.0100    0.0200    0.1794 ^ clkbuf_leaf_23__025875_/Y (BUFx2_ASAP7_75t_L)
         1    2.8215    0.0102    0.0127    0.1922 ^ gen_bank[1].u_bank.u_data.u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   25.5491    0.0166    0.0166    0.2088 ^ clkbuf_0__025871_/Y (BUFx16f_ASAP7_75t_L)
                        0.0143    0.0035    0.2123 ^ gen_bank[1].u_bank.u_data.u_macro/clk (fakeram7_256x256)
                                  0.0080    0.2203   clock uncertainty
                                 -0.0055    0.2147   clock reconvergence pessimism
                                  0.0500    0.2647   library hold time
                                            0.2647   data required time
    -------------------------------------------------------------------------------------
                                            0.2647   data required time
                                           -0.2730   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0083   slack (MET)

Worst hold path, shift mode at FF: slack +8.3 ps
------------------------------------------------

Least slack of the 10 paths in ``timing/shift/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_fetch.held_data[286]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: gen_bank[1].u_bank.u_data.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.2848    0.0088    0.0021    0.0021 ^ core_clk (in)
         1   12.9809    0.0098    0.0104    0.0125 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   38.0417    0.0228    0.0247    0.0372 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         3   17.3765    0.0161    0.0304    0.0676 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    2.4646    0.0096    0.0157    0.0832 ^ u_fetch_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    9.5809    0.0089    0.0108    0.0940 ^ clkbuf_0__025868_/Y (BUFx12f_ASAP7_75t_L)
         2   20.4882    0.0156    0.0175    0.1116 ^ clkbuf_2_0__f__025868_/Y (BUFx12f_ASAP7_75t_L)
         4    8.4314    0.0090    0.0210    0.1326 ^ clkbuf_leaf_1__025868_/Y (BUFx12f_ASAP7_75t_L)
         1    2.3119    0.0088    0.0117    0.1442 ^ clockgate$_127/GCLK (ICGx2_ASAP7_75t_L)
         4   30.3952    0.0213    0.0134    0.1576 ^ clkbuf_0__026043_/Y (BUFx12f_ASAP7_75t_L)
        12   12.0786    0.0152    0.0218    0.1794 ^ clkbuf_2_1__f__026043_/Y (BUFx6f_ASAP7_75t_L)
         8    4.8799    0.0121    0.0158    0.1953 ^ clkbuf_leaf_11__026043_/Y (BUFx3_ASAP7_75t_L)
                        0.0122    0.0003    0.1955 ^ u_fetch.held_data[286]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.1685    0.0136    0.0303    0.2259 ^ u_fetch.held_data[286]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    2.1617    0.0149    0.0184    0.2443 ^ _102424_/Y (AO221x1_ASAP7_75t_L)
         3   51.1963    0.0655    0.0168    0.2611 v _102425_/Y (INVx4_ASAP7_75t_L)
                        0.0571    0.0119    0.2730 v gen_bank[1].u_bank.u_data.u_macro/wd_in[30] (fakeram7_256x256)
                                            0.2730   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.7568    0.0095    0.0027    0.0027 ^ core_clk (in)
         1   13.6017    0.0100    0.0117    0.0144 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   40.5702    0.0241    0.0283    0.0427 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         3   19.6692    0.0188    0.0297    0.0725 ^ clkbuf_leaf_1_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    2.5039    0.0069    0.0192    0.0917 ^ clkbuf_leaf_5_core_clk/Y (BUFx4f_ASAP7_75t_L)
         1    3.9189    0.0136    0.0132    0.1049 ^ gen_bank[1].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         8   34.7997    0.0204    0.0180    0.1228 ^ clkbuf_0__025875_/Y (BUFx16f_ASAP7_75t_L)
         1    5.9477    0.0097    0.0200    0.1428 ^ clkbuf_2_2__f__025875_/Y (BUFx6f_ASAP7_75t_L)
         9   27.4097    0.0194    0.0166    0.1595 ^ clkbuf_leaf_4__025875_/Y (BUFx12f_ASAP7_75t_L)
         1    2.4963    0.0100    0.0200    0.1794 ^ clkbuf_leaf_23__025875_/Y (BUFx2_ASAP7_75t_L)
         1    2.8215    0.0102    0.0127    0.1922 ^ gen_bank[1].u_bank.u_data.u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   25.5491    0.0166    0.0166    0.2088 ^ clkbuf_0__025871_/Y (BUFx16f_ASAP7_75t_L)
                        0.0143    0.0035    0.2123 ^ gen_bank[1].u_bank.u_data.u_macro/clk (fakeram7_256x256)
                                  0.0080    0.2203   clock uncertainty
                                 -0.0055    0.2147   clock reconvergence pessimism
                                  0.0500    0.2647   library hold time
                                            0.2647   data required time
    -------------------------------------------------------------------------------------
                                            0.2647   data required time
                                           -0.2730   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0083   slack (MET)

Worst scan-stitch hold path, shift mode at FF: slack +8.4 ps
------------------------------------------------------------

Least slack of the 3 paths in ``stitch_shift.rpt``, whose times are in ps.

::

    Startpoint: u_lookahead.link_pos[1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lookahead.link_pos[3]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.3    8.8    1.9    1.9 ^ core_clk (in)
         1   13.0    9.8   10.5   12.5 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   38.0   22.9   24.7   37.2 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.2    6.4   23.4   60.6 ^ u_lookahead_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    7.1    9.3   12.6   73.3 ^ clkbuf_0__025880_/Y (BUFx10_ASAP7_75t_L)
         4   30.0   18.4   17.0   90.2 ^ clkbuf_2_0__f__025880_/Y (BUFx16f_ASAP7_75t_L)
         1    1.5    6.9   23.3  113.6 ^ clkbuf_3_0_0__025880_/Y (BUFx5_ASAP7_75t_L)
         1    0.9    6.4   14.1  127.7 ^ clkbuf_4_1_0__025880_/Y (BUFx4_ASAP7_75t_L)
         1    2.8    6.9   10.2  137.9 ^ clkbuf_5_1_0__025880_/Y (BUFx4f_ASAP7_75t_L)
         4   21.4   16.3   11.3  149.2 ^ clkbuf_6_1__f__025880_/Y (BUFx12f_ASAP7_75t_L)
         2    3.6    7.2   21.4  170.5 ^ clkbuf_leaf_10__025880_/Y (BUFx6f_ASAP7_75t_L)
         1    1.3    5.9    9.1  179.7 ^ clockgate$_348/GCLK (ICGx2_ASAP7_75t_L)
        25   14.8   13.8   15.0  194.7 ^ clkbuf_0__026264_/Y (BUFx10_ASAP7_75t_L)
                    14.0    0.9  195.6 ^ u_lookahead.link_pos[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.2   12.8   24.5  220.2 v u_lookahead.link_pos[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                    12.8    0.1  220.2 v u_lookahead.link_pos[3]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_SL)
                                 220.2   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8    9.5    2.6    2.6 ^ core_clk (in)
         1   13.6   10.0   11.9   14.4 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   40.6   24.1   28.3   42.8 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.4    7.2   27.7   70.5 ^ u_lookahead_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    7.8    9.8   14.2   84.7 ^ clkbuf_0__025880_/Y (BUFx10_ASAP7_75t_L)
         4   31.5   19.2   19.4  104.1 ^ clkbuf_2_0__f__025880_/Y (BUFx16f_ASAP7_75t_L)
         1    1.6    7.1   26.4  130.5 ^ clkbuf_3_0_0__025880_/Y (BUFx5_ASAP7_75t_L)
         1    1.2    6.6   15.8  146.4 ^ clkbuf_4_1_0__025880_/Y (BUFx4_ASAP7_75t_L)
         1    3.3    7.6   11.7  158.0 ^ clkbuf_5_1_0__025880_/Y (BUFx4f_ASAP7_75t_L)
         4   22.0   16.7   12.7  170.8 ^ clkbuf_6_1__f__025880_/Y (BUFx12f_ASAP7_75t_L)
         2    5.0    8.6   24.9  195.7 ^ clkbuf_leaf_10__025880_/Y (BUFx6f_ASAP7_75t_L)
         1    1.5    6.8   10.8  206.5 ^ clockgate$_348/GCLK (ICGx2_ASAP7_75t_L)
        25   17.3   15.5   17.5  224.0 ^ clkbuf_0__026264_/Y (BUFx10_ASAP7_75t_L)
                    15.8    1.3  225.3 ^ u_lookahead.link_pos[3]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
                            8.0  233.3   clock uncertainty
                          -29.3  204.0   clock reconvergence pessimism
                            7.8  211.8   library hold time
                                 211.8   data required time
    -------------------------------------------------------------------------
                                 211.8   data required time
                                -220.2   data arrival time
    -------------------------------------------------------------------------
                                   8.4   slack (MET)
