.. ============================================================================
.. v22_make_signoff.rst    Run V22: make signoff from a clean checkout
.. ============================================================================

================================================
Run V22: make signoff from a clean checkout
================================================

1 Cause
=======

A plain ``make signoff`` of commit 79d40cc from a clean checkout stops in
the global route stage, before either sign-off run. Its last lines, as
seen on other machines, end:

.. code-block:: text

   openroad -no_splash -exit -threads 6 -log build/flow/logs/8_global_route.log flow/global_route.tcl > /dev/null
   make: *** [Makefile:175: build/flow/8_global_route.odb] Error 1

The Makefile set ROUTE_WITH_VIOLATIONS to 0 unless it was given, and the
global route stage then calls the router without ``-allow_congestion`` and
keeps the clock trunks' wide rule. Every earlier full run had passed
ROUTE_WITH_VIOLATIONS=1 by hand, and the README gave that setting. Run X38
repeated the plain run here. Its global route took the trunks' rule off one
net at a time and restarted its congestion iterations after each, as the
stage's comment says it will on an overflowing design:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_clock_gate_coef/clk_repeater13576
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_repeater13560

After 29 minutes it had done so for 43 of the trunk nets, and it was
stopped there. Without ``-allow_congestion`` the stage ends in an error
once overflow remains. The same Makefile set six threads, where runs V20
and V21 were made at eleven, so a plain run could not be held to repeat
the recorded figures, which the sign-off command's record check compares
with runs/signoff.csv.

2 Fix
=====

Commit c638897 makes the recorded settings the defaults and keeps the check
that the stop on overflow gave:

===============================  ===============================================
Change                           Effect
===============================  ===============================================
ROUTE_WITH_VIOLATIONS ?= 1       the route keeps its overflow and router
                                 violations, which stand in signoff/pending
THREADS ?= 11                    a plain run is made at the thread count of
                                 the records
scripts/route_overflow.py        reads the last congestion report of the
                                 global route's log in ``make final_checks``
                                 and fails unless the overflow is zero, or
                                 stands as the open row global_route_overflow
Base sign-off beside the ECO     the base's sign-off run and checks (8 jobs)
                                 run while the rounding ECO (4 threads) is
                                 made, and the revision's sign-off follows
flow/stamp.sh                    each make writes its new stamp under its own
                                 name, since two makes now judge one stamp
===============================  ===============================================

The overflow check was run on six hand-made logs before the run. It failed,
as it must, on 154 edges with no open row, on zero edges with the row still
listed, on a Total row that disagrees with the layer rows, on a report cut
before its Total row, on an unparsed layer row and on a missing log. It
passed on zero edges with no row, and reported OPEN on 154 edges with the
row listed.

3 Run V22
=========

Run V22 is one ``make signoff`` of commit c638897, with no setting on the
command line, in a fresh clone with an empty build folder. It ended with
status 0 after 4 hours 15 minutes (15,309 s). The base was built in
2 hours 23 minutes. The rounding ECO then took 1 hour 34 minutes, beside
the base's sign-off run (19 minutes) and checks, and the revision's
sign-off run and checks took 16 and 4 minutes. The stages' wall times in seconds:

====================================  ========
Stage                                 Time (s)
====================================  ========
Synthesis                                   74
Global placement                           505
Clock tree                                 297
Global route with repair                   647
Detailed route, ten passes               3,425
Route repair, four route attempts        2,240
Final repair, two route attempts         1,100
Finish, GDS and three timing views         196
====================================  ========

The base's sign-off run ends SIGNOFF OPEN on the routing, antenna, DRC, LVS
and electrical rows, and its record check passes (17 of 17):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN urchin_otx (not signed off): 25 passed; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults
   global_route_overflow: 154 overflowed edges (li1 0, met1 2, met2 55, met3 54, met4 43) in build/flow/logs/8_global_route.log
   global_route_overflow: OPEN, listed in signoff/pending

The table compares run V22 with run V21, whose stages were made at commit
b9180ce through the detailed route and at commit 8efd05a from the route
repair on.

==================================  ==================  ==================
Figure (base)                       V21                 V22
==================================  ==================  ==================
Synthesized, placed cells           55,147, 66,439      55,147, 66,439
Overflowed global-route edges       154                 154
Router violations, tenth pass       650                 650
Router violations, repair passes    527, 495            527, 495
Sign-off router markers, shorts     457, 29             457, 29
DRC markers                         109                 109
LVS shorts                          14                  14
Antenna nets                        656                 656
Setup at ss, func and shift         +0.242, +0.641 ns   +0.242, +0.641 ns
Hold at ss, tt, ff                  +0.114, +0.045,     +0.114, +0.045,
                                    +0.047 ns           +0.047 ns
Slew pins at ss, tt, ff             45, 1, 0            45, 1, 0
Clock pin slew at tt                112.9 ps            112.9 ps
Static IR drop, power               0.97%, 149.3 mW     0.97%, 149.3 mW
==================================  ==================  ==================

The routed and placed pictures are the same files, byte for byte, as those
of run V21. The final checks pass (reset and scan simulations, floorplan
check at 50.6%, the room for the rounding change at +7.71 ns and 59.2%),
and the clock report finds every figure within its limit at three corners.

The rounding revision, made by the same run on that base, repeats run V21's
revision too. Its sign-off run ends SIGNOFF OPEN on the same rows, with the
frozen comparison (6 of 6) and the record check (17 of 17) passing:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 184 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN urchin_otx_eco (not signed off): 26 passed; open: routing, antenna, drc, lvs, electrical; not applicable: rebuilt, levels, faults

==================================  ==================  ==================
Figure (rounding revision)          V21                 V22
==================================  ==================  ==================
Cells added, base cells moved       199, 2              199, 2
Cells resized by the ECO sizing     38, then 0          38, then 0
Setup at ss, func and shift         +0.242, +0.582 ns   +0.242, +0.582 ns
Hold at ss, tt, ff                  +0.114, +0.045,     +0.114, +0.045,
                                    +0.047 ns           +0.047 ns
Slew pins at ss, tt, ff             47, 1, 0            47, 1, 0
Sign-off router markers, shorts     411, 16             411, 16
DRC markers                         90                  90
LVS shorts                          10                  10
Antenna nets                        659                 659
Static IR drop, power               0.97%, 149.5 mW     0.97%, 149.5 mW
==================================  ==================  ==================

``make eco_checks`` passes: slack at the changed registers +0.713 ns, and
scan, reset and floorplan checks on the revision. The room at the output
stage after the change reads +2.956 ns and 60.6% density, which the check
prints as failing and records without judging it on the revision, as in
run V21.

4 What was run and what was not
===============================

Every figure above comes from the one ``make signoff`` of run V22, on one
machine. The sign-off runs were made without ``--record``, so
runs/signoff.csv is that of run V21, to which the record check held both
runs. No figure changed, so the open rows keep their causes. Run X38 was
stopped in its global route, so the plain run of commit 79d40cc was not
followed to its error here. A run with ROUTE_WITH_VIOLATIONS=0 on the
present flow would stop in the same way, and none was made.
