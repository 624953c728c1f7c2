.. ============================================================================
.. v26_room.rst    Runs X42 to X44 and V26: rounding room, shorts
.. ============================================================================

===========================================================
Runs X42 to X44 and V26: the room for the rounding change
===========================================================

1 Room at the output stage
==========================

The specification's change provisions hold placement density within
60 um of the pre-equalizer's output registers at or below 60%. Run V24's
final database read 66.5% there, and scripts/eco_room.tcl read the same
area on V24's earlier databases as follows.

==========================  =============  =============
Database                    V22            V24
==========================  =============  =============
Global placement            n/a            59.3%
Detailed placement          53.5%          59.5%
Clock trees                 58.1%          65.1%
Final                       59.2%          66.5%
==========================  =============  =============

Global placement held the area to 50% from the blockages that it set after
its first placement, around where that placement had left the registers:
x 371 to 531 um, y 52 to 552 um beside the coefficient macros, and a
second square at x 617 to 737 um, y 1,243 to 1,363 um. Timing-driven
placement then took the registers about 400 um away, to x 729 to 966 um,
y 665 to 808 um, and x 548 to 668 um, y 1,262 to 1,382 um, and they stay
there to the end. On V24's global placement the blockages' own areas held
7.1% and 27.4% of cells, so they held an area that the registers had left.

Run X43 (a copy of V24's stages through the power grid, global placement
to the clock trees at eleven threads) set the same blockages at 40%. It
read 58.1% after global placement and 58.4% after detailed placement, and
was stopped in the clock tree stage.

2 Run V26
=========

Commit 8f8b6cf sets the blockages after the timing-driven placement,
around the registers' places then, fixes the registers there, and runs
timing-driven placement once more. The hold is 40%, since V24's later
stages added 7 points there. Run V26 is ``make signoff`` of that commit at
eleven threads in a fresh clone from an empty folder. Its stages through
the power grid repeat V24's databases exactly.

The second placement's timing update repaired the design again and took
3.2% of the cell area out, so detailed placement ended with 59,250 cells
at 44.5% against V24's 63,183 at 46.1%. The room held, more than the
setting asks:

==========================  =============  =============
Database                    V24            V26
==========================  =============  =============
Global placement            59.3%          24.8%
Detailed placement          59.5%          26.4%
Clock trees                 65.1%          30.8%
Global route                n/a            32.1%
Final                       66.5%          32.1%
==========================  =============  =============

The global route overflowed on 107 edges (met1 2, met2 33, met3 31,
met4 41), against V22's 154 and V24's 212, with -0.05 ns of setup after its
repair against V24's -0.53 ns. The detailed route, however, did not
follow. The patch of the stage pair 3 twiddle ROM near x 1,250 to
1,335 um, y 925 to 965 um, which held most of V24's shorts, left far more
met1 shorts in V26, and the status queue's cells in the parser's pocket
left more as well:

.. code-block:: text

   10_route_repair: Violations     803     (met1 shorts 221, of them 120 in the stage pair 3 ROM)
   11_timing_repair: Violations     636     (met1 shorts 185, 126 in the ROM)
   Short repair: 92 nets in shorts, 90 routed again
   12_short_repair: Violations     604     (met1 shorts 140, 114 in the ROM, 26 in the status queue)

The stage pair 3 ROM's 524 cells take about 76% of their central box in
V24 and V26 alike, against 66% to 77% for the other three ROMs, so its
density alone does not tell the two routes apart. Which change in the
placement round the ROM made the route worse was not found.

The table compares the base of V24 and V26, from their sign-off runs.

==================================  ==================  ==================
Figure (base)                       V24                 V26
==================================  ==================  ==================
Placed cells                        66,647              62,452
Overflowed global-route edges       212                 107
Router violations, tenth pass       566                 610
Router violations, repair passes    818, 512            803, 636
Router violations, short repair     439                 604
Sign-off router markers, shorts     396, 22             562, 72
DRC markers                         86                  134
LVS shorts                          10                  15
Antenna nets                        696                 663
Setup at ss, func and shift         +0.140, +0.536 ns   +0.214, +0.331 ns
Hold at ss, tt and ff               +0.222, +0.089,     +0.185, +0.079,
                                    +0.048 ns           +0.049 ns
Slew pins at ss, tt and ff          60, 0, 0            15, 2, 0
Capacitance pins over at ss         0                   2
Clock pin slew at tt                110.7 ps            97.7 ps
Static IR drop, power               0.97%, 149.7 mW     0.95%, 145.9 mW
Room at the output stage            +8.08 ns, 66.5%     +7.42 ns, 32.1%
==================================  ==================  ==================

