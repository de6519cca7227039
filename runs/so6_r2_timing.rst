Timing excerpt of run so6_r2
============================

Written by scripts/timing_excerpt.py. Each section is the path of least
slack among those that the named report lists, with its clock paths as
the report gives them.

Worst setup path, functional mode at SS: slack +9.8 ps
------------------------------------------------------

Least slack of the 13 paths in ``timing/func/SS/setup.rpt``, whose times are in ns.

::

    Startpoint: axi_rdata[207] (input port clocked by core_clk)
    Endpoint: u_read_master.slot_data[0][207]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.2533    0.0153    0.0028    0.0028 ^ core_clk (in)
         1   15.6043    0.0292    0.0282    0.0310 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.7386    0.0325    0.0445    0.0755 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   23.5337    0.0288    0.0377    0.1132 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   30.6388    0.0358    0.0435    0.1567 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   10.6972    0.0228    0.0436    0.2002 ^ clkbuf_leaf_4_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    2.6966    0.0207    0.0281    0.2283 ^ gen_bank[1].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         8   43.3818    0.0409    0.0356    0.2639 ^ clkbuf_0__032793_/Y (BUFx24_ASAP7_75t_L)
         1    2.6260    0.0158    0.0477    0.3116 ^ clkbuf_2_1__f__032793_/Y (BUFx5_ASAP7_75t_L)
         3   11.9542    0.0299    0.0291    0.3407 ^ clkbuf_leaf_3__032793_/Y (BUFx6f_ASAP7_75t_L)
         3    2.0639    0.0153    0.0355    0.3762 ^ clkbuf_4_3__f__032793_/Y (BUFx4_ASAP7_75t_L)
         1    2.6782    0.0209    0.0269    0.4030 ^ clkbuf_leaf_17__032793_/Y (BUFx2_ASAP7_75t_L)
         1    1.2230    0.0121    0.0208    0.4238 ^ clockgate$_237/GCLK (ICGx2_ASAP7_75t_L)
        22   12.9816    0.0316    0.0286    0.4524 ^ clkbuf_0__033098_/Y (BUFx6f_ASAP7_75t_L)
                        0.0316    0.0008    0.4532 ^ gen_bank[1].u_bank.fetch_queue_tag[44]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5200    0.9732 v input external delay
         1    4.3023    0.0250    0.0096    0.9828 v axi_rdata[207] (in)
         1    0.7723    0.0241    0.0621    1.0449 v hold32072/Y (HB3xp67_ASAP7_75t_L)
         1    0.7644    0.0240    0.0618    1.1067 v hold32073/Y (HB3xp67_ASAP7_75t_L)
         2    1.8967    0.0115    0.0219    1.1286 v input663/Y (BUFx3_ASAP7_75t_SL)
         1    0.5292    0.0210    0.0560    1.1846 v hold36481/Y (HB3xp67_ASAP7_75t_L)
         1    0.6476    0.0180    0.0425    1.2271 v hold37346/Y (HB2xp67_ASAP7_75t_L)
         1    0.6915    0.0231    0.0592    1.2863 v hold38735/Y (HB3xp67_ASAP7_75t_L)
                        0.0231    0.0001    1.2863 v u_read_master.slot_data[0][207]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.2863   data arrival time

                                  0.9520    0.9520   clock core_clk (rise edge)
                                  0.0000    0.9520   clock source latency
         1    0.9611    0.0144    0.0019    0.9539 ^ core_clk (in)
         1   15.0721    0.0284    0.0252    0.9791 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   20.5164    0.0309    0.0391    1.0182 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   22.3115    0.0284    0.0330    1.0512 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   28.6092    0.0338    0.0381    1.0893 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2    9.7456    0.0214    0.0380    1.1273 ^ clkbuf_leaf_4_core_clk/Y (BUFx10_ASAP7_75t_L)
         1    0.6056    0.0073    0.0187    1.1460 ^ clkbuf_5_3_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
         1    0.5727    0.0082    0.0150    1.1611 ^ clkbuf_6_3_0_core_clk/Y (BUFx3_ASAP7_75t_L)
         1    0.9716    0.0095    0.0160    1.1771 ^ clkbuf_7_3_0_core_clk/Y (BUFx3_ASAP7_75t_L)
         1    6.0567    0.0179    0.0192    1.1963 ^ clkbuf_8_3__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
         3   35.9203    0.0397    0.0289    1.2252 ^ clkbuf_leaf_15_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.7497    0.0162    0.0369    1.2621 ^ clockgate$_17/GCLK (ICGx2_ASAP7_75t_L)
         2   13.7373    0.0214    0.0217    1.2838 ^ clkbuf_0__032878_/Y (BUFx12f_ASAP7_75t_L)
         7   18.0474    0.0268    0.0291    1.3129 ^ clkbuf_2_1__f__032878_/Y (BUFx12f_ASAP7_75t_L)
        16    8.6319    0.0229    0.0310    1.3439 ^ clkbuf_leaf_4__032878_/Y (BUFx6f_ASAP7_75t_L)
                        0.0230    0.0007    1.3446 ^ u_read_master.slot_data[0][207]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.3146   clock uncertainty
                                  0.0000    1.3146   clock reconvergence pessimism
                                 -0.0184    1.2962   library setup time
                                            1.2962   data required time
    -------------------------------------------------------------------------------------
                                            1.2962   data required time
                                           -1.2863   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0098   slack (MET)

