Timing excerpt of run so_r10
============================

Written by scripts/timing_excerpt.py. Each section is the path of least
slack among those that the named report lists, with its clock paths as
the report gives them.

Worst setup path, functional mode at SS: slack +19.2 ps
-------------------------------------------------------

Least slack of the 13 paths in ``timing/func/SS/setup.rpt``, whose times are in ns.

::

    Startpoint: u_lookahead.rob_head[2]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lookahead.entry_state[21]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.1960    0.0151    0.0026    0.0026 ^ core_clk (in)
         1   14.4566    0.0277    0.0280    0.0306 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   10.4595    0.0191    0.0386    0.0692 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   37.9101    0.0413    0.0327    0.1019 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.3197    0.0138    0.0394    0.1413 ^ u_lookahead_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    8.1613    0.0191    0.0262    0.1675 ^ clkbuf_0__025880_/Y (BUFx10_ASAP7_75t_L)
         2   10.9712    0.0169    0.0299    0.1973 ^ clkbuf_2_0__f__025880_/Y (BUFx16f_ASAP7_75t_L)
         5   26.2480    0.0359    0.0301    0.2274 ^ clkbuf_leaf_0__025880_/Y (BUFx12f_ASAP7_75t_L)
         1    4.1872    0.0145    0.0436    0.2710 ^ clkbuf_4_1_0__025880_/Y (BUFx10_ASAP7_75t_L)
         1    2.3236    0.0100    0.0206    0.2917 ^ clkbuf_5_0_0__025880_/Y (BUFx6f_ASAP7_75t_L)
         3   18.4701    0.0272    0.0240    0.3156 ^ clkbuf_6_0__f__025880_/Y (BUFx12f_ASAP7_75t_L)
         5   13.5874    0.0466    0.0452    0.3608 ^ clkbuf_leaf_11__025880_/Y (BUFx4f_ASAP7_75t_L)
        10    6.5755    0.0254    0.0362    0.3970 ^ clkbuf_leaf_16__025880_/Y (BUFx4f_ASAP7_75t_L)
                        0.0254    0.0004    0.3974 ^ u_lookahead.rob_head[2]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_SL)
         2    2.4595    0.0297    0.0600    0.4574 ^ u_lookahead.rob_head[2]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
         2    8.0957    0.0194    0.0235    0.4809 ^ rebuffer15385/Y (BUFx6f_ASAP7_75t_SL)
        34   20.0583    0.0222    0.0131    0.4940 v rebuffer16810/Y (INVx11_ASAP7_75t_SL)
         4    2.4077    0.0172    0.0252    0.5191 v remap14896/Y (OA21x2_ASAP7_75t_SL)
         3    1.9422    0.0237    0.0364    0.5555 v _083375_/Y (AO32x1_ASAP7_75t_SL)
         2    1.2442    0.0117    0.0233    0.5787 v _083376_/Y (AND2x2_ASAP7_75t_SL)
         1    1.1823    0.0125    0.0235    0.6023 v _093186_/Y (OA21x2_ASAP7_75t_SL)
         3    3.0826    0.0398    0.0210    0.6233 ^ _093201_/Y (OAI21x1_ASAP7_75t_SL)
         2    0.8965    0.0160    0.0088    0.6320 v _093292_/Y (NAND2x1_ASAP7_75t_SL)
         2    1.4748    0.0201    0.0305    0.6626 v _093387_/Y (AO32x1_ASAP7_75t_SL)
         4    2.8092    0.0383    0.0211    0.6837 ^ _103068_/Y (AOI21x1_ASAP7_75t_SL)
         1    1.3041    0.0132    0.0242    0.7079 ^ remap41044/Y (OR2x2_ASAP7_75t_SL)
         3    2.8386    0.0257    0.0161    0.7240 v remap41045/Y (OAI21x1_ASAP7_75t_SL)
        14    8.1928    0.0371    0.0339    0.7579 v remap15088/Y (AO31x2_ASAP7_75t_SL)
         1    1.0058    0.0177    0.0362    0.7941 v _124821_/Y (AO32x1_ASAP7_75t_SL)
         4    3.3451    0.0252    0.0407    0.8348 v remap15131/Y (AO221x2_ASAP7_75t_SL)
         2    1.6284    0.0232    0.0415    0.8763 v _128688_/Y (OR3x1_ASAP7_75t_L)
         3    1.9385    0.0228    0.0341    0.9105 v _129210_/Y (AO21x1_ASAP7_75t_L)
         1    1.0705    0.0190    0.0400    0.9505 v _129499_/Y (AO221x1_ASAP7_75t_L)
         3    2.7588    0.0202    0.0348    0.9852 v _129500_/Y (OA21x2_ASAP7_75t_L)
         8    6.4785    0.0318    0.0325    1.0178 v _129948_/Y (AND2x2_ASAP7_75t_SL)
         2    1.4619    0.0156    0.0289    1.0467 v _130017_/Y (AND2x2_ASAP7_75t_SL)
         2    1.0452    0.0158    0.0114    1.0581 ^ _130018_/Y (INVx1_ASAP7_75t_SL)
         3    1.7518    0.0293    0.0286    1.0866 ^ _130023_/Y (AND3x1_ASAP7_75t_SL)
         1    0.6523    0.0162    0.0253    1.1119 ^ _130024_/Y (AO32x1_ASAP7_75t_SL)
         2    1.2058    0.0237    0.0274    1.1394 ^ _130026_/Y (AO221x1_ASAP7_75t_SL)
         1    0.6413    0.0108    0.0210    1.1603 ^ _130027_/Y (OR2x2_ASAP7_75t_SL)
         2    1.3104    0.0271    0.0257    1.1861 ^ _130028_/Y (AO332x1_ASAP7_75t_SL)
         1    0.5288    0.0176    0.0285    1.2146 ^ _130029_/Y (AO331x1_ASAP7_75t_SL)
         1    0.5912    0.0192    0.0200    1.2346 ^ _130030_/Y (AO221x1_ASAP7_75t_SL)
         1    0.6085    0.0191    0.0357    1.2703 ^ hold33918/Y (HB2xp67_ASAP7_75t_L)
                        0.0191    0.0000    1.2703 ^ u_lookahead.entry_state[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                            1.2703   data arrival time

                                  0.9520    0.9520   clock core_clk (rise edge)
                                  0.0000    0.9520   clock source latency
         1    0.9039    0.0142    0.0018    0.9538 ^ core_clk (in)
         1   13.9245    0.0269    0.0250    0.9788 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2    9.1752    0.0174    0.0336    1.0124 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   35.6481    0.0392    0.0285    1.0409 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    1.0276    0.0121    0.0334    1.0743 ^ u_lookahead_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    7.5502    0.0181    0.0229    1.0973 ^ clkbuf_0__025880_/Y (BUFx10_ASAP7_75t_L)
         2    9.8279    0.0157    0.0260    1.1233 ^ clkbuf_2_0__f__025880_/Y (BUFx16f_ASAP7_75t_L)
         5   24.5505    0.0339    0.0262    1.1495 ^ clkbuf_leaf_0__025880_/Y (BUFx12f_ASAP7_75t_L)
         1    3.9087    0.0140    0.0382    1.1877 ^ clkbuf_4_1_0__025880_/Y (BUFx10_ASAP7_75t_L)
         1    1.7914    0.0090    0.0179    1.2056 ^ clkbuf_5_0_0__025880_/Y (BUFx6f_ASAP7_75t_L)
         3   17.4106    0.0259    0.0210    1.2266 ^ clkbuf_6_0__f__025880_/Y (BUFx12f_ASAP7_75t_L)
        11   11.4013    0.0286    0.0335    1.2601 ^ clkbuf_leaf_12__025880_/Y (BUFx6f_ASAP7_75t_L)
        12    5.8954    0.0260    0.0376    1.2977 ^ clkbuf_leaf_19__025880_/Y (BUFx4_ASAP7_75t_L)
                        0.0260    0.0003    1.2980 ^ u_lookahead.entry_state[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                 -0.0300    1.2680   clock uncertainty
                                  0.0410    1.3090   clock reconvergence pessimism
                                 -0.0194    1.2896   library setup time
                                            1.2896   data required time
    -------------------------------------------------------------------------------------
                                            1.2896   data required time
                                           -1.2703   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0192   slack (MET)

Worst hold path, functional mode at FF: slack +5.6 ps
-----------------------------------------------------

Least slack of the 10 paths in ``timing/func/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: gen_bank[2].u_bank.update_1_set[3]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: gen_bank[2].u_bank.u_rf_seen.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.1466    0.0072    0.0010    0.0010 ^ core_clk (in)
         1   14.4401    0.0130    0.0130    0.0141 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2    9.9506    0.0100    0.0230    0.0370 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   37.3524    0.0210    0.0155    0.0525 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    7.1471    0.0098    0.0214    0.0740 ^ clkbuf_2_3__f_core_clk/Y (BUFx10_ASAP7_75t_L)
         3   17.2633    0.0140    0.0154    0.0893 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.2925    0.0090    0.0150    0.1043 ^ gen_bank[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         2   13.7316    0.0116    0.0118    0.1161 ^ clkbuf_0__025874_/Y (BUFx12f_ASAP7_75t_L)
         5   24.2158    0.0122    0.0172    0.1333 ^ clkbuf_leaf_0__025874_/Y (BUFx16f_ASAP7_75t_L)
         1    1.3279    0.0063    0.0115    0.1448 ^ clockgate$_184/GCLK (ICGx2_ASAP7_75t_L)
         2   20.4452    0.0221    0.0176    0.1624 ^ clkbuf_0__026100_/Y (BUFx8_ASAP7_75t_L)
         7   16.7823    0.0142    0.0209    0.1834 ^ clkbuf_2_1__f__026100_/Y (BUFx12f_ASAP7_75t_L)
        18   10.2135    0.0130    0.0173    0.2007 ^ clkbuf_leaf_6__026100_/Y (BUFx6f_ASAP7_75t_L)
                        0.0131    0.0006    0.2013 ^ gen_bank[2].u_bank.update_1_set[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         3    2.2869    0.0177    0.0274    0.2287 v gen_bank[2].u_bank.update_1_set[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
         2    1.2138    0.0112    0.0079    0.2366 ^ _080870_/Y (INVx1_ASAP7_75t_L)
         1    2.9546    0.0119    0.0145    0.2510 ^ _092736_/Y (AO21x2_ASAP7_75t_L)
         2    7.9543    0.0622    0.0325    0.2836 ^ hold17399/Y (HB1xp67_ASAP7_75t_SL)
                        0.0467    0.0006    0.2842 ^ gen_bank[2].u_bank.u_rf_seen.u_macro/waddr_in[3] (fakeregfile_64x64)
                                            0.2842   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.4242    0.0076    0.0014    0.0014 ^ core_clk (in)
         1   14.9121    0.0133    0.0145    0.0159 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   11.2734    0.0106    0.0263    0.0423 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   39.5251    0.0220    0.0176    0.0599 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    7.6191    0.0102    0.0243    0.0841 ^ clkbuf_2_3__f_core_clk/Y (BUFx10_ASAP7_75t_L)
         3   18.7979    0.0150    0.0175    0.1017 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.7644    0.0103    0.0178    0.1195 ^ gen_bank[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         2   14.9141    0.0124    0.0135    0.1330 ^ clkbuf_0__025874_/Y (BUFx12f_ASAP7_75t_L)
         7   19.0932    0.0135    0.0223    0.1553 ^ clkbuf_2_0__f__025874_/Y (BUFx24_ASAP7_75t_L)
         2    3.8014    0.0104    0.0180    0.1733 ^ clkbuf_3_4__f__025874_/Y (BUFx3_ASAP7_75t_L)
         2    1.2899    0.0131    0.0160    0.1893 ^ clkbuf_4_5__f__025874_/Y (HB1xp67_ASAP7_75t_L)
         1    2.5256    0.0098    0.0149    0.2042 ^ clkbuf_leaf_15__025874_/Y (BUFx2_ASAP7_75t_L)
         1    3.0540    0.0109    0.0130    0.2172 ^ gen_bank[2].u_bank.u_rf_seen.u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   25.4144    0.0165    0.0171    0.2343 ^ clkbuf_0__025886_/Y (BUFx16f_ASAP7_75t_L)
                        0.0139    0.0032    0.2375 ^ gen_bank[2].u_bank.u_rf_seen.u_macro/wclk (fakeregfile_64x64)
                                  0.0080    0.2455   clock uncertainty
                                 -0.0169    0.2286   clock reconvergence pessimism
                                  0.0500    0.2786   library hold time
                                            0.2786   data required time
    -------------------------------------------------------------------------------------
                                            0.2786   data required time
                                           -0.2842   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0056   slack (MET)

Worst hold path, shift mode at FF: slack +5.6 ps
------------------------------------------------

Least slack of the 10 paths in ``timing/shift/FF/hold.rpt``, whose times are in ns.

::

    Startpoint: gen_bank[2].u_bank.update_1_set[3]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: gen_bank[2].u_bank.u_rf_seen.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.1466    0.0072    0.0010    0.0010 ^ core_clk (in)
         1   14.4401    0.0130    0.0130    0.0141 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2    9.9506    0.0100    0.0230    0.0370 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   37.3524    0.0210    0.0155    0.0525 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    7.1471    0.0098    0.0214    0.0740 ^ clkbuf_2_3__f_core_clk/Y (BUFx10_ASAP7_75t_L)
         3   17.2633    0.0140    0.0154    0.0893 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.2925    0.0090    0.0150    0.1043 ^ gen_bank[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         2   13.7316    0.0116    0.0118    0.1161 ^ clkbuf_0__025874_/Y (BUFx12f_ASAP7_75t_L)
         5   24.2158    0.0122    0.0172    0.1333 ^ clkbuf_leaf_0__025874_/Y (BUFx16f_ASAP7_75t_L)
         1    1.3279    0.0063    0.0115    0.1448 ^ clockgate$_184/GCLK (ICGx2_ASAP7_75t_L)
         2   20.4452    0.0221    0.0176    0.1624 ^ clkbuf_0__026100_/Y (BUFx8_ASAP7_75t_L)
         7   16.7823    0.0142    0.0209    0.1834 ^ clkbuf_2_1__f__026100_/Y (BUFx12f_ASAP7_75t_L)
        18   10.2135    0.0130    0.0173    0.2007 ^ clkbuf_leaf_6__026100_/Y (BUFx6f_ASAP7_75t_L)
                        0.0131    0.0006    0.2013 ^ gen_bank[2].u_bank.update_1_set[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         3    2.2869    0.0177    0.0274    0.2287 v gen_bank[2].u_bank.update_1_set[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
         2    1.2138    0.0112    0.0079    0.2366 ^ _080870_/Y (INVx1_ASAP7_75t_L)
         1    2.9546    0.0119    0.0145    0.2510 ^ _092736_/Y (AO21x2_ASAP7_75t_L)
         2    7.9543    0.0622    0.0325    0.2836 ^ hold17399/Y (HB1xp67_ASAP7_75t_SL)
                        0.0467    0.0006    0.2842 ^ gen_bank[2].u_bank.u_rf_seen.u_macro/waddr_in[3] (fakeregfile_64x64)
                                            0.2842   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.4242    0.0076    0.0014    0.0014 ^ core_clk (in)
         1   14.9121    0.0133    0.0145    0.0159 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   11.2734    0.0106    0.0263    0.0423 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   39.5251    0.0220    0.0176    0.0599 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    7.6191    0.0102    0.0243    0.0841 ^ clkbuf_2_3__f_core_clk/Y (BUFx10_ASAP7_75t_L)
         3   18.7979    0.0150    0.0175    0.1017 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.7644    0.0103    0.0178    0.1195 ^ gen_bank[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         2   14.9141    0.0124    0.0135    0.1330 ^ clkbuf_0__025874_/Y (BUFx12f_ASAP7_75t_L)
         7   19.0932    0.0135    0.0223    0.1553 ^ clkbuf_2_0__f__025874_/Y (BUFx24_ASAP7_75t_L)
         2    3.8014    0.0104    0.0180    0.1733 ^ clkbuf_3_4__f__025874_/Y (BUFx3_ASAP7_75t_L)
         2    1.2899    0.0131    0.0160    0.1893 ^ clkbuf_4_5__f__025874_/Y (HB1xp67_ASAP7_75t_L)
         1    2.5256    0.0098    0.0149    0.2042 ^ clkbuf_leaf_15__025874_/Y (BUFx2_ASAP7_75t_L)
         1    3.0540    0.0109    0.0130    0.2172 ^ gen_bank[2].u_bank.u_rf_seen.u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1   25.4144    0.0165    0.0171    0.2343 ^ clkbuf_0__025886_/Y (BUFx16f_ASAP7_75t_L)
                        0.0139    0.0032    0.2375 ^ gen_bank[2].u_bank.u_rf_seen.u_macro/wclk (fakeregfile_64x64)
                                  0.0080    0.2455   clock uncertainty
                                 -0.0169    0.2286   clock reconvergence pessimism
                                  0.0500    0.2786   library hold time
                                            0.2786   data required time
    -------------------------------------------------------------------------------------
                                            0.2786   data required time
                                           -0.2842   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0056   slack (MET)

Worst scan-stitch hold path, shift mode at FF: slack +8.9 ps
------------------------------------------------------------

Least slack of the 3 paths in ``stitch_shift_so_r10.rpt``, whose times are in ps.

::

    Startpoint: u_lanes.head_buffer[214]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lanes.head_buffer[726]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    1.1    7.2    1.0    1.0 ^ core_clk (in)
         1   14.4   13.1   13.1   14.1 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   10.0   10.0   23.0   37.0 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   37.4   21.1   15.5   52.6 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    7.1    9.8   21.4   74.0 ^ clkbuf_2_3__f_core_clk/Y (BUFx10_ASAP7_75t_L)
         3   17.3   14.0   15.4   89.4 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    1.4    6.5   12.6  101.9 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    9.0   10.3   14.1  116.1 ^ clkbuf_0__025869_/Y (BUFx12_ASAP7_75t_L)
        12   23.4   15.4   21.2  137.3 ^ clkbuf_leaf_0__025869_/Y (BUFx24_ASAP7_75t_L)
         1    1.8    6.0   17.1  154.4 ^ clkbuf_leaf_5__025869_/Y (BUFx4f_ASAP7_75t_L)
         1    2.3    8.8   10.1  164.5 ^ clockgate$_145/GCLK (ICGx2_ASAP7_75t_L)
         9   37.2   20.9   13.6  178.1 ^ clkbuf_0__026061_/Y (BUFx16f_ASAP7_75t_L)
        17   10.2   14.0   32.3  210.4 ^ clkbuf_leaf_0__026061_/Y (BUFx6f_ASAP7_75t_L)
                    14.2    0.9  211.3 ^ u_lanes.head_buffer[214]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         4    3.9   27.5   36.9  248.1 v u_lanes.head_buffer[214]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    27.5    0.1  248.3 v u_lanes.head_buffer[726]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 248.3   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    1.4    7.6    1.3    1.3 ^ core_clk (in)
         1   14.9   13.3   14.6   15.9 ^ clkbuf_0_core_clk/Y (BUFx10_ASAP7_75t_L)
         2   11.3   10.5   26.3   42.2 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         7   39.5   22.1   17.7   59.9 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    7.6   10.2   24.3   84.2 ^ clkbuf_2_3__f_core_clk/Y (BUFx10_ASAP7_75t_L)
         3   18.8   15.0   17.5  101.7 ^ clkbuf_leaf_7_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    1.7    7.4   14.8  116.5 ^ u_lanes_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
         1    9.6   10.7   15.9  132.4 ^ clkbuf_0__025869_/Y (BUFx12_ASAP7_75t_L)
        12   28.2   17.5   24.3  156.8 ^ clkbuf_leaf_0__025869_/Y (BUFx24_ASAP7_75t_L)
         1    1.5    6.9   18.7  175.4 ^ clockgate$_149/GCLK (ICGx2_ASAP7_75t_L)
         2   22.8   24.3   15.1  190.5 ^ clkbuf_0__026065_/Y (BUFx6f_ASAP7_75t_L)
         6   15.3   13.9   35.5  226.0 ^ clkbuf_2_1__f__026065_/Y (BUFx12f_ASAP7_75t_L)
        16   10.9   13.7   18.8  244.7 ^ clkbuf_leaf_5__026065_/Y (BUFx6f_ASAP7_75t_L)
                    13.8    0.8  245.5 ^ u_lanes.head_buffer[726]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  253.5   clock uncertainty
                          -19.5  234.0   clock reconvergence pessimism
                            5.3  239.4   library hold time
                                 239.4   data required time
    -------------------------------------------------------------------------
                                 239.4   data required time
                                -248.3   data arrival time
    -------------------------------------------------------------------------
                                   8.9   slack (MET)