V26's worst slew and both capacitance misses lie on two nets of the stage
pair 0 twiddle multiplier (u_twiddle/_5306_, 104.9 fF against 76 fF, and
_5000_, 151 fF against 140 fF). The final pass's own extraction counted
one capacitance pin after its sizing and two after the resized cells that
the legalizer had taken more than 20 um away were returned to their old
size. Which cells those were was not traced. Its sign-off run, as ``make
signoff`` ran it, ends SIGNOFF FAIL on the record check (cell area, power
and wire length moved by more than 2%) and OPEN on the routing, antenna,
DRC, LVS and electrical rows. ``make final_checks`` passes the room at the
output stage.

V26's make then made the rounding revision on its base: 199 cells added,
2 of the base moved and 3 resized by its sign-off count, frozen 6 of 6.
Its sign-off run ends the same way as the base's, with 455 router markers,
40 shorts, 108 DRC markers, 12 LVS shorts and 664 antenna nets, setup at
ss +0.212 ns, the least hold slack +0.049 ns, the same 15, 2 and 0 slew
pins and 2 capacitance pins, and 146.0 mW. ``make eco_checks`` gives
+0.504 ns at the changed registers and passes the room before the change
(32.1%, +7.42 ns) and after it (34.0%, +3.39 ns). The make ended with
status 2 on the two record checks after 4 hours 32 minutes (16,301 s).

3 Second short pass
===================

Run X42 tried a second short repair on a copy of V24's short repair
database at four threads: the 41 nets in that route's short markers, 39
with wires, were taken out and routed again in the same way.

.. code-block:: text

   Short repair: 41 nets in shorts, 39 routed again
   [INFO DRT-0199]   Number of violations = 767.
   [INFO DRT-0199]   Number of violations = 508.
   13_short_repair: Violations     508

The route ended with 508 violations against 439, and the met1 shorts in
the stage pair 3 twiddle ROM rose from 18 to 65. The ROM patch does not
clear on a second fresh route of its nets, so the second pass is not in
the flow.

4 Where the ROM's shorts come from
==================================

Run X44 is commit 8f8b6cf with a further 50% hold over each twiddle ROM's
central box (its cells' 10% to 90% spread, 10 um wider), set with the
room's hold, at eight threads on a copy of V26's stages through the power
grid. The ROMs moved about 30 um in the second placement, and the stage
pair 3 ROM's box fell from 68% to 64% full. Its global route overflowed on
143 edges, with +0.01 ns of setup after its repair, and it was run through
the detailed route only. The short markers after the tenth router pass
compare as follows.

==========================================  =======  =======  =======
After the tenth router pass                 V24      V26      X44
==========================================  =======  =======  =======
Router violations                           566      610      616
met1 shorts                                 54       92       104
met1 shorts in the status queue             30       74       85
met1 shorts in stage pair 3                 4        18       4
==========================================  =======  =======  =======

Stage pair 3 leaves few met1 shorts after the tenth pass in every run.
The patch of shorts in its twiddle ROM comes from the first repair pass's
route: 120 met1 shorts in stage pair 3 after it in V26 and 163 in V24,
where 130 of the 558 nets that the pass routed again (132 in V24) belong
to that ROM. The status queue's shorts, on the other hand, come from the
detailed route itself and rose with each of the two changes.

5 Results and what was not done
===============================

V26 met the room at the output stage, cut the global-route overflow to
107 edges and improved setup in the functional mode, slew pins at ss,
antenna nets, clock pin slew and power, but its route left 72 router
shorts and 15 LVS shorts against V24's 22 and 10, and 134 DRC markers
against 86. A change may not make a
listed miss worse, so commit 9911182 takes commit 8f8b6cf out again, and
the flow is again that of commit 41b9df0, whose base is V24.

Not done or not met:

- The room at the output stage stays at 66.5% on V24's base, and its check
  fails. Its cause is known: the hold is set where the first placement
  leaves the registers.
- The first repair pass's route makes the stage pair 3 ROM's shorts (18
  after the detailed route, 120 after that route in V26). This was found
  and not mended. Why the status queue's shorts rose in V26 and X44 was not found.
- X44 was not taken past the detailed route.
- V26's two capacitance misses and its two slew pins at tt were not
  mended, and its setup in the shift mode (+0.331 ns) is less than V24's
  (+0.536 ns).
