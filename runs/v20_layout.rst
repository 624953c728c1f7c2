.. ============================================================================
.. v20_layout.rst    Runs X30 to X34 and V20: mends of S8, setup and slew
.. ============================================================================

=====================================================================
Runs X30 to X34 and V20: design review S8 laid out, setup and slew
=====================================================================

1 Causes
========

Two RTL faults (design review S8) went into a new layout of the base, with
the two targets that run V19 had lost: setup at ss and the clock pin slew.
Each cause below was traced on V19's own databases.

Setup on the parser's clock gate enable (-0.378 ns). The path already
missed at the clock tree stage (-0.029 ns on placement parasitics) and lost
0.34 ns more on the route. Synthesis had put the status queue's busy term,
which holds sts_ready, four gates deep in the parser's 16-term enable OR,
and two of those gates are slow at ss whatever their size:

.. code-block:: text

   81.6609  0.7629  0.6807  12.7154 v u_ctl_parser/u_status_queue/_4179_/Y (sky130_fd_sc_hd__nand4_4)
   26.7020  0.7342  0.9989  13.7143 ^ u_ctl_parser/_0770_/Y (sky130_fd_sc_hd__nor4b_4)
    2.7723  0.1780  0.3729  14.0872 v u_ctl_parser/_0773_/Y (sky130_fd_sc_hd__nand3_1)
    3.7075  0.1146  0.7890  14.8762 v u_ctl_parser/_0777_/X (sky130_fd_sc_hd__or3b_4)
                                   -0.3781   slack (VIOLATED)

Clock pin slew (162.9 ps at tt). The registers of leaf 329 of the 64-word
line stood within 30 um of each other after detailed placement. The clock
tree stage's repair legalization then pushed 16 registers of that corner
beside the keep-out about 250 um north (u_ifft/u_d64_line/words[398] from
y 606.6 to 873.1 um), so the leaf was a column 267 um tall before the
route.

Setup of the rounding revision (-1.023 ns). The reroute of the nets that
the sizing stage changed gave two a21oi_1 cells of the borrow chain 40 fF
again, and the new registers' setup time read 0.73 ns behind 0.39 ns of
clock slew.

Clock pin slew of the revision (253.4 ps). The four new registers joined
leaf 15 of the pre-equalizer's clock, 30 to 60 um west of its sinks, and the
revision's route took that leaf round 906 um of wire, where the base had
87 um.

2 Fixes and trials
==================

Each change was tried on V19's database of the stage that it changes
(runs X30 to X34, at two to four threads).

====  =====================================  ============================================
Run   Change                                 Result on V19's database
====  =====================================  ============================================
X30   Copies of a far group's leaf buffer    Hold -1.140 ns at ss: a copy hung below a
      after the clock tree stage's repair    balance pad loaded that clkbuf_1 with
                                             106 fF. With the pads copied too, hold
                                             -0.656 ns, because the copies' pads were
                                             legalized far off in the packed corner.
                                             Dropped.
X31   The global route stage's lock of the   No register moves over 50 um in the stage
      clock cells and sinks, with the        (16 before); setup -0.018 ns, hold +0.204
      return of resized ones, used in the    and +0.051 ns at ss and ff after the
      clock tree stage's repair too          repair (V19: -0.031, +0.204, +0.051)
X32   A second sizing round of the rounding  -1.023 ns before, -0.383 ns after sizing;
      revision on its route's extraction     after its reroute the borrow chain passes
                                             (worst revision path +0.11 ns at ss). Its
                                             legalization failed within 200 um on one
                                             xor2 (DPL-0036), and the fallback to
                                             60 um of fill and 600 um of reach placed it
X33   The revision's clock leaves with a     Leaf 15 routed again on the same path
      register pin over 0.25 ns at ss        (0.395 ns against 0.390 ns). Dropped.
      routed again after sizing
X34   Each new register joins the leaf       Leaves 16 and 17 (buffers 11 to 34 um from
      whose buffer lies nearest, chosen      the registers), routed within 39 x 30 um
      after its placement                    and 25 x 21 um, no detour
====  =====================================  ============================================

The parser's gate enable had no trial of its own. Commit 869773c ORs
ctl_valid and the status busy term inside the clock gate's module, which
synthesis maps alone, and V20's clock tree stage reads the path at
+0.590 ns where V19's read -0.029 ns.

3 Run V20
=========

Run V20 is ``make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=11`` in a fresh
clone with an empty build folder. Its first try, of commit 3cc9072, stopped
in the global route stage:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (3).
    u_out_fifo/head_i\[2\]$_DFFE_PP_ (sky130_fd_sc_hd__sedfxbp_1) overlaps u_ifft/u_d64_line/words\[1363\]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_1)
   [ERROR DPL-0033] detailed placement checks failed.

A returned register had been given its recorded place and then its
recorded orientation, and odb moves a cell's box when its orientation
changes after its place: words[1363] landed one row below its place, on a
locked neighbour. Commit 60bc453 sets the orientation first, in both stages
and in the route repair. The build went on from the clock tree stage, whose
script had changed. The ECO stage first started at e141ee1 and was stopped
in its route when X34 was ready, and ran again at b40f024, so every file of
the build is that of ``make signoff`` at commit b40f024.

The base's sign-off run (``signoff run signoff/urchin_otx.toml --record``)
passes setup and clock pin slew:

.. code-block:: text

   setup/func/ss_100C_1v60 pass 0.20443 ns (at least 0), u_ifft/g_pair[2].u_stage_pair/g_twiddle.u_twiddle/twiddle_cos[3]$_DFF_P_/Q to ...
   setup/func/tt_025C_1v80 pass 3.1216 ns (at least 0), sts_ready to u_ctl_parser/u_clock_gate/u_cell/GATE
   slew/func/tt_025C_1v80 pass 129.52 ps (at most 150), u_out_fifo/header_word[0][5]$_DFFE_PP_/CLK; 0 of 10756 pins over

The table compares the base of run V20 with that of run V19.

==================================  ==================  ==================
Figure                              V19                 V20
==================================  ==================  ==================
Overflowed global-route edges       379                 186
Router violations, tenth pass       664                 675
Router violations, final pass       907                 493
Sign-off router markers, shorts     862, 86             455, 20
DRC markers                         198                 130
LVS shorts, wires on macro metal    17, 1               13, 0
Antenna nets                        686                 660
Setup at ss, func                   -0.378 ns           +0.204 ns
Hold at ss, tt, ff                  +0.264, +0.119,     +0.281, +0.107,
                                    +0.049 ns           +0.054 ns
Slew pins at ss, tt, ff             106, 19, 0          148, 40, 15
Capacitance pins at ss              0                   1
Clock pin slew at tt                162.9 ps, 9 pins    129.5 ps, none over
Static IR drop, power               0.97%, 149.3 mW     0.97%, 148.5 mW
Placed cells                        66,228              66,063
==================================  ==================  ==================

Two figures are worse than V19's. Hold at tt is 12 ps lower and still met.
The slew misses grew: the worst pins are the same nets of the IFFT twiddle
ROM of stage pair 3 in its routing hotspot (2.938 ns at ss, 1.698 ns at tt,
1.153 ns at ff), and one pin is over capacitance (u_ifft/g_pair[0].
u_stage_pair/_1093_/X, 87.96 fF against 80.58 fF). The route repair still
sizes only, and no buffers were tried after the route in this run.

4 Run V20: the rounding revision
================================

The same build made the rounding revision on V20's base: 199 cells added,
26 registers changed and 4 added, and 334 nets routed again. The four new
registers joined leaves 16, 19 and 22 of the pre-equalizer's clock, whose
buffers lay 9 to 36 um from them. The sizing stage then ran its two rounds:

.. code-block:: text

   Round 1  Routed  setup -3.230 ns   Sized -0.465 ns   Repaired +0.117 ns
            85 cells resized, 44 moved, 141 nets routed again
   Round 2  Routed  setup -0.108 ns   Sized +0.103 ns   Repaired +0.103 ns
            6 cells resized, 4 moved, 14 nets routed again

Both rounds' legalization first failed within 200 um and placed every cell
on the fallback. The revision's sign-off run (``signoff run
signoff/urchin_otx_eco.toml --record``) proves the netlist equal to the
patched RTL's, passes the frozen comparison (6 of 6) and ends SIGNOFF OPEN
on the base's rows:

.. code-block:: text

   setup/func/ss_100C_1v60 pass 0.1198 ns (at least 0), u_pre_eq/product_qi[0]$_DFF_P_/Q to u_pre_eq/sum_im_half$_DFF_PN0_/D
   slew/func/tt_025C_1v80 pass 129.52 ps (at most 150), u_out_fifo/header_word[0][5]$_DFFE_PP_/CLK; 0 of 10760 pins over
   frozen clock_tree pass 0 changes

``make eco_checks`` passes: slack at the changed registers +0.120 ns, scan,
reset and floorplan on the revision. The room at the output stage after
the change reads +1.01 ns and 59.7% (recorded, not judged on the revision).

==================================  ==================  ==================
Figure (rounding revision)          V19                 V20
==================================  ==================  ==================
Setup at ss, func                   -1.023 ns, 3 ends   +0.120 ns
Hold at ss, tt, ff                  +0.260, +0.117,     +0.271, +0.101,
                                    +0.049 ns           +0.052 ns
Clock pin slew at tt                253.4 ps, 25 pins   129.5 ps, none over
Slew pins at ss, tt, ff             139, 19, 0          151, 40, 15
Capacitance pins at ss              0                   1
Sign-off router markers, shorts     514, 32             385, 7
DRC markers                         119                 98
LVS shorts                          15                  6
Antenna nets                        690                 671
Static IR drop, power               0.97%, 149.5 mW     0.97%, 148.7 mW
Cells added, base cells moved       199, 12             199, 12
==================================  ==================  ==================

5 What was run and what was not
===============================

The figures of both revisions come from ``signoff run --record`` on the
build of run V20, whose files are those of ``make signoff`` at commit
b40f024. The make itself was stopped during the ECO's route, after the
base's final database, views and GDS were built, so it has no exit status.
After that, ``make eco eco_views eco_gds``, ``make final_checks``, ``make
clock_report_routed`` and ``make eco_checks`` ran in the same clone. The
base's final checks pass (reset and scan simulations, floorplan check, the
room for the rounding change: +7.99 ns, 57.5%, every leaf), and so does the
clock report at three corners on extracted parasitics.

Both sign-off runs were first made with the pending rows of setup and clock
slew still in place, and each ended SIGNOFF FAIL because nothing failed
under them. The rows were taken out and both runs repeated on the same
build, ending SIGNOFF OPEN. The trials X30 to X34 ran scripts on V19's
databases in folders of their own. The gate enable's restructure was not
tried before V20. No buffers were tried after the route for the slew row,
and the wrap of the latency field found by the review of S8 has no test.
