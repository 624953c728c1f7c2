.. ============================================================================
.. v2_worst_paths.rst    Worst setup and hold paths of run V2
.. ============================================================================

=====================================
Run V2: worst setup and hold paths
=====================================

The paths below are taken from sign-off's timing reports of the base in
run V2 (``signoff run --record``, mode func), with the clock tree's
buffers left out of each clock path for brevity. The worst setup path
at ss lies in the sample domain and runs from the output FIFO's head
through the sample unit's start compare and back, and the worst
core-clock path is the pre-equalizer's complex multiply. The worst hold
path at ff is a register pair of a twiddle unit's valid delay line.

1 Setup at ss, sample_clk
=========================

::

    Startpoint: u_out_fifo/head_first$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by sample_clk)
    Endpoint: u_out_fifo/head_start[10]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by sample_clk)
    Path Group: sample_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock sample_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  356.4549    1.5253    1.2054    1.2054 ^ sample_clk (in)
                        0.1088    0.0025    4.0823 ^ u_out_fifo/head_first$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_2)
         3   59.9468    0.4957    1.1300    5.2123 ^ u_out_fifo/head_first$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
         3  168.0545    0.5237    0.6869    5.8992 ^ place12064/X (sky130_fd_sc_hd__buf_6)
         1  365.9611    0.4477    0.5527    6.4518 ^ u_tx_sample/wire12453/X (sky130_fd_sc_hd__buf_16)
         1    2.8221    0.0668    0.9994    7.4513 ^ u_tx_sample/place12063/X (sky130_fd_sc_hd__buf_2)
         1    3.1826    0.0484    0.1777    7.6290 ^ u_tx_sample/place12062/X (sky130_fd_sc_hd__buf_2)
         1    3.3501    0.1031    0.2873    7.9163 ^ u_tx_sample/_638_/X (sky130_fd_sc_hd__and3_1)
         3   69.2548    0.5323    0.5663    8.4826 ^ u_tx_sample/place8828/X (sky130_fd_sc_hd__buf_2)
         1    3.1751    0.2419    0.4174    8.8999 v u_tx_sample/_639_/Y (sky130_fd_sc_hd__o2111ai_1)
         1    5.3275    0.2117    1.1181   10.0180 v u_tx_sample/_640_/X (sky130_fd_sc_hd__or4_1)
         1    7.5784    0.6625    0.6006   10.6185 ^ u_tx_sample/_641_/Y (sky130_fd_sc_hd__nor4_1)
         1    6.7819    0.2951    0.5123   11.1308 v u_tx_sample/_642_/Y (sky130_fd_sc_hd__nand4bb_1)
         1    5.8058    0.1126    0.6502   11.7811 v u_tx_sample/_645_/X (sky130_fd_sc_hd__a211o_1)
         1    5.3334    0.3595    0.3428   12.1239 ^ u_tx_sample/_646_/Y (sky130_fd_sc_hd__nor3_1)
         1    5.0400    0.2400    0.3589   12.4827 v u_tx_sample/_652_/Y (sky130_fd_sc_hd__nand4b_1)
         1    3.1349    0.6774    0.8238   13.3065 ^ u_tx_sample/_658_/Y (sky130_fd_sc_hd__a2111oi_0)
         1    6.5528    0.0812    0.4538   13.7603 ^ u_tx_sample/place4464/X (sky130_fd_sc_hd__buf_2)
         1    3.4422    0.1442    0.1912   13.9515 v u_tx_sample/_659_/Y (sky130_fd_sc_hd__nand3_1)
         1    2.9731    0.0612    0.3210   14.2725 v u_tx_sample/_660_/X (sky130_fd_sc_hd__a21o_1)
         1    4.1538    0.7920    0.7981   15.0706 ^ u_tx_sample/_664_/Y (sky130_fd_sc_hd__a2111oi_0)
         1    3.9273    0.0671    0.4628   15.5334 ^ u_tx_sample/place3638/X (sky130_fd_sc_hd__buf_2)
         1    6.0580    0.2830    0.2926   15.8260 v u_tx_sample/_665_/Y (sky130_fd_sc_hd__o2111ai_1)
         1   86.4363    0.2551    0.8714   16.6973 v u_tx_sample/_671_/X (sky130_fd_sc_hd__a211o_4)
         1  116.9036    0.1205    0.3875   17.0848 v u_tx_sample/wire14642/X (sky130_fd_sc_hd__buf_16)
         1  140.6745    0.1397    0.3949   17.4797 v u_tx_sample/wire14641/X (sky130_fd_sc_hd__buf_16)
         1  160.8205    0.1563    0.3835   17.8632 v u_tx_sample/wire14640/X (sky130_fd_sc_hd__buf_12)
         1    3.0893    0.0406    0.3332   18.1964 v u_tx_sample/place3301/X (sky130_fd_sc_hd__buf_4)
         2   85.7923    0.2081    0.3927   18.5892 v u_tx_sample/place3300/X (sky130_fd_sc_hd__buf_4)
         1    2.5559    0.1186    0.1788   18.7680 ^ u_tx_sample/_939_/Y (sky130_fd_sc_hd__nand3_1)
         2   11.9719    0.1147    0.1560   18.9240 v u_out_fifo/_2330_/Y (sky130_fd_sc_hd__inv_1)
         2   16.5175    0.4614    0.6115   19.5354 ^ u_out_fifo/_2344_/Y (sky130_fd_sc_hd__a221oi_4)
         2  137.9084    0.2562    0.4867   20.0221 ^ u_out_fifo/place3034/X (sky130_fd_sc_hd__buf_12)
         3  245.9955    0.3561    0.4437   20.4658 ^ u_out_fifo/wire14596/X (sky130_fd_sc_hd__buf_16)
         1    9.2130    0.2738    0.5100   20.9758 v u_out_fifo/_2346_/Y (sky130_fd_sc_hd__nand2_2)
         5   76.2280    0.0894    0.3856   21.3614 v u_out_fifo/place3019/X (sky130_fd_sc_hd__buf_12)
         3   34.6627    0.1180    0.1549   21.5163 ^ u_out_fifo/_2347_/Y (sky130_fd_sc_hd__inv_6)
        26  204.9474    0.3698    0.4045   21.9208 ^ u_out_fifo/place3011/X (sky130_fd_sc_hd__buf_12)
                        0.3889    0.0687   21.9895 ^ u_out_fifo/head_start[10]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxbp_1)
                                           21.9895   data arrival time
    
                                 19.5310   19.5310   clock sample_clk (rise edge)
                                  0.0000   19.5310   clock source latency
         1  356.4549    1.5253    1.0906   20.6216 ^ sample_clk (in)
                        0.0548    0.0004   23.0081 ^ u_out_fifo/head_start[10]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_1)
                                 -0.5900   22.4181   clock uncertainty
                                  0.2270   22.6451   clock reconvergence pessimism
                                 -0.6091   22.0360   library setup time
                                           22.0360   data required time
    -------------------------------------------------------------------------------------
                                           22.0360   data required time
                                          -21.9895   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0465   slack (MET)