Worst hold path, functional mode at FF: slack +8.6 ps
-----------------------------------------------------

Least slack of the 10 paths in ``timing/func/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_lanes.tri_data[369]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lanes.tri_data[342]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.2038    0.0073    0.0011    0.0011 ^ core_clk (in)
         1   15.5878    0.0133    0.0131    0.0142 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.4090    0.0166    0.0260    0.0402 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   16.5003    0.0131    0.0251    0.0653 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.0872    0.0057    0.0137    0.0790 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    9.9830    0.0137    0.0147    0.0937 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   26.8316    0.0165    0.0200    0.1137 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   29.2745    0.0185    0.0308    0.1445 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         3    2.5043    0.0071    0.0209    0.1655 ^ clkbuf_4_2__f__032784_/Y (BUFx4f_ASAP7_75t_L)
         1    1.9698    0.0067    0.0105    0.1760 ^ clkbuf_leaf_4__032784_/Y (BUFx3_ASAP7_75t_L)
         1    1.2927    0.0060    0.0090    0.1850 ^ clockgate$_147/GCLK (ICGx2_ASAP7_75t_L)
         3   17.6632    0.0257    0.0189    0.2039 ^ clkbuf_0__033008_/Y (BUFx5_ASAP7_75t_L)
         3   10.1237    0.0103    0.0171    0.2210 ^ clkbuf_2_0__f__033008_/Y (BUFx12f_ASAP7_75t_L)
        21   15.7131    0.0147    0.0177    0.2387 ^ clkbuf_leaf_2__033008_/Y (BUFx10_ASAP7_75t_L)
                        0.0149    0.0008    0.2395 ^ u_lanes.tri_data[369]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.3450    0.0135    0.0251    0.2646 v u_lanes.tri_data[369]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0135    0.0001    0.2647 v u_lanes.tri_data[342]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                            0.2647   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.4814    0.0077    0.0015    0.0015 ^ core_clk (in)
         1   16.0597    0.0135    0.0146    0.0161 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   22.6507    0.0169    0.0296    0.0457 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   17.7641    0.0138    0.0287    0.0744 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.2818    0.0063    0.0160    0.0904 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.6039    0.0142    0.0165    0.1069 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   27.5367    0.0168    0.0228    0.1296 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   30.7297    0.0192    0.0351    0.1647 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         3    2.9667    0.0078    0.0240    0.1886 ^ clkbuf_4_2__f__032784_/Y (BUFx4f_ASAP7_75t_L)
         1    2.6718    0.0079    0.0125    0.2012 ^ clkbuf_leaf_4__032784_/Y (BUFx3_ASAP7_75t_L)
         1    1.4477    0.0065    0.0105    0.2117 ^ clockgate$_147/GCLK (ICGx2_ASAP7_75t_L)
         3   18.6283    0.0270    0.0214    0.2331 ^ clkbuf_0__033008_/Y (BUFx5_ASAP7_75t_L)
         3   10.8734    0.0107    0.0195    0.2526 ^ clkbuf_2_0__f__033008_/Y (BUFx12f_ASAP7_75t_L)
        21   17.6672    0.0161    0.0203    0.2728 ^ clkbuf_leaf_2__033008_/Y (BUFx10_ASAP7_75t_L)
                        0.0168    0.0020    0.2748 ^ u_lanes.tri_data[342]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                  0.0080    0.2828   clock uncertainty
                                 -0.0342    0.2486   clock reconvergence pessimism
                                  0.0074    0.2560   library hold time
                                            0.2560   data required time
    -------------------------------------------------------------------------------------
                                            0.2560   data required time
                                           -0.2647   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0086   slack (MET)

