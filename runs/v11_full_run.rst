.. ============================================================================
.. v11_full_run.rst    Runs V10 and V11: ten router passes through the flow
.. ============================================================================

=====================================================================
Runs V10 and V11: the route of ten passes through the flow
=====================================================================

1 Run V10 (commit b1a39b9, floorplan of run V5)
================================================

``make all ROUTE_WITH_VIOLATIONS=1 THREADS=8``, then ``signoff run
--record -j 8`` on the base. The build folder did not survive the
machine's replacement; the figures below were copied from its reports
and sign-off summary while it stood, and its layout picture and record
files were not kept.

- Route repair: DRT-1231 once, on a reset flop of the status queue
  (u_ctl_parser/u_status_queue/sts_data[0]), then the wires-only retry of
  commit 1560db4 routed. Routed setup -1.491 ns, hold -0.006 ns, 1,108
  pins over slew; repaired setup +0.076 ns, hold +0.051 ns, 33 over slew,
  2 over capacitance; 287 cells changed, 599 nets routed again, none
  unrouted, 2,585 violations after six passes.
- Sign-off of the base, 2,014 s: SIGNOFF FAIL, 20 checks passed. Setup
  -0.082 ns in func at ss (ctl_data[30] to u_ctl_parser's ctl_ready
  register, one endpoint); hold -0.683 ns at ss, -0.531 at tt, -0.345 at
  ff (u_ifft/u_d64_line/words[1020] to words[1046], two endpoints), the
  same in shift; clock pin slew 1,394.6 ps at tt on words[1046], six pins
  over. Routing 51 shorts; LVS 32 shorts (1,385 in V7); DRC 734 markers
  (6,303 in V7): m4.1 466, m1.2 156, m4.2 89, m1.1 10, m2.2 5, m3.2 4,
  ct.2 3, npc.2 1.
- Cause of the clock and hold misses: the route repair's leaf split gave
  the half of a leaf's flops farthest from its buffer to a copy, and in
  clknet_leaf_334 that half was two groups about 190 um apart (four flops
  at y = 603 um and words[1046] at 2,458, 795.5 um). The copy stood
  between them and its net took 3,348 um of wire. Since this record, the
  split makes two clusters by a few Lloyd rounds and gives the copy the
  far cluster, placed at its flop nearest the centre; that code has not
  yet run on a design.
- The rounding ECO stopped with exit 2; its log was not read before the
  folder was lost. The ECO now has the route repair's DRT-1231 retry too
  (flow/route_retry.tcl); not yet run.

2 Run V11 (commit c19eb42, turned macros on their pin tracks)
==============================================================

``make all ROUTE_WITH_VIOLATIONS=1 THREADS=8`` in an empty build folder
on this machine, with the floorplan of runs A1 and A2
(runs/a2_pin_exit.rst). It ran the route repair of c19eb42, so its leaf
split is the old one. Sign-off was not run on it.

===============================  ===================  ===================
Figure                           V5 / D2 / V10         V11
===============================  ===================  ===================
Global-route overflow (edges)    261                   429
Global-route wire (um)           n/a                   4,268,271
Router violations, pass 2        15,695                15,803
Router violations, pass 10       1,087                 518
Markers at turned macros' pins   823                   303
Route repair violations          2,585 (V10)           2,966
===============================  ===================  ===================

The router's passes in V11: 33,460, 15,803, 15,217, 3,998, 1,798, 1,123,
770, 643, 564 and 518. Markers within 2 um of a turned macro's long edge:
d128 75, d256 75, d512 42, obuf3 37, coef_even 31, obuf2 30, bitload 13
(D2: 173, 111, 105, 129, 113, 124, 68). The two 1kbyte delay lines
remain the worst, as the pin test foretold (no position clean on both
edges). The global route overflows more than V5's (429 against 261
edges); the moves of up to one met4 pitch changed placement, and where
the new overflow lies has not been read. The route repair met setup
(+0.069 ns) and hold (+0.050 ns) on its own extraction, split seven
IFFT clock leaves by the old rule, and met DRT-1231 on the delay lines'
address pins (addr1[4] of d256 and d128) before its retry routed.

Stage times at eight threads: global placement 353 s, clock trees 202 s,
global route 303 s, detailed route 1,657 s, route repair 1,680 s.

Layout picture: runs/v11_routed.png.
