.. ============================================================================
.. v4_worst_paths.rst    Worst setup and hold paths of run V4
.. ============================================================================

=====================================
Run V4: worst setup and hold paths
=====================================

The paths below are taken from sign-off's timing reports of the base in
run V4 (``signoff run --record``, mode func), with the clock tree's
buffers left out of each clock path for brevity. The worst setup path
at ss is the pre-equalizer's complex multiply, from a coefficient
register to a product register, which misses by 0.494 ns; two other
product registers miss as well (3 endpoints, 0.567 ns in all). The
worst core-clock hold path at ff joins two registers of the IFFT's
register line g_register_lines[2].u_first_line through the scan input. The flow's own
extraction of the same final database reads this setup path at
-0.493 ns (runs/v4_full_run.rst, section 3).

1 Setup at ss, core_clk
=======================

::

    Startpoint: u_pre_eq/coef_q[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_pre_eq/product_iq[31]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   16.9751    0.0963    0.0709    0.0709 ^ core_clk (in)
         1   15.3989    0.1130    0.3667    3.6359 ^ u_pre_eq/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0717    0.0009    5.0797 ^ u_pre_eq/coef_q[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
         4   24.3320    0.0955    0.7603    5.8400 v u_pre_eq/coef_q[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
         1   22.5961    0.0838    0.3101    6.1501 v u_pre_eq/place10306/X (sky130_fd_sc_hd__buf_4)
         2   11.7068    0.1125    0.2637    6.4137 v u_pre_eq/_4663_/Y (sky130_fd_sc_hd__xnor2_4)
         4   18.5357    0.0804    0.3172    6.7310 v u_pre_eq/_4664_/X (sky130_fd_sc_hd__and2_4)
         1   15.2105    0.0664    0.2832    7.0141 v rebuffer15105/X (sky130_fd_sc_hd__buf_4)
         2   13.1967    0.2715    0.2706    7.5717 ^ u_pre_eq/_4781_/Y (sky130_fd_sc_hd__a22oi_4)
         2    9.2164    0.1760    0.6201    8.1918 v u_pre_eq/_4859_/X (sky130_fd_sc_hd__xnor3_1)
         1    5.4241    0.0551    0.3051    8.4969 v u_pre_eq/rebuffer14370/X (sky130_fd_sc_hd__buf_2)
         1    6.5788    0.0593    0.2500    8.7469 v u_pre_eq/place7546/X (sky130_fd_sc_hd__buf_2)
         2   10.6247    0.1951    0.8400    9.5869 v u_pre_eq/_4868_/X (sky130_fd_sc_hd__xor3_1)
         2    8.8672    0.1045    0.1797    9.7666 ^ u_pre_eq/_4881_/Y (sky130_fd_sc_hd__nand2_2)
         2    8.9816    0.1770    0.9384   10.7050 v u_pre_eq/_4890_/X (sky130_fd_sc_hd__xor3_1)
         2   11.1316    0.2337    0.3210   11.0260 ^ u_pre_eq/_4891_/Y (sky130_fd_sc_hd__nor2_2)
         2   10.7912    0.1077    0.4385   11.4645 ^ u_pre_eq/_4892_/X (sky130_fd_sc_hd__maj3_4)
         2   20.7712    0.1407    0.4409   11.9054 ^ u_pre_eq/_4895_/X (sky130_fd_sc_hd__o211a_4)
         2   14.5524    0.1764    0.2196   12.1250 v u_pre_eq/_4951_/Y (sky130_fd_sc_hd__o211ai_4)
         2   16.0849    0.2489    0.3727   12.4977 ^ u_pre_eq/_4984_/Y (sky130_fd_sc_hd__a21oi_4)
         2   40.1642    0.4674    0.5783   13.0760 v u_pre_eq/_5064_/Y (sky130_fd_sc_hd__o2111ai_4)
         2   19.1063    0.2778    0.4885   13.5645 ^ u_pre_eq/_5085_/Y (sky130_fd_sc_hd__a21oi_4)
         2    9.0085    0.1295    0.2116   13.7761 v u_pre_eq/_5092_/Y (sky130_fd_sc_hd__o21ai_2)
         1    8.4204    0.4263    0.5465   14.3225 ^ u_pre_eq/_5165_/Y (sky130_fd_sc_hd__a311oi_2)
         2   15.1241    0.0929    0.3902   14.7127 ^ u_pre_eq/place3238/X (sky130_fd_sc_hd__buf_4)
         2    9.1804    0.1116    0.1209   14.8336 v u_pre_eq/_5177_/Y (sky130_fd_sc_hd__o21ai_4)
         3   18.4307    0.0941    0.4728   15.3064 v u_pre_eq/_5181_/X (sky130_fd_sc_hd__a31o_4)
         2    6.4231    0.0904    0.1311   15.4375 ^ u_pre_eq/_5182_/Y (sky130_fd_sc_hd__nand3_4)
         2   10.1037    0.1364    0.8069   16.2444 v u_pre_eq/_5183_/X (sky130_fd_sc_hd__or3b_4)
         2   16.9148    0.1234    0.7828   17.0272 v u_pre_eq/_5202_/X (sky130_fd_sc_hd__a311o_4)
         1   11.4519    0.5211    0.7410   17.7681 ^ u_pre_eq/_5241_/Y (sky130_fd_sc_hd__a2111oi_4)
         1    5.0588    0.1093    0.2226   17.9907 v u_pre_eq/_5244_/Y (sky130_fd_sc_hd__nor3_4)
                        0.1093    0.0002   17.9909 v u_pre_eq/product_iq[31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           17.9909   data arrival time
    
                                 13.3330   13.3330   clock core_clk (rise edge)
                                  0.0000   13.3330   clock source latency
         1   16.9751    0.0963    0.0641   13.3971 ^ core_clk (in)
         1   15.3989    0.1130    0.3318   16.6227 ^ u_pre_eq/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0637    0.0004   17.9207 ^ u_pre_eq/product_iq[31]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.4000   17.5207   clock uncertainty
                                  0.4447   17.9654   clock reconvergence pessimism
                                 -0.4687   17.4967   library setup time
                                           17.4967   data required time
    -------------------------------------------------------------------------------------
                                           17.4967   data required time
                                          -17.9909   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.4942   slack (VIOLATED)

2 Hold at ff, core_clk
======================

::

    
    Startpoint: u_ifft/g_register_lines[2].u_first_line/words[162]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_ifft/g_register_lines[2].u_first_line/words[201]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   15.9149    0.0408    0.0259    0.0259 ^ core_clk (in)
         1    9.2067    0.0342    0.1004    0.6450 ^ u_ifft/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0524    0.0033    1.5813 ^ u_ifft/g_register_lines[2].u_first_line/words[162]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    5.3859    0.0463    0.1942    1.7755 ^ u_ifft/g_register_lines[2].u_first_line/words[162]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0463    0.0001    1.7756 ^ u_ifft/g_register_lines[2].u_first_line/words[201]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.7756   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   15.9149    0.0408    0.0287    0.0287 ^ core_clk (in)
         1    9.2067    0.0342    0.1110    0.7129 ^ u_ifft/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0476    0.0030    1.8673 ^ u_ifft/g_register_lines[2].u_first_line/words[201]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    1.9173   clock uncertainty
                                 -0.1218    1.7955   clock reconvergence pessimism
                                 -0.0614    1.7341   library hold time
                                            1.7341   data required time
    -------------------------------------------------------------------------------------
                                            1.7341   data required time
                                           -1.7756   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0415   slack (MET)