Worst hold path, shift mode at FF: slack +8.6 ps
------------------------------------------------

Least slack of the 10 paths in ``timing/shift/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: u_lanes.tri_data[369]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lanes.tri_data[342]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.2038    0.0073    0.0011    0.0011 ^ core_clk (in)
         1   15.5878    0.0133    0.0131    0.0142 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.4090    0.0166    0.0260    0.0402 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   16.5003    0.0131    0.0251    0.0653 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.0872    0.0057    0.0137    0.0790 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    9.9830    0.0137    0.0147    0.0937 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   26.8316    0.0165    0.0200    0.1137 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   29.2745    0.0185    0.0308    0.1445 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         3    2.5043    0.0071    0.0209    0.1655 ^ clkbuf_4_2__f__032784_/Y (BUFx4f_ASAP7_75t_L)
         1    1.9698    0.0067    0.0105    0.1760 ^ clkbuf_leaf_4__032784_/Y (BUFx3_ASAP7_75t_L)
         1    1.2927    0.0060    0.0090    0.1850 ^ clockgate$_147/GCLK (ICGx2_ASAP7_75t_L)
         3   17.6632    0.0257    0.0189    0.2039 ^ clkbuf_0__033008_/Y (BUFx5_ASAP7_75t_L)
         3   10.1237    0.0103    0.0171    0.2210 ^ clkbuf_2_0__f__033008_/Y (BUFx12f_ASAP7_75t_L)
        21   15.7131    0.0147    0.0177    0.2387 ^ clkbuf_leaf_2__033008_/Y (BUFx10_ASAP7_75t_L)
                        0.0149    0.0008    0.2395 ^ u_lanes.tri_data[369]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.3450    0.0135    0.0251    0.2646 v u_lanes.tri_data[369]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0135    0.0001    0.2647 v u_lanes.tri_data[342]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                            0.2647   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.4814    0.0077    0.0015    0.0015 ^ core_clk (in)
         1   16.0597    0.0135    0.0146    0.0161 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   22.6507    0.0169    0.0296    0.0457 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   17.7641    0.0138    0.0287    0.0744 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.2818    0.0063    0.0160    0.0904 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.6039    0.0142    0.0165    0.1069 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   27.5367    0.0168    0.0228    0.1296 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   30.7297    0.0192    0.0351    0.1647 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         3    2.9667    0.0078    0.0240    0.1886 ^ clkbuf_4_2__f__032784_/Y (BUFx4f_ASAP7_75t_L)
         1    2.6718    0.0079    0.0125    0.2012 ^ clkbuf_leaf_4__032784_/Y (BUFx3_ASAP7_75t_L)
         1    1.4477    0.0065    0.0105    0.2117 ^ clockgate$_147/GCLK (ICGx2_ASAP7_75t_L)
         3   18.6283    0.0270    0.0214    0.2331 ^ clkbuf_0__033008_/Y (BUFx5_ASAP7_75t_L)
         3   10.8734    0.0107    0.0195    0.2526 ^ clkbuf_2_0__f__033008_/Y (BUFx12f_ASAP7_75t_L)
        21   17.6672    0.0161    0.0203    0.2728 ^ clkbuf_leaf_2__033008_/Y (BUFx10_ASAP7_75t_L)
                        0.0168    0.0020    0.2748 ^ u_lanes.tri_data[342]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                  0.0080    0.2828   clock uncertainty
                                 -0.0342    0.2486   clock reconvergence pessimism
                                  0.0074    0.2560   library hold time
                                            0.2560   data required time
    -------------------------------------------------------------------------------------
                                            0.2560   data required time
                                           -0.2647   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0086   slack (MET)

