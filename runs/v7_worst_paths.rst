.. ============================================================================
.. v7_worst_paths.rst    Worst setup and hold paths of run V7
.. ============================================================================

=====================================
Run V7: worst setup and hold paths
=====================================

The paths below are taken from sign-off's timing reports of the base in
run V7 (``signoff run --record``, mode func), with the clock tree's
buffers left out of each clock path for brevity. The worst setup path at
ss is the ripple carry of an IFFT twiddle sum, from a product register to
a sum register, which meets setup by 0.096 ns because the route repair
clocks that sum register later (runs/v5_full_run.rst, section 2.4). The
worst core-clock hold path at ff writes the bit-loading macro's data
input from the walker.

1 Setup at ss, core_clk
=======================

::

    Startpoint: u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/product_qs_high[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/sum_high_i[21]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   15.1215    0.0889    0.0642    0.0642 ^ core_clk (in)
         1    9.4013    0.0889    0.3731    1.9223 ^ u_ifft/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0908    0.0007    4.7584 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/product_qs_high[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    5.1019    0.0670    0.6315    5.3899 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/product_qs_high[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
         2    7.8889    0.0529    0.2396    5.6295 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5277_/Y (sky130_fd_sc_hd__nor2b_4)
         2    7.7223    0.1166    0.6579    6.2874 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5278_/X (sky130_fd_sc_hd__maj3_4)
         2    9.2334    0.1211    0.6960    6.9834 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5279_/X (sky130_fd_sc_hd__maj3_4)
         2   14.6969    0.1369    0.7221    7.7055 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5280_/X (sky130_fd_sc_hd__maj3_4)
         1   45.9499    0.5427    0.5857    8.2912 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5282_/Y (sky130_fd_sc_hd__a21oi_4)
         2   13.8039    0.0601    0.3613    8.6525 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/place8104/X (sky130_fd_sc_hd__buf_12)
         2   19.0875    0.1410    0.1406    8.7931 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5284_/Y (sky130_fd_sc_hd__o21ai_4)
         2   12.2186    0.1296    0.7194    9.5125 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5285_/X (sky130_fd_sc_hd__maj3_4)
         2   10.4830    0.1248    0.7012   10.2138 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5286_/X (sky130_fd_sc_hd__maj3_4)
         2   10.2917    0.1243    0.6981   10.9118 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5287_/X (sky130_fd_sc_hd__maj3_4)
         2    9.1526    0.1206    0.6991   11.6109 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5288_/X (sky130_fd_sc_hd__maj3_4)
         2   15.6979    0.1401    0.7264   12.3373 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5928_/X (sky130_fd_sc_hd__maj3_4)
         2    8.6183    0.1195    0.6960   13.0333 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5929_/X (sky130_fd_sc_hd__maj3_4)
         2   10.1132    0.1233    0.6949   13.7283 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5930_/X (sky130_fd_sc_hd__maj3_4)
         2   14.4913    0.1362    0.7222   14.4504 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5931_/X (sky130_fd_sc_hd__maj3_4)
         2   41.2304    0.5068    0.5531   15.0035 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5934_/Y (sky130_fd_sc_hd__o21ai_4)
         2   23.3431    0.1588    0.6710   15.6745 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5935_/X (sky130_fd_sc_hd__maj3_4)
         2    7.2022    0.1092    0.1614   15.8359 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5947_/Y (sky130_fd_sc_hd__a21boi_2)
         2   13.7855    0.1834    0.9537   16.7895 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5965_/X (sky130_fd_sc_hd__or4_4)
         2   12.1623    0.2311    0.3444   17.1339 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5972_/Y (sky130_fd_sc_hd__o21ai_4)
         1    2.4869    0.1178    0.2186   17.3525 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/_5973_/Y (sky130_fd_sc_hd__o21ai_0)
                        0.1178    0.0001   17.3526 v u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/sum_high_i[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           17.3526   data arrival time

                                 13.3330   13.3330   clock core_clk (rise edge)
                                  0.0000   13.3330   clock source latency
         1   15.1215    0.0889    0.0581   13.3911 ^ core_clk (in)
         1    9.4013    0.0889    0.3375   15.0722 ^ u_ifft/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0717    0.0001   18.0351 ^ u_ifft/g_pair[1].u_stage_pair/g_twiddle.u_twiddle/sum_high_i[21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.4000   17.6351   clock uncertainty
                                  0.2830   17.9181   clock reconvergence pessimism
                                 -0.4698   17.4483   library setup time
                                           17.4483   data required time
    -------------------------------------------------------------------------------------
                                           17.4483   data required time
                                          -17.3526   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0958   slack (MET)

2 Hold at ff, core_clk
======================

::

    Startpoint: u_minislot_walker/bl_ram_wdata[11]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_bitload_ram/u_sram
              (falling edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   14.1501    0.0374    0.0234    0.0234 ^ core_clk (in)
         1    9.2261    0.0341    0.0927    1.0127 ^ u_minislot_walker/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0310    0.0004    1.5160 ^ u_minislot_walker/bl_ram_wdata[11]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_2)
         2   44.1002    0.1730    0.3160    1.8321 ^ u_minislot_walker/bl_ram_wdata[11]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
                        0.2311    0.0046    1.8367 ^ u_bitload_ram/u_sram/din0[11] (sky130_sram_1kbyte_1rw1r_32x256_8)
                                            1.8367   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   14.1501    0.0374    0.0258    0.0258 ^ core_clk (in)
         1   10.4879    0.0364    0.1056    1.5131 ^ u_clock_gate_bitload/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                                  0.0500    1.8632   clock uncertainty
                                 -0.0153    1.8479   clock reconvergence pessimism
                                 -0.0560    1.7919   library hold time
                                            1.7919   data required time
    -------------------------------------------------------------------------------------
                                            1.7919   data required time
                                           -1.8367   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0448   slack (MET)
