Timing excerpt of run so_r19
============================

Written by scripts/timing_excerpt.py. Each section is the path of least
slack among those that the named report lists, with its clock paths as
the report gives them.

Worst setup path, functional mode at SS: slack +18.3 ps
-------------------------------------------------------

Least slack of the 13 paths in ``timing/func/SS/setup.rpt``, whose times are in ns.

::

    Startpoint: gen_bank[2].u_bank.result_link_pos[0]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lookahead.link_distance[19]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.6763    0.0135    0.0015    0.0015 ^ core_clk (in)
         1   16.6514    0.0512    0.0369    0.0384 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   26.8463    0.0301    0.0574    0.0958 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         2    9.3404    0.0171    0.0331    0.1289 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2    9.6823    0.0241    0.0342    0.1632 ^ clkbuf_3_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         1    2.5836    0.0092    0.0227    0.1859 ^ clkbuf_4_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.1442    0.0106    0.0220    0.2080 ^ clkbuf_leaf_6_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    2.0266    0.0164    0.0203    0.2283 ^ gen_bank[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         2   14.6943    0.0257    0.0325    0.2608 ^ clkbuf_0__025874_/Y (BUFx12_ASAP7_75t_L)
         3   15.4341    0.0267    0.0403    0.3011 ^ clkbuf_leaf_0__025874_/Y (BUFx12_ASAP7_75t_L)
         1    1.0362    0.0112    0.0231    0.3242 ^ clockgate$_184/GCLK (ICGx2_ASAP7_75t_L)
         2   12.7436    0.0288    0.0331    0.3573 ^ clkbuf_0__026121_/Y (BUFx8_ASAP7_75t_L)
         9   21.7219    0.0310    0.0340    0.3913 ^ clkbuf_2_1__f__026121_/Y (BUFx12f_ASAP7_75t_L)
        13    7.3186    0.0206    0.0321    0.4234 ^ clkbuf_leaf_4__026121_/Y (BUFx6f_ASAP7_75t_L)
                        0.0207    0.0010    0.4243 ^ gen_bank[2].u_bank.result_link_pos[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2   11.0677    0.1454    0.1212    0.5455 ^ gen_bank[2].u_bank.result_link_pos[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         8   11.8501    0.0886    0.0649    0.6104 v _087698_/Y (INVx2_ASAP7_75t_L)
         2    3.9233    0.0689    0.0590    0.6694 ^ _088285_/Y (NAND2x1_ASAP7_75t_L)
         1    1.7992    0.0633    0.0406    0.7100 v _088287_/CON (FAx1_ASAP7_75t_L)
         1    1.8298    0.0829    0.0472    0.7572 ^ _088293_/CON (FAx1_ASAP7_75t_L)
         1    1.8003    0.0590    0.0374    0.7946 v _088296_/CON (FAx1_ASAP7_75t_L)
         1    1.8870    0.0831    0.0471    0.8417 ^ _088302_/CON (FAx1_ASAP7_75t_L)
         1    1.4926    0.0506    0.0349    0.8766 v _088305_/CON (FAx1_ASAP7_75t_L)
         1    0.6422    0.0612    0.0337    0.9102 ^ _088311_/CON (FAx1_ASAP7_75t_L)
         1    2.1679    0.0324    0.0193    0.9295 v _088312_/Y (INVx1_ASAP7_75t_SL)
         1    1.4739    0.0699    0.0380    0.9674 ^ _088317_/CON (FAx1_ASAP7_75t_L)
         1    1.5258    0.0614    0.0382    1.0056 v _088320_/CON (FAx1_ASAP7_75t_L)
         1    0.8275    0.0631    0.0597    1.0654 v _088324_/SN (FAx1_ASAP7_75t_L)
         3    1.8680    0.0431    0.1033    1.1687 v hold18897/Y (HB4xp67_ASAP7_75t_L)
         1    0.6428    0.0184    0.0497    1.2183 v hold20763/Y (HB2xp67_ASAP7_75t_L)
         1    2.0837    0.0319    0.0537    1.2720 v _115465_/Y (AO332x1_ASAP7_75t_L)
                        0.0319    0.0005    1.2726 v u_lookahead.link_distance[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.2726   data arrival time

                                  0.9520    0.9520   clock core_clk (rise edge)
                                  0.0000    0.9520   clock source latency
         1    0.5150    0.0130    0.0010    0.9530 ^ core_clk (in)
         1   16.0835    0.0497    0.0330    0.9860 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   24.8886    0.0285    0.0504    1.0365 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         1    3.4968    0.0199    0.0410    1.0774 ^ clkbuf_leaf_1_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.3130    0.0126    0.0194    1.0969 ^ u_lookahead_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.9006    0.0291    0.0229    1.1197 ^ clkbuf_0__025880_/Y (BUFx6f_ASAP7_75t_L)
         2    2.4275    0.0111    0.0271    1.1468 ^ clkbuf_leaf_0__025880_/Y (BUFx6f_ASAP7_75t_L)
         1    5.8685    0.0154    0.0237    1.1705 ^ clkbuf_2_0__f__025880_/Y (BUFx12_ASAP7_75t_L)
         5   35.3808    0.0393    0.0280    1.1986 ^ clkbuf_leaf_1__025880_/Y (BUFx16f_ASAP7_75t_L)
         1    0.5097    0.0110    0.0418    1.2403 ^ clkbuf_3_1_0__025880_/Y (BUFx10_ASAP7_75t_L)
         1    0.5342    0.0081    0.0160    1.2563 ^ clkbuf_4_10__f__025880_/Y (BUFx3_ASAP7_75t_L)
         3    6.4950    0.0307    0.0258    1.2821 ^ clkbuf_leaf_15__025880_/Y (BUFx3_ASAP7_75t_L)
         1    1.9047    0.0164    0.0218    1.3039 ^ clockgate$_346/GCLK (ICGx2_ASAP7_75t_L)
        25   14.0851    0.0213    0.0225    1.3264 ^ clkbuf_0__026283_/Y (BUFx12f_ASAP7_75t_L)
                        0.0219    0.0018    1.3281 ^ u_lookahead.link_distance[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2981   clock uncertainty
                                  0.0114    1.3095   clock reconvergence pessimism
                                 -0.0186    1.2909   library setup time
                                            1.2909   data required time
    -------------------------------------------------------------------------------------
                                            1.2909   data required time
                                           -1.2726   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0183   slack (MET)

Worst hold path, functional mode at FF: slack +3.9 ps
-----------------------------------------------------

Least slack of the 10 paths in ``timing/func/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_mbist.bist_active$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_window.u_link_odd.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.6369    0.0065    0.0006    0.0006 ^ core_clk (in)
         1   16.5446    0.0246    0.0157    0.0163 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   26.1421    0.0173    0.0337    0.0500 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         2    9.2442    0.0095    0.0187    0.0687 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2    9.6107    0.0128    0.0176    0.0863 ^ clkbuf_3_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         1    3.6064    0.0073    0.0165    0.1028 ^ clkbuf_4_1__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         3    9.6147    0.0093    0.0115    0.1144 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         3   14.6208    0.0261    0.0250    0.1394 ^ clkbuf_6_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.9041    0.0077    0.0150    0.1543 ^ clkbuf_7_2_0_core_clk/Y (BUFx4f_ASAP7_75t_L)
         6   24.1210    0.0175    0.0131    0.1674 ^ clkbuf_8_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.6162    0.0088    0.0181    0.1855 ^ clkbuf_9_4__f_core_clk/Y (BUFx4f_ASAP7_75t_L)
         4    6.1698    0.0089    0.0123    0.1978 ^ clkbuf_leaf_19_core_clk/Y (BUFx6f_ASAP7_75t_L)
         5    2.8696    0.0106    0.0136    0.2114 ^ clkbuf_leaf_44_core_clk/Y (BUFx2_ASAP7_75t_L)
                        0.0106    0.0001    0.2115 ^ u_mbist.bist_active$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7954    0.0173    0.0321    0.2436 ^ u_mbist.bist_active$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        11   15.0644    0.0319    0.0212    0.2648 ^ rebuffer1912/Y (BUFx3_ASAP7_75t_L)
         1    5.4362    0.0211    0.0133    0.2781 v rebuffer1921/Y (INVx2_ASAP7_75t_L)
         4   16.7470    0.0442    0.0308    0.3089 v hold16457/Y (BUFx2_ASAP7_75t_L)
                        0.0337    0.0031    0.3120 v u_window.u_link_odd.u_macro/wmask_in[63] (fakeregfile_128x64)
                                            0.3120   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.7920    0.0068    0.0008    0.0008 ^ core_clk (in)
         1   17.1064    0.0253    0.0175    0.0183 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   28.0598    0.0182    0.0383    0.0566 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         1   12.2598    0.0233    0.0272    0.0839 ^ clkbuf_2_1__f_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.4763    0.0062    0.0216    0.1054 ^ clkbuf_leaf_4_core_clk/Y (BUFx6f_ASAP7_75t_L)
         1    1.5250    0.0066    0.0102    0.1156 ^ u_window_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   11.8460    0.0119    0.0143    0.1300 ^ clkbuf_0__025879_/Y (BUFx10_ASAP7_75t_L)
         3   32.7459    0.0193    0.0242    0.1542 ^ clkbuf_2_0__f__025879_/Y (BUFx16f_ASAP7_75t_L)
         9   34.3409    0.0206    0.0366    0.1908 ^ clkbuf_leaf_0__025879_/Y (BUFx24_ASAP7_75t_L)
         5   15.0111    0.0189    0.0296    0.2203 ^ clkbuf_leaf_2__025879_/Y (BUFx6f_ASAP7_75t_L)
         1    2.7352    0.0103    0.0168    0.2371 ^ u_window.u_link_odd.u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   25.3054    0.0163    0.0170    0.2541 ^ clkbuf_0__025900_/Y (BUFx16f_ASAP7_75t_L)
                        0.0132    0.0026    0.2567 ^ u_window.u_link_odd.u_macro/wclk (fakeregfile_128x64)
                                  0.0080    0.2647   clock uncertainty
                                 -0.0066    0.2580   clock reconvergence pessimism
                                  0.0500    0.3080   library hold time
                                            0.3080   data required time
    -------------------------------------------------------------------------------------
                                            0.3080   data required time
                                           -0.3120   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0039   slack (MET)

Worst hold path, shift mode at FF: slack +3.9 ps
------------------------------------------------

Least slack of the 10 paths in ``timing/shift/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_mbist.bist_active$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_window.u_link_odd.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.6369    0.0065    0.0006    0.0006 ^ core_clk (in)
         1   16.5446    0.0246    0.0157    0.0163 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   26.1421    0.0173    0.0337    0.0500 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         2    9.2442    0.0095    0.0187    0.0687 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2    9.6107    0.0128    0.0176    0.0863 ^ clkbuf_3_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         1    3.6064    0.0073    0.0165    0.1028 ^ clkbuf_4_1__f_core_clk/Y (BUFx12_ASAP7_75t_L)
         3    9.6147    0.0093    0.0115    0.1144 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         3   14.6208    0.0261    0.0250    0.1394 ^ clkbuf_6_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.9041    0.0077    0.0150    0.1543 ^ clkbuf_7_2_0_core_clk/Y (BUFx4f_ASAP7_75t_L)
         6   24.1210    0.0175    0.0131    0.1674 ^ clkbuf_8_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.6162    0.0088    0.0181    0.1855 ^ clkbuf_9_4__f_core_clk/Y (BUFx4f_ASAP7_75t_L)
         4    6.1698    0.0089    0.0123    0.1978 ^ clkbuf_leaf_19_core_clk/Y (BUFx6f_ASAP7_75t_L)
         5    2.8696    0.0106    0.0136    0.2114 ^ clkbuf_leaf_44_core_clk/Y (BUFx2_ASAP7_75t_L)
                        0.0106    0.0001    0.2115 ^ u_mbist.bist_active$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7954    0.0173    0.0321    0.2436 ^ u_mbist.bist_active$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        11   15.0644    0.0319    0.0212    0.2648 ^ rebuffer1912/Y (BUFx3_ASAP7_75t_L)
         1    5.4362    0.0211    0.0133    0.2781 v rebuffer1921/Y (INVx2_ASAP7_75t_L)
         4   16.7470    0.0442    0.0308    0.3089 v hold16457/Y (BUFx2_ASAP7_75t_L)
                        0.0337    0.0031    0.3120 v u_window.u_link_odd.u_macro/wmask_in[63] (fakeregfile_128x64)
                                            0.3120   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.7920    0.0068    0.0008    0.0008 ^ core_clk (in)
         1   17.1064    0.0253    0.0175    0.0183 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   28.0598    0.0182    0.0383    0.0566 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         1   12.2598    0.0233    0.0272    0.0839 ^ clkbuf_2_1__f_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    2.4763    0.0062    0.0216    0.1054 ^ clkbuf_leaf_4_core_clk/Y (BUFx6f_ASAP7_75t_L)
         1    1.5250    0.0066    0.0102    0.1156 ^ u_window_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   11.8460    0.0119    0.0143    0.1300 ^ clkbuf_0__025879_/Y (BUFx10_ASAP7_75t_L)
         3   32.7459    0.0193    0.0242    0.1542 ^ clkbuf_2_0__f__025879_/Y (BUFx16f_ASAP7_75t_L)
         9   34.3409    0.0206    0.0366    0.1908 ^ clkbuf_leaf_0__025879_/Y (BUFx24_ASAP7_75t_L)
         5   15.0111    0.0189    0.0296    0.2203 ^ clkbuf_leaf_2__025879_/Y (BUFx6f_ASAP7_75t_L)
         1    2.7352    0.0103    0.0168    0.2371 ^ u_window.u_link_odd.u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   25.3054    0.0163    0.0170    0.2541 ^ clkbuf_0__025900_/Y (BUFx16f_ASAP7_75t_L)
                        0.0132    0.0026    0.2567 ^ u_window.u_link_odd.u_macro/wclk (fakeregfile_128x64)
                                  0.0080    0.2647   clock uncertainty
                                 -0.0066    0.2580   clock reconvergence pessimism
                                  0.0500    0.3080   library hold time
                                            0.3080   data required time
    -------------------------------------------------------------------------------------
                                            0.3080   data required time
                                           -0.3120   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0039   slack (MET)

Worst scan-stitch hold path, shift mode at FF: slack +8.6 ps
------------------------------------------------------------

Least slack of the 3 paths in ``stitch_shift.rpt``, whose times are in ps.

::

    Startpoint: u_lanes.tri_data[786]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lanes.tri_data[779]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    0.6    6.5    0.5    0.5 ^ core_clk (in)
         1   16.5   24.7   15.8   16.3 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   26.1   17.2   33.7   50.0 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         1   10.3   21.5   29.1   79.0 ^ clkbuf_leaf_2_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    0.9    5.4   15.6   94.7 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.3   14.0   14.6  109.3 ^ clkbuf_0__025869_/Y (BUFx8_ASAP7_75t_L)
         2   11.1   10.4   17.8  127.1 ^ clkbuf_2_0__f__025869_/Y (BUFx12f_ASAP7_75t_L)
         6   17.1   12.4   15.7  142.8 ^ clkbuf_leaf_0__025869_/Y (BUFx16f_ASAP7_75t_L)
         1    1.8    4.9   10.7  153.5 ^ clkbuf_leaf_4__025869_/Y (BUFx6f_ASAP7_75t_L)
         1    1.2    5.7    8.5  162.0 ^ clockgate$_143/GCLK (ICGx2_ASAP7_75t_L)
         3   19.6   18.0   14.7  176.7 ^ clkbuf_0__026080_/Y (BUFx10_ASAP7_75t_L)
         6   13.7   14.0   24.1  200.8 ^ clkbuf_2_2__f__026080_/Y (BUFx10_ASAP7_75t_L)
        18   12.1   12.7   18.3  219.2 ^ clkbuf_leaf_14__026080_/Y (BUFx10_ASAP7_75t_L)
                    15.1    2.8  221.9 ^ u_lanes.tri_data[786]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.3   13.2   24.9  246.9 v u_lanes.tri_data[786]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                    13.2    0.1  246.9 v u_lanes.tri_data[779]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                 246.9   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    0.8    6.8    0.7    0.7 ^ core_clk (in)
         1   17.1   25.3   17.5   18.3 ^ clkbuf_0_core_clk/Y (BUFx5_ASAP7_75t_L)
         7   28.1   18.1   38.3   56.6 ^ clkbuf_leaf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         1   11.0   22.4   33.1   89.7 ^ clkbuf_leaf_2_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    1.1    5.9   18.2  108.0 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.7   14.2   16.4  124.3 ^ clkbuf_0__025869_/Y (BUFx8_ASAP7_75t_L)
         2   12.2   11.0   20.3  144.6 ^ clkbuf_2_0__f__025869_/Y (BUFx12f_ASAP7_75t_L)
         6   19.2   13.4   18.2  162.8 ^ clkbuf_leaf_0__025869_/Y (BUFx16f_ASAP7_75t_L)
         1    2.5    5.6   12.4  175.2 ^ clkbuf_leaf_4__025869_/Y (BUFx6f_ASAP7_75t_L)
         1    1.5    6.5   10.0  185.2 ^ clockgate$_143/GCLK (ICGx2_ASAP7_75t_L)
         3   20.4   18.5   16.6  201.9 ^ clkbuf_0__026080_/Y (BUFx10_ASAP7_75t_L)
         6   15.2   15.1   27.4  229.3 ^ clkbuf_2_2__f__026080_/Y (BUFx10_ASAP7_75t_L)
        18   13.8   13.9   21.2  250.5 ^ clkbuf_leaf_14__026080_/Y (BUFx10_ASAP7_75t_L)
                    17.1    3.6  254.1 ^ u_lanes.tri_data[779]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                            8.0  262.1   clock uncertainty
                          -31.3  230.8   clock reconvergence pessimism
                            7.5  238.3   library hold time
                                 238.3   data required time
    -------------------------------------------------------------------------
                                 238.3   data required time
                                -246.9   data arrival time
    -------------------------------------------------------------------------
                                   8.6   slack (MET)