Worst scan-stitch hold path, shift mode at FF: slack +8.6 ps
------------------------------------------------------------

Least slack of the 3 paths in ``stitch_shift.rpt``, whose times are in ps.

::

    Startpoint: u_lanes.tri_data[369]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lanes.tri_data[342]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    1.2    7.3    1.0    1.0 ^ core_clk (in)
         1   15.6   13.3   13.2   14.2 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   21.4   16.7   26.0   40.2 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   16.5   13.0   25.1   65.3 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.1    5.7   13.7   79.0 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.0   13.7   14.7   93.7 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   26.8   16.5   20.0  113.7 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   29.3   18.4   30.9  144.6 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         3    2.5    7.2   20.9  165.5 ^ clkbuf_4_2__f__032784_/Y (BUFx4f_ASAP7_75t_L)
         1    2.0    6.7   10.5  176.0 ^ clkbuf_leaf_4__032784_/Y (BUFx3_ASAP7_75t_L)
         1    1.3    6.0    9.0  185.0 ^ clockgate$_147/GCLK (ICGx2_ASAP7_75t_L)
         3   17.7   25.7   18.9  204.0 ^ clkbuf_0__033008_/Y (BUFx5_ASAP7_75t_L)
         3   10.1   10.3   17.0  221.0 ^ clkbuf_2_0__f__033008_/Y (BUFx12f_ASAP7_75t_L)
        21   15.7   14.7   17.6  238.7 ^ clkbuf_leaf_2__033008_/Y (BUFx10_ASAP7_75t_L)
                    14.8    0.8  239.5 ^ u_lanes.tri_data[369]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.3   13.5   25.1  264.6 v u_lanes.tri_data[369]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
                    13.5    0.1  264.7 v u_lanes.tri_data[342]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                                 264.7   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    1.5    7.7    1.4    1.4 ^ core_clk (in)
         1   16.1   13.5   14.7   16.1 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   22.7   16.9   29.6   45.7 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   17.8   13.8   28.7   74.4 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.3    6.3   16.0   90.4 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   10.6   14.2   16.5  106.9 ^ clkbuf_0__032784_/Y (BUFx8_ASAP7_75t_L)
         2   27.5   16.8   22.8  129.7 ^ clkbuf_2_0_0__032784_/Y (BUFx16f_ASAP7_75t_L)
         7   30.7   19.1   35.1  164.7 ^ clkbuf_3_1__f__032784_/Y (BUFx24_ASAP7_75t_L)
         3    3.0    7.8   24.0  188.7 ^ clkbuf_4_2__f__032784_/Y (BUFx4f_ASAP7_75t_L)
         1    2.7    7.9   12.6  201.2 ^ clkbuf_leaf_4__032784_/Y (BUFx3_ASAP7_75t_L)
         1    1.4    6.5   10.5  211.7 ^ clockgate$_147/GCLK (ICGx2_ASAP7_75t_L)
         3   18.6   26.9   21.4  233.1 ^ clkbuf_0__033008_/Y (BUFx5_ASAP7_75t_L)
         3   10.9   10.7   19.4  252.6 ^ clkbuf_2_0__f__033008_/Y (BUFx12f_ASAP7_75t_L)
        21   17.7   16.1   20.2  272.8 ^ clkbuf_leaf_2__033008_/Y (BUFx10_ASAP7_75t_L)
                    16.8    1.9  274.8 ^ u_lanes.tri_data[342]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                            8.0  282.8   clock uncertainty
                          -34.2  248.6   clock reconvergence pessimism
                            7.4  256.0   library hold time
                                 256.0   data required time
    -------------------------------------------------------------------------
                                 256.0   data required time
                                -264.7   data arrival time
    -------------------------------------------------------------------------
                                   8.6   slack (MET)