2 Setup at ss, core_clk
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
         1   14.1835    0.0852    0.0608    0.0608 ^ core_clk (in)
         1   10.1248    0.0918    0.3440    3.5789 ^ u_pre_eq/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0619    0.0008    5.3183 ^ u_pre_eq/coef_q[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
         4   39.2546    0.1991    0.8532    6.1715 ^ u_pre_eq/coef_q[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
         5   26.6041    0.3578    0.4563    6.6279 ^ u_pre_eq/_4521_/X (sky130_fd_sc_hd__xor2_4)
        25  138.7851    0.3511    0.5178    7.1457 ^ u_pre_eq/place8496/X (sky130_fd_sc_hd__buf_8)
         1    5.4360    0.1989    0.3269    7.4726 v u_pre_eq/_4906_/Y (sky130_fd_sc_hd__a22oi_1)
         2    8.9262    0.3838    0.4729    7.9455 ^ u_pre_eq/_4907_/Y (sky130_fd_sc_hd__xnor2_1)
         2   10.5411    0.1943    0.8910    8.8365 v u_pre_eq/_4910_/X (sky130_fd_sc_hd__xor3_1)
         2    6.4942    0.1264    0.7248    9.5613 v u_pre_eq/_4928_/X (sky130_fd_sc_hd__maj3_2)
         1    7.7462    0.0635    0.2904    9.8517 v u_pre_eq/rebuffer15177/X (sky130_fd_sc_hd__buf_2)
         1    6.9395    0.1489    0.3392   10.1910 v u_pre_eq/_4947_/X (sky130_fd_sc_hd__xor2_1)
         2    8.7479    0.3779    0.4141   10.6050 ^ u_pre_eq/_4948_/Y (sky130_fd_sc_hd__xnor2_1)
         2   10.1512    0.2090    0.3329   10.9380 v u_pre_eq/_4949_/Y (sky130_fd_sc_hd__xnor2_1)
         2   12.7272    0.5090    0.5768   11.5148 ^ u_pre_eq/_4950_/Y (sky130_fd_sc_hd__xnor2_1)
         2   17.0489    0.2124    0.3562   11.8710 v u_pre_eq/_4951_/Y (sky130_fd_sc_hd__o211ai_4)
         2   16.7381    0.2559    0.3948   12.2658 ^ u_pre_eq/_4984_/Y (sky130_fd_sc_hd__a21oi_4)
         2   24.7982    0.3443    0.4756   12.7414 v u_pre_eq/_5064_/Y (sky130_fd_sc_hd__o2111ai_4)
         2   19.2571    0.2839    0.4707   13.2121 ^ u_pre_eq/_5085_/Y (sky130_fd_sc_hd__a21oi_4)
         2   16.7626    0.1264    0.2355   13.4476 v u_pre_eq/_5092_/Y (sky130_fd_sc_hd__o21ai_4)
         2   15.0323    0.4690    0.5094   13.9570 ^ u_pre_eq/_5165_/Y (sky130_fd_sc_hd__a311oi_4)
         2   13.3169    0.1530    0.3000   14.2570 v u_pre_eq/_5177_/Y (sky130_fd_sc_hd__o21ai_2)
         2   20.0075    0.0990    0.4972   14.7542 v u_pre_eq/_5181_/X (sky130_fd_sc_hd__a31o_4)
         2    4.3639    0.1170    0.1623   14.9165 ^ u_pre_eq/_5182_/Y (sky130_fd_sc_hd__nand3_1)
         2    6.8334    0.1276    0.8009   15.7173 v u_pre_eq/_5183_/X (sky130_fd_sc_hd__or3b_4)
         2   12.0627    0.1765    0.8053   16.5226 v u_pre_eq/_5202_/X (sky130_fd_sc_hd__a311o_1)
         1    5.9399    0.4185    0.5852   17.1078 ^ u_pre_eq/_5241_/Y (sky130_fd_sc_hd__a2111oi_4)
         1    5.0641    0.1165    0.1866   17.2945 v u_pre_eq/_5244_/Y (sky130_fd_sc_hd__nor3_2)
         1    3.3992    0.0412    0.2651   17.5596 v u_pre_eq/place2992/X (sky130_fd_sc_hd__buf_4)
                        0.0412    0.0001   17.5597 v u_pre_eq/product_iq[31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           17.5597   data arrival time
    
                                 13.3330   13.3330   clock core_clk (rise edge)
                                  0.0000   13.3330   clock source latency
         1   14.1835    0.0852    0.0550   13.3880 ^ core_clk (in)
         1   10.1248    0.0918    0.3112   16.5711 ^ u_pre_eq/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0974    0.0023   18.0579 ^ u_pre_eq/product_iq[31]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.4000   17.6579   clock uncertainty
                                  0.3825   18.0404   clock reconvergence pessimism
                                 -0.4331   17.6073   library setup time
                                           17.6073   data required time
    -------------------------------------------------------------------------------------
                                           17.6073   data required time
                                          -17.5597   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0476   slack (MET)

3 Hold at ff, core_clk
======================

::

    Startpoint: u_ifft/g_pair[3].u_stage_pair/g_twiddle.valid_delay[1]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_ifft/g_pair[3].u_stage_pair/g_twiddle.valid_delay[2]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   13.2961    0.0358    0.0221    0.0221 ^ core_clk (in)
         1    9.5452    0.0349    0.1061    0.6381 ^ u_ifft/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0462    0.0009    1.7582 ^ u_ifft/g_pair[3].u_stage_pair/g_twiddle.valid_delay[1]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)
         2   13.6383    0.0969    0.2432    2.0014 ^ u_ifft/g_pair[3].u_stage_pair/g_twiddle.valid_delay[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_1)
                        0.0969    0.0008    2.0022 ^ u_ifft/g_pair[3].u_stage_pair/g_twiddle.valid_delay[2]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)
                                            2.0022   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   13.2961    0.0358    0.0244    0.0244 ^ core_clk (in)
         1    9.5452    0.0349    0.1172    0.7053 ^ u_ifft/u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0517    0.0016    2.1002 ^ u_ifft/g_pair[3].u_stage_pair/g_twiddle.valid_delay[2]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                  0.0500    2.1502   clock uncertainty
                                 -0.1228    2.0274   clock reconvergence pessimism
                                 -0.0596    1.9678   library hold time
                                            1.9678   data required time
    -------------------------------------------------------------------------------------
                                            1.9678   data required time
                                           -2.0022   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0345   slack (MET)
