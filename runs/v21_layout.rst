.. ============================================================================
.. v21_layout.rst    Runs X35 to X37 and V21: S9, slew and returns
.. ============================================================================

================================================================
Runs X35 to X37 and V21: design review S9, twiddle ROM slew
================================================================

1 Causes
========

The latency field's wrap (design review S9) went into a new layout of the
base with a fix for the slew misses that run V20 had made worse. Each cause
below was traced on V20's own databases.

Slew at the twiddle ROMs (148 pins at ss, 40 at tt, 15 at ff). The pins
over the limit sat on 25 nets of the ROMs of IFFT stage pairs 2 and 3. The
first detailed route had given them short wires, and the route repair's
reroute gave them detours:

.. code-block:: text

   net u_rom/_479_ (stage pair 3), 7 sinks within 99 um
   9_detail_route    30 guides within 83 x 48 um     144 um of wire
   10_route_repair  141 guides within 221 x 428 um  1,407 um of wire

The repair had sized the net's driver from a21oi_1 to a21oi_4 and moved it
3 um. Its global route was made incrementally after the wires of every
changed net had been taken out, and with the wires taken out first the
global router sent 22 nets of resized cells round the ROMs' gcells (run
X36). With the wires kept until the global route is made, the same repair
routes all of them within their pins' box. The one pin over capacitance
(u_ifft/g_pair[0].u_stage_pair/_1093_/X) had the same cause (144 um of
wire before the repair, 474 um after).

The records of the revision's setup disagreed because the figure
setup_slack_ns of runs/signoff.csv is the least slack of the setup and
recovery checks over both modes. For V20's revision that was the recovery
of core_rst_n in the shift mode (+0.097 ns), where the README gave the
functional setup (+0.120 ns). The README now gives both figures.

2 Trials
========

Each change was tried on V20's extracted route, at three threads, with the
first pass of the route repair.

====  =====================================  ============================================
Run   Change                                 Result on V20's database
====  =====================================  ============================================
X35   A resized cell whose net's guide       31 cells returned, mostly buffers on the
      leaves its pins by over 100 um goes    output buffer's long nets whose guides left
      back to its old size and place         their pins before the repair too; the ROM
                                             nets' guides were local in this trial,
                                             which pointed to the order of the steps.
                                             Dropped.
X36   Wires kept until the incremental       0 nets of resized cells whose guide reaches
      global route is made                   over 100 um further beyond their pins than
                                             before; 22 with the wires taken out first
                                             (same script, order changed back)
====  =====================================  ============================================

Run X37 is a trial of the final repair pass on the first try of V21 (below),
at two threads, with the return of drifted cells changed.

3 Run V21
=========

Run V21 is ``make all eco eco_views eco_gds ROUTE_WITH_VIOLATIONS=1
THREADS=11`` in a fresh clone with an empty build folder, followed by the
sign-off runs and the project's checks. Its first try, of commit b9180ce
with the route repair of commit 5611dd0 in place before that stage
started, reached the rounding ECO. Its final repair pass sized the input
buffers of ctl_data[19] and ctl_data[26] from buf_4 to buf_16. The
legalizer moved them 24.5 and 26.8 um, just past the 20 um limit, and both
went straight back to buf_4 with 13 other cells:

.. code-block:: text

   Repaired       setup    0.228 ns  hold    0.050 ns  slew    21  capacitance    0
   Returned       setup   -0.120 ns  hold    0.050 ns  slew    43  capacitance    1

The buffer of ctl_data[19] drives 522 fF over 2,979 um of wire into the
parser, and the ctl_ready path missed by 0.114 ns at ss. Commit 8efd05a
steps a drifted cell back one size at a time, at its old place, until it
lies within 20 um or has its old size. On the same database (run X37) both
buffers keep buf_8 and setup after the returns stays +0.228 ns. The first
try was stopped in the ECO, and the build went on from the route repair at
commit 8efd05a, so every file of the build is that of ``make signoff`` at
that commit.

The base's sign-off run (``signoff run signoff/urchin_otx.toml --record``)
ends SIGNOFF OPEN on the routing, antenna, DRC, LVS and electrical rows:

.. code-block:: text

   setup/func/ss_100C_1v60 pass 0.24186 ns (at least 0), u_ifft/g_pair[1].u_stage_pair/second_start$_DFF_PN0_/Q to ...second_q[8]$_DFF_P_/D
   hold/func/tt_025C_1v80 pass 0.04503 ns (at least 0), u_tx_window/obuf_wdata[4]$_DFF_P_/Q to u_obuf_ram3/u_sram/din0[4]
   slew/func/ss_100C_1v60 fail 45 pins over; worst u_obuf_ram0/u_sram/din0[22] 1.471 ns (at most 1)
   slew/func/tt_025C_1v80 fail 1 pins over; worst u_out_fifo/place12848/A 1.005 ns (at most 1)
   slew/func/tt_025C_1v80 pass 112.86 ps (at most 150), u_ifft/u_d64_line/words[1091]$_DFF_P_/CLK; 0 of 10759 pins over

The table compares the base of run V21 with that of run V20.

