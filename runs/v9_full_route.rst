.. ============================================================================
.. v9_full_route.rst    Detailed route with the router's later passes
.. ============================================================================

=====================================================================
Runs D1 and V9: the router's later passes
=====================================================================

1 Result
========

Every route up to run V7 stopped after the router's first two passes,
because the global route overflows and a full route was expected to run
for hours. Run D1 let the router go on from the same global route (run
V5's) and showed that its later passes do converge: the violations fell
from 15,695 after the second pass to 1,175 after the eighth. Commit
7e3c752 puts ten passes into the flow. A round of diode repair after the
route (run D2) undid most of the passes' work and was taken out again.
Run V9 took the route of ten passes into the route repair, which stopped
once on a pin with no access point (fixed in commit 1560db4); its second
attempt had not finished when this record was written, so the route has
no sign-off figures yet, and the last recorded sign-off is run V7's
(runs/v5_full_run.rst).

2 The router's passes (D1)
==========================

D1 ran flow/detail_route.tcl of commit afed89a without
ROUTE_WITH_VIOLATIONS on a copy of run V5's global route, at eight
threads, with no limit on the passes. Pin access took 7.6 minutes, and
the passes gave:

::

   [INFO DRT-0199]   Number of violations = 33271.
   [INFO DRT-0199]   Number of violations = 15695.
   [INFO DRT-0199]   Number of violations = 14627.
   [INFO DRT-0199]   Number of violations = 4074.
   [INFO DRT-0199]   Number of violations = 2093.
   [INFO DRT-0199]   Number of violations = 1478.
   [INFO DRT-0199]   Number of violations = 1234.
   [INFO DRT-0199]   Number of violations = 1175.

The table gives each pass with its time.

==========  ==============  ===========
Pass        Violations      Minutes
==========  ==============  ===========
1           33,271          10.9
2           15,695          11.1
3           14,627          12.6
4           4,074           12.1
5           2,093           5.8
6           1,478           4.6
7           1,234           3.7
8           1,175           4.2
==========  ==============  ===========

The router's report after the sixth pass held 1,478 markers. Of these,
854 lay within 2 um of a turned macro (met4 and met3 at the pin edges of
all seven turned macros, 83 to 176 each) and 601 were met1 markers in the
logic: 350 in the parser's area under the control pins, 97 in the channel
between u_fft_d128_ram and the keep-out and 93 in the IFFT's area south of
u_obuf_ram2. The parser's area is one of the two places where the global
route still overflows. The met4 markers at the pins are spacing and short markers against the macro's own obstruction and
non-sufficient-metal markers where a wire ends on a pin. Their pins are
horizontal met4 stubs (1.06 x 0.38 um) on the turned macros' long
edges. The stubs of the delay-line macro u_fft_d512_ram have their
centres 35 nm from a met3 track, and those of the others 120 to 150 nm,
but the first had as many markers (94 on met4) as the others (83 to
129 on met4), so the track offset is not their cause. Their cause was not found.

The passes after the eighth gain little and work only round the markers
that remain, while the router would go on to its 64th pass, and so would
every round of diode repair. D1 was stopped in its ninth pass, and the
flow now stops the router after its tenth (index 9). The route repair and
the rounding revision stop after their sixth.

3 Diode repair after the route (D2)
===================================

D2 ran flow/detail_route.tcl of commit e1fa351 (ten passes, then one
round of diode repair) with ROUTE_WITH_VIOLATIONS=1 on the same global
route at eight threads. Its ten passes repeated D1's counts exactly and
ended on 1,087 violations, and the stage saved that route before the
diode round. The round found 695 nets over the antenna ratio and put in
2,392 diodes::

   [INFO ANT-0002] Found 695 net violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 2392 diodes.
   [INFO DRT-0199]   Number of violations = 22369.

The reroute of the nets with new diodes started again from 22,369
violations, which would have taken most of another hour to bring down.
D2 was stopped there, and commit 7e3c752 takes the round out, so the
route of ten passes stands and the antennas stay on their pending row.
The diodes belong before detailed routing, in the global-route stage,
where a pass that keeps overflow still leaves them out.

The route of ten passes had its 1,087 markers in these places:

=============================================  ===========
Place                                          Markers
=============================================  ===========
Pin edges of the seven turned macros           823 (68 to 173 each)
Parser's area under the control pins           162
Channel between u_fft_d128_ram and keep-out    95
Elsewhere                                      7
=============================================  ===========

By kind they were met4 spacing 355, met4 non-sufficient metal 233, met1
spacing 182, met3 spacing 114, met4 shorts 86, met1 shorts 74, met3
shorts 36 and met2 7.

4 Full run (V9)
===============

V9 copied run V5's build folder up to its global route, took D2's route
of ten passes as its detailed route (the script of commit 7e3c752 writes
that route unchanged as the stage's result, since it makes no diode
round), and ran ``make all ROUTE_WITH_VIOLATIONS=1 THREADS=8`` of commit
7e3c752. The route repair stopped in its reroute, 13 minutes in::

   [ERROR DRT-1231] Pin u_ctl_parser/u_status_queue/sts_data\[0\]$_DFF_PN0_/RESET_B does not have access point

The flop lies in the parser's area, where the route keeps 162 markers,
and the repair had not changed it. The trap is a known one on routed
databases: the router finds no access point for an untouched pin beside
the changed ones. Commit 1560db4 catches the stop, takes the wires off
that cell's nets, routes them globally again and runs the router again,
up to four times. V9 ran ``make all`` of that commit from the route
extraction on, and its route repair was still running, at over six cores,
after 76 minutes, when the work was landed and the run ended with it. Its figures, the finish, the
rounding revision and both ``--record`` runs are the next work.

5 Not run, failed or unchecked
==============================

The route of ten passes has no sign-off run: its DRC, LVS, antenna,
slew and timing figures in sign-off are unknown. The route repair of
commit 1560db4 has not been seen to finish, and its retry after DRT-1231
has not been seen to act.

The markers at the turned macros' pins have no found cause. The track
offset of their pins was ruled out (section 2), and a closer look at the
wires on one pin (u_fft_d512_ram addr1[8]) found none within 3 um in run
V5's route, which was not followed further.

No diode repair is made on the route. The global-route stage leaves
antennas out in a pass that keeps overflow, because a route that crossed
macros once left diodes that could not be legalized (run R1); since the
floorplan of commit e0350df no route crosses a macro, so that reason may
no longer hold, but it was not tried.

CI ran once on commit 7c01cb9 in a clean clone with an empty HOME while
D2 used eight threads: it passed in 1,498 s, with global placement at
972 s against 827 s at six threads alone before. Its time alone on the
new settings was not measured.
