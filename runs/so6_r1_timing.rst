Timing excerpt of run so6_r1
============================

Written by scripts/timing_excerpt.py. Each section is the path of least
slack among those that the named report lists, with its clock paths as
the report gives them.

Worst setup path, functional mode at SS: slack +6.1 ps
------------------------------------------------------

Least slack of the 13 paths in ``timing/func/SS/setup.rpt``, whose times are in ns.

::

    Startpoint: axi_rdata[239] (input port clocked by core_clk)
    Endpoint: u_read_master.slot_data[0][239]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.2631    0.0153    0.0028    0.0028 ^ core_clk (in)
         1   16.6218    0.0303    0.0284    0.0312 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.6414    0.0326    0.0460    0.0772 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   24.5429    0.0299    0.0375    0.1147 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   18.7801    0.0252    0.0419    0.1567 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.1736    0.0120    0.0258    0.1825 ^ u_list_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    8.3721    0.0195    0.0255    0.2081 ^ clkbuf_0__032782_/Y (BUFx10_ASAP7_75t_L)
         3   30.7545    0.0303    0.0371    0.2452 ^ clkbuf_2_0__f__032782_/Y (BUFx24_ASAP7_75t_L)
         5   28.9509    0.0328    0.0536    0.2988 ^ clkbuf_leaf_0__032782_/Y (BUFx16f_ASAP7_75t_L)
         8   19.7793    0.0289    0.0334    0.3322 ^ clkbuf_leaf_2__032782_/Y (BUFx12f_ASAP7_75t_L)
         1    2.4835    0.0197    0.0288    0.3610 ^ clockgate$_38/GCLK (ICGx2_ASAP7_75t_L)
         2   19.5497    0.0289    0.0267    0.3877 ^ clkbuf_0__032899_/Y (BUFx12f_ASAP7_75t_L)
         4   16.0121    0.0246    0.0352    0.4229 ^ clkbuf_2_0__f__032899_/Y (BUFx12f_ASAP7_75t_L)
        15   10.9646    0.0281    0.0349    0.4578 ^ clkbuf_leaf_0__032899_/Y (BUFx6f_ASAP7_75t_L)
                        0.0283    0.0014    0.4592 ^ u_list_reader.ring_data[6][62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5200    0.9792 v input external delay
         1    1.8438    0.0177    0.0040    0.9832 v axi_rdata[239] (in)
         1    0.7585    0.0239    0.0598    1.0430 v hold30961/Y (HB3xp67_ASAP7_75t_L)
         1    0.3987    0.0238    0.0762    1.1192 v hold30962/Y (HB4xp67_ASAP7_75t_L)
         2    1.9484    0.0270    0.0305    1.1497 v input698/Y (HB1xp67_ASAP7_75t_SL)
         1    0.5744    0.0216    0.0609    1.2106 v hold35521/Y (HB3xp67_ASAP7_75t_L)
         1    0.5863    0.0173    0.0421    1.2527 v hold36530/Y (HB2xp67_ASAP7_75t_L)
         1    0.6362    0.0179    0.0412    1.2939 v hold38091/Y (HB2xp67_ASAP7_75t_L)
                        0.0179    0.0000    1.2939 v u_read_master.slot_data[0][239]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.2939   data arrival time

                                  0.9520    0.9520   clock core_clk (rise edge)
                                  0.0000    0.9520   clock source latency
         1    0.9710    0.0144    0.0020    0.9540 ^ core_clk (in)
         1   16.0896    0.0295    0.0254    0.9794 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   20.4192    0.0310    0.0404    1.0198 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   23.3207    0.0287    0.0329    1.0527 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   28.9741    0.0342    0.0401    1.0928 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   10.2436    0.0222    0.0382    1.1310 ^ clkbuf_leaf_4_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    0.6090    0.0074    0.0192    1.1502 ^ clkbuf_5_3_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
         1    0.5876    0.0082    0.0151    1.1652 ^ clkbuf_6_3_0_core_clk/Y (BUFx3_ASAP7_75t_L)
         1    0.9792    0.0095    0.0161    1.1813 ^ clkbuf_7_3_0_core_clk/Y (BUFx3_ASAP7_75t_L)
         1    6.0094    0.0177    0.0192    1.2005 ^ clkbuf_8_3__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
         3   35.9221    0.0398    0.0290    1.2295 ^ clkbuf_leaf_15_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.7525    0.0162    0.0362    1.2657 ^ clockgate$_17/GCLK (ICGx2_ASAP7_75t_L)
         2   13.6222    0.0213    0.0216    1.2873 ^ clkbuf_0__032878_/Y (BUFx12f_ASAP7_75t_L)
         7   18.0764    0.0268    0.0294    1.3167 ^ clkbuf_2_1__f__032878_/Y (BUFx12f_ASAP7_75t_L)
        16    8.5236    0.0228    0.0308    1.3475 ^ clkbuf_leaf_4__032878_/Y (BUFx6f_ASAP7_75t_L)
                        0.0228    0.0006    1.3480 ^ u_read_master.slot_data[0][239]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.3180   clock uncertainty
                                  0.0000    1.3180   clock reconvergence pessimism
                                 -0.0180    1.3000   library setup time
                                            1.3000   data required time
    -------------------------------------------------------------------------------------
                                            1.3000   data required time
                                           -1.2939   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0061   slack (MET)

Worst hold path, functional mode at FF: slack +3.6 ps
-----------------------------------------------------

Least slack of the 10 paths in ``timing/func/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_read_master.slot_data[1][141]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_list_reader.ring_data[11][141]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.2137    0.0073    0.0011    0.0011 ^ core_clk (in)
         1   16.6053    0.0131    0.0132    0.0143 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.3119    0.0168    0.0271    0.0414 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   24.2134    0.0153    0.0197    0.0611 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   30.5771    0.0188    0.0259    0.0871 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   17.2739    0.0139    0.0205    0.1076 ^ clkbuf_4_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.6707    0.0064    0.0199    0.1274 ^ clkbuf_5_2_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
         3   17.7798    0.0140    0.0116    0.1391 ^ clkbuf_6_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    6.6852    0.0131    0.0236    0.1627 ^ clkbuf_leaf_11_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.4335    0.0095    0.0140    0.1767 ^ clockgate$_15/GCLK (ICGx2_ASAP7_75t_L)
         4   24.5336    0.0205    0.0163    0.1930 ^ clkbuf_0__032876_/Y (BUFx10_ASAP7_75t_L)
         6   10.3782    0.0103    0.0181    0.2112 ^ clkbuf_2_1_0__032876_/Y (BUFx12f_ASAP7_75t_L)
         1    1.7451    0.0064    0.0128    0.2240 ^ clkbuf_3_6__f__032876_/Y (BUFx3_ASAP7_75t_L)
        14    9.9097    0.0159    0.0167    0.2407 ^ clkbuf_leaf_8__032876_/Y (BUFx5_ASAP7_75t_L)
                        0.0160    0.0006    0.2413 ^ u_read_master.slot_data[1][141]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.4038    0.0206    0.0348    0.2761 ^ u_read_master.slot_data[1][141]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         9   12.2498    0.0419    0.0172    0.2933 v _145488_/Y (OAI22x1_ASAP7_75t_SL)
                        0.0455    0.0062    0.2994 v u_list_reader.ring_data[11][141]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.2994   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.4912    0.0077    0.0015    0.0015 ^ core_clk (in)
         1   17.0772    0.0133    0.0147    0.0162 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   22.5535    0.0171    0.0308    0.0470 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   25.4550    0.0159    0.0223    0.0693 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   19.7240    0.0147    0.0275    0.0968 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.4018    0.0066    0.0164    0.1132 ^ u_list_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    8.8271    0.0107    0.0141    0.1272 ^ clkbuf_0__032782_/Y (BUFx10_ASAP7_75t_L)
         3   31.8947    0.0154    0.0233    0.1505 ^ clkbuf_2_0__f__032782_/Y (BUFx24_ASAP7_75t_L)
         8   26.8945    0.0183    0.0394    0.1899 ^ clkbuf_leaf_1__032782_/Y (BUFx16f_ASAP7_75t_L)
         7   19.4825    0.0152    0.0204    0.2103 ^ clkbuf_leaf_12__032782_/Y (BUFx12f_ASAP7_75t_L)
         1    2.8074    0.0104    0.0148    0.2251 ^ clockgate$_49/GCLK (ICGx2_ASAP7_75t_L)
         2   22.8848    0.0163    0.0135    0.2385 ^ clkbuf_0__032910_/Y (BUFx12f_ASAP7_75t_L)
         4   22.7236    0.0171    0.0275    0.2660 ^ clkbuf_2_0__f__032910_/Y (BUFx12f_ASAP7_75t_L)
        18   20.4296    0.0184    0.0230    0.2890 ^ clkbuf_leaf_2__032910_/Y (BUFx10_ASAP7_75t_L)
                        0.0203    0.0033    0.2923 ^ u_list_reader.ring_data[11][141]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3003   clock uncertainty
                                 -0.0082    0.2921   clock reconvergence pessimism
                                  0.0037    0.2958   library hold time
                                            0.2958   data required time
    -------------------------------------------------------------------------------------
                                            0.2958   data required time
                                           -0.2994   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0036   slack (MET)

Worst hold path, shift mode at FF: slack +3.6 ps
------------------------------------------------

Least slack of the 10 paths in ``timing/shift/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_read_master.slot_data[1][141]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_list_reader.ring_data[11][141]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.2137    0.0073    0.0011    0.0011 ^ core_clk (in)
         1   16.6053    0.0131    0.0132    0.0143 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.3119    0.0168    0.0271    0.0414 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   24.2134    0.0153    0.0197    0.0611 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   30.5771    0.0188    0.0259    0.0871 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   17.2739    0.0139    0.0205    0.1076 ^ clkbuf_4_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.6707    0.0064    0.0199    0.1274 ^ clkbuf_5_2_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
         3   17.7798    0.0140    0.0116    0.1391 ^ clkbuf_6_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    6.6852    0.0131    0.0236    0.1627 ^ clkbuf_leaf_11_core_clk/Y (BUFx5_ASAP7_75t_L)
         1    2.4335    0.0095    0.0140    0.1767 ^ clockgate$_15/GCLK (ICGx2_ASAP7_75t_L)
         4   24.5336    0.0205    0.0163    0.1930 ^ clkbuf_0__032876_/Y (BUFx10_ASAP7_75t_L)
         6   10.3782    0.0103    0.0181    0.2112 ^ clkbuf_2_1_0__032876_/Y (BUFx12f_ASAP7_75t_L)
         1    1.7451    0.0064    0.0128    0.2240 ^ clkbuf_3_6__f__032876_/Y (BUFx3_ASAP7_75t_L)
        14    9.9097    0.0159    0.0167    0.2407 ^ clkbuf_leaf_8__032876_/Y (BUFx5_ASAP7_75t_L)
                        0.0160    0.0006    0.2413 ^ u_read_master.slot_data[1][141]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.4038    0.0206    0.0348    0.2761 ^ u_read_master.slot_data[1][141]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         9   12.2498    0.0419    0.0172    0.2933 v _145488_/Y (OAI22x1_ASAP7_75t_SL)
                        0.0455    0.0062    0.2994 v u_list_reader.ring_data[11][141]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.2994   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.4912    0.0077    0.0015    0.0015 ^ core_clk (in)
         1   17.0772    0.0133    0.0147    0.0162 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   22.5535    0.0171    0.0308    0.0470 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   25.4550    0.0159    0.0223    0.0693 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   19.7240    0.0147    0.0275    0.0968 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.4018    0.0066    0.0164    0.1132 ^ u_list_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    8.8271    0.0107    0.0141    0.1272 ^ clkbuf_0__032782_/Y (BUFx10_ASAP7_75t_L)
         3   31.8947    0.0154    0.0233    0.1505 ^ clkbuf_2_0__f__032782_/Y (BUFx24_ASAP7_75t_L)
         8   26.8945    0.0183    0.0394    0.1899 ^ clkbuf_leaf_1__032782_/Y (BUFx16f_ASAP7_75t_L)
         7   19.4825    0.0152    0.0204    0.2103 ^ clkbuf_leaf_12__032782_/Y (BUFx12f_ASAP7_75t_L)
         1    2.8074    0.0104    0.0148    0.2251 ^ clockgate$_49/GCLK (ICGx2_ASAP7_75t_L)
         2   22.8848    0.0163    0.0135    0.2385 ^ clkbuf_0__032910_/Y (BUFx12f_ASAP7_75t_L)
         4   22.7236    0.0171    0.0275    0.2660 ^ clkbuf_2_0__f__032910_/Y (BUFx12f_ASAP7_75t_L)
        18   20.4296    0.0184    0.0230    0.2890 ^ clkbuf_leaf_2__032910_/Y (BUFx10_ASAP7_75t_L)
                        0.0203    0.0033    0.2923 ^ u_list_reader.ring_data[11][141]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3003   clock uncertainty
                                 -0.0082    0.2921   clock reconvergence pessimism
                                  0.0037    0.2958   library hold time
                                            0.2958   data required time
    -------------------------------------------------------------------------------------
                                            0.2958   data required time
                                           -0.2994   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0036   slack (MET)

Worst scan-stitch hold path, shift mode at FF: slack +8.7 ps
------------------------------------------------------------

Least slack of the 3 paths in ``stitch_shift.rpt``, whose times are in ps.

::

    Startpoint: u_lanes.tri_data[593]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lanes.tri_data[618]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    1.2    7.3    1.0    1.0 ^ core_clk (in)
         1   16.6   13.1   13.3   14.3 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.3   16.8   27.1   41.4 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   16.5   13.0   24.7   66.1 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.1    5.9   14.6   80.7 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.0   13.6   14.9   95.6 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   25.8   16.0   19.6  115.1 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   29.1   18.3   30.3  145.5 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         1    3.2   12.7   22.1  167.6 ^ clkbuf_4_3__f__032784_/Y (BUFx2_ASAP7_75t_L)
         1    1.9    6.6   13.0  180.5 ^ clkbuf_leaf_6__032784_/Y (BUFx3_ASAP7_75t_L)
         1    2.4    9.1   10.4  190.9 ^ clockgate$_149/GCLK (ICGx2_ASAP7_75t_L)
         3   27.1   18.4   12.5  203.4 ^ clkbuf_0__033010_/Y (BUFx12f_ASAP7_75t_L)
         3    8.0    9.2   26.0  229.4 ^ clkbuf_2_0__f__033010_/Y (BUFx12f_ASAP7_75t_L)
        19   13.9   15.7   19.0  248.4 ^ clkbuf_leaf_2__033010_/Y (BUFx8_ASAP7_75t_L)
                    16.0    1.2  249.6 ^ u_lanes.tri_data[593]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.3   13.2   25.1  274.7 v u_lanes.tri_data[593]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                    13.2    0.1  274.7 v u_lanes.tri_data[618]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                 274.7   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    1.5    7.7    1.4    1.4 ^ core_clk (in)
         1   17.1   13.3   14.8   16.2 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   22.6   17.1   30.8   47.0 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   17.7   13.7   28.2   75.2 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.3    6.4   17.1   92.3 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.6   14.1   16.7  109.0 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   26.5   16.3   22.3  131.3 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   30.5   19.0   34.5  165.8 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         1    3.4   13.2   25.0  190.7 ^ clkbuf_4_3__f__032784_/Y (BUFx2_ASAP7_75t_L)
         1    2.6    7.9   15.2  206.0 ^ clkbuf_leaf_6__032784_/Y (BUFx3_ASAP7_75t_L)
         1    2.9   10.4   12.4  218.4 ^ clockgate$_149/GCLK (ICGx2_ASAP7_75t_L)
         3   28.1   18.9   14.1  232.5 ^ clkbuf_0__033010_/Y (BUFx12f_ASAP7_75t_L)
         3    8.6    9.6   29.8  262.3 ^ clkbuf_2_0__f__033010_/Y (BUFx12f_ASAP7_75t_L)
        19   15.7   17.2   21.8  284.1 ^ clkbuf_leaf_2__033010_/Y (BUFx8_ASAP7_75t_L)
                    17.9    2.0  286.1 ^ u_lanes.tri_data[618]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                            8.0  294.1   clock uncertainty
                          -35.7  258.5   clock reconvergence pessimism
                            7.6  266.0   library hold time
                                 266.0   data required time
    -------------------------------------------------------------------------
                                 266.0   data required time
                                -274.7   data arrival time
    -------------------------------------------------------------------------
                                   8.7   slack (MET)