==================================  ==================  ==================
Figure                              V20                 V21
==================================  ==================  ==================
Overflowed global-route edges       186                 154
Router violations, tenth pass       675                 650
Router violations, final pass       493                 495
Sign-off router markers, shorts     455, 20             457, 29
DRC markers                         130                 109
LVS shorts                          13                  14
Antenna nets                        660                 656
Setup at ss, func and shift         +0.204, +0.454 ns   +0.242, +0.641 ns
Hold at ss, tt, ff                  +0.281, +0.107,     +0.114, +0.045,
                                    +0.054 ns           +0.047 ns
Slew pins at ss, tt, ff             148, 40, 15         45, 1, 0
Capacitance pins at ss              1                   0
Clock pin slew at tt                129.5 ps            112.9 ps
Static IR drop, power               0.97%, 148.5 mW     0.97%, 149.3 mW
Synthesized, placed cells           55,027, 66,063      55,147, 66,439
==================================  ==================  ==================

The slew row now has fewer pins than run V19's (106, 19 and none) at every
corner, and no pin over capacitance. The worst slew pins are the output
buffer macros' data pins (1.471 ns at ss). Five figures are worse than
V20's. Hold is met at every corner but lower (+0.045 ns at tt against
+0.107 ns), on the output buffer's write data at u_obuf_ram3, which the
repair mends at ss and ff only. The router's final count is 2 higher, the
sign-off markers 2 higher, its shorts 29 against 20 and LVS 14 shorts
against 13. Of the 52 met1 shorts among the markers, 17 lie in the twiddle
ROMs (10 in V20), where the repaired nets are now routed within their box,
and 35 in the parser's pocket (29 in V20). One LVS short joins two nets of
the stage pair 3 ROM to VDD. No trial was made for these.

4 Run V21: the rounding revision
================================

The same build made the rounding revision on V21's base: 199 cells added,
26 registers changed and 4 added, and 334 nets routed again. The four new
registers joined leaves 17 and 18 of the pre-equalizer's clock, whose
buffers lay 12.6 to 32.2 um from them. With the wires of the changed nets
kept until their global route, the ECO's first route left the revision's
paths above the base's worst, where V20's read -3.230 ns:

.. code-block:: text

   Round 1  Routed  setup +0.242 ns   slew 90   capacitance 5
            Sized   setup +0.242 ns   slew 45   capacitance 0
            38 cells resized, 20 moved, 60 nets routed again
   Round 2  Routed  setup +0.242 ns   slew 47   capacitance 0, nothing to size

The revision's sign-off run (``signoff run signoff/urchin_otx_eco.toml
--record``) proves the netlist equal to the patched RTL's, passes the
frozen comparison (6 of 6) and ends SIGNOFF OPEN on the base's rows. Its
worst setup path is the base's. ``make eco_checks`` passes: slack at the
changed registers +0.713 ns, scan, reset and floorplan on the revision.
The room at the output stage after the change reads +2.96 ns and 60.6%
(recorded, not judged on the revision).

==================================  ==================  ==================
Figure (rounding revision)          V20                 V21
==================================  ==================  ==================
Setup at ss, func and shift         +0.120, +0.097 ns   +0.242, +0.582 ns
Hold at ss, tt, ff                  +0.271, +0.101,     +0.114, +0.045,
                                    +0.052 ns           +0.047 ns
Clock pin slew at tt                129.5 ps            112.9 ps
Slew pins at ss, tt, ff             151, 40, 15         47, 1, 0
Capacitance pins at ss              1                   0
Sign-off router markers, shorts     385, 7              411, 16
DRC markers                         98                  90
LVS shorts                          6                   10
Antenna nets                        671                 659
Static IR drop, power               0.97%, 148.7 mW     0.97%, 149.5 mW
Cells added, base cells moved       199, 12             199, 2
==================================  ==================  ==================

The shift figures are the least setup or recovery slack in that mode
(recovery of core_rst_n), which runs/signoff.csv takes into
setup_slack_ns. The revision's slew pins are fewer than run V19's (139, 19
and none). Its hold, router markers and shorts and LVS shorts are worse
than V20's revision, with the causes of the base's.

5 What was run and what was not
===============================

The figures of both revisions come from ``signoff run --record`` on the
build of run V21, whose files are those of ``make signoff`` at commit
8efd05a. ``make all eco eco_views eco_gds`` ended with status 0, and
``make final_checks``, ``make clock_report_routed`` and ``make
eco_checks`` ran in the same clone. The base's final checks pass (reset
and scan simulations, floorplan check at 50.6%, the room for the rounding
change: +7.71 ns, 59.2%, every leaf), and the clock report finds every
figure within its limit at three corners on extracted parasitics. The
target ``make signoff`` itself, which runs the same steps, was not run as
one command.

Trials X35 to X37 ran the route repair in folders of their own on copies
of V20's and V21's databases and were judged on the repair's own report,
not routed. The bench run latency_wrap ran on the RTL before and after the
mend of S9 through the sign-off command's coverage check, since ``signoff
run --only bench`` does not run the second bench. No change was tried for
the lower hold, the twiddle ROM shorts or the LVS shorts, and no buffers
were tried after the route for the remaining slew pins.
