.. ============================================================================
.. x5_line_row.rst    Delay-line macros in one row along the south edge
.. ============================================================================

===================================================
Runs X5 to X9: delay-line macros in a row, not kept
===================================================

1 Floorplan
===========

Runs X3 and X4 showed that the IFFT, about half of the standard-cell
area, follows the free area in global placement, and that the free area
round the delay-line macros lies in separate pockets. Run X5 gave the
IFFT one area. The three delay-line macros stand in one row along the
south edge, from the channel east of u_coef_ram_even to 67 um short of
the keep-out, each turned to R270 so that its write edge faces west and
its read edge east, with 60 um channels between them:

================  ======  ================================
Macro             Orient  Box (um)
================  ======  ================================
u_fft_d512_ram    R270    (486.66, 38.88) to (903.20, 721.98)
u_fft_d256_ram    R270    (963.20, 46.27) to (1360.70, 526.05)
u_fft_d128_ram    R270    (1420.70, 46.27) to (1818.20, 526.05)
================  ======  ================================

The band above the row, from y = 526 um to the output-buffer macros at
y = 1,075 um, is one area of about 690,000 um2. The other seven macros
keep their places. A turned 256-word macro has its supply strips
468.52 um apart, off the met5 strap pitch of 27.995 um. Placed on the
pitch in a first try, its vssd1 pins had no strap, and detailed
placement's grid check stopped (PSM-0069). 7.395 um above the pitch its
upper vccd1 and vssd1 strips and its lower vssd1 strip lie under straps
of their nets, and the check passed. The macro channel checks of
flow/macros.tcl passed.

Each run took commit 4627021 with these changes from the floorplan
through the global route with the clock trees and repair, at four to
seven threads in a second build folder, with ROUTE_WITH_VIOLATIONS=1.

2 Results
=========

X5 changed only the floorplan. Global placement put the pre-equalizer
above the 512-word line, but stage pair 0 into the strips under the
256-word and 128-word lines (35 um high), the channels of the row and
the strip between the row and the keep-out, so that its nets crossed
both macros. Pair 2 again lay west of pair 1.

X6 added a fence (an exclusive region) for each of stage pairs 0 to 2
in data-flow order in the band. Global placement did not move the
fenced cells from their start and stopped:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The fenced regions' overflow stayed at 1.40, 1.58 and 1.40 for all 2,090
iterations, while the rest of the design converged. X6 reached no route.

X7 kept X5's floorplan and held every strip of up to 90 um between a
macro and the core edge, the keep-out or a hard blockage at 5% density,
as the channels between macros already are. Pair 0 then lay in the band
above the 256-word and 128-word lines, and no stage pair had cells on
both sides of a delay line. The stage pairs still do not follow each
other along the band (pair 1 lies east of pair 0 above the keep-out, pair
2 west of pair 0, pairs 3 and 4 in the middle), but their buses now run
inside one area. X8 tried the same strips on the present floorplan alone.

The global routes after repair, with the clock trees:

===============================  ========  ========  ========  ========
Figure                           V3        X5        X7        X8
===============================  ========  ========  ========  ========
Overflow, met1                   3,049     5,002     924       3,754
Overflow, met2                   2,622     6,633     2,234     2,607
Overflow, met3                   1,487     2,033     851       1,795
Overflow, met4                   857       712       587       442
Overflow, total                  8,015     14,380    4,596     8,598
Nets across u_bitload_ram        42        81        76        44
Crossings of the delay lines     146       220       6         138
Nets across any macro            326       410       193       316
Gcell lengths inside macros      6,945     11,910    3,681     7,104
Setup after repair (ns)          -0.42     -0.99     -0.47     -0.46
Hold after repair (ns)           -0.03     +0.02     -0.11     +0.02
===============================  ========  ========  ========  ========

X7 overflows on 4,596 edges, 43% less than V3, with setup and hold after
repair close to V3's. Crossings were counted with
scripts/macro_crossings.tcl. The congestion maps are x5_congestion.png,
x7_congestion.png and x8_congestion.png. X7's floorplan entered the flow
as commit 9062e30 and was taken out again by commit 161421c after its
full pass (section 4).

3 Diagnosis
===========

The row and the strips act together. The row alone leaves the strips
under and beside it, where global placement put stage pair 0 because the
wire length to both delay lines' pins is shortest there. The strips alone
close those places on the present floorplan, but its free area is still
in pockets round the central stack, so pair 0 moved to the next pocket
east of it and the crossings stayed. With both, the IFFT's buses no longer
cross a delay line, and its overflow left the centre.

In X7's congestion map the overflow that is left lies mostly round
u_bitload_ram in the west, whose write data and address nets (76) cross
the macro from the walker's registers in the channel above it to its
port-0 pins on its south edge, and along the north band and the output
buffer's channels. Turning the bit-loading macro to face north was tried
on the old floorplan (run X3) and reshuffled the IFFT, which now has an
area of its own. That is the next step (run X9, section 5).

4 Full pass of X7
=================

X7 was carried on in its build folder with commit 9062e30, whose
floorplan scripts wrote a floorplan and power grid equal byte for byte to
X7's, so the content stamps kept its placement, clock trees and global
route. ``make all ROUTE_WITH_VIOLATIONS=1 THREADS=8`` then made the
detailed route, the route repair, the final database, views and GDS, and
sign-off ran the checks of the layout and timing on it (placement,
macros, grid, routing, antenna, power, ir, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions). DRC and the
function checks were not run. The rounding revision was not made.

========================================  ==============  ==============
Figure                                    V3              X7
========================================  ==============  ==============
Global-route overflow, after repair       8,015           4,596
Router violations after two passes        27,056          23,822
Router violations after route repair      27,551          25,918
Drivers sized up, rounds 1 to 4           243, 55, 13, 1  270, 63, 14, 3
Setup at ss, route repair's own (ns)      -0.114          -0.039
Setup at ss, func, sign-off (ns)          +0.048          -0.582
Setup endpoints missed, sign-off          0               9
Pins over slew at ss, sign-off            58              71
Pins over slew at tt and ff, sign-off     0, 0            11, 5
Pins over capacitance at ss, sign-off     1               2
Antenna nets                              793             726
Grid check                                7 of 7          7 of 7
Router markers in sign-off                17,118          17,314
Shorts in sign-off's routing check        5,553           5,538
LVS shorts                                1,329           1,373
Wires touching a macro's inner met1       9,954           5,425
Port skew, core_clk at ss (ns)            within 0.5      0.707
Clock pins over 150 ps at tt              0               15
Cell area (um2)                           752,281         758,332
IR drop, VSS                              0.92%           0.94%
========================================  ==============  ==============

The power grid check passed with the two turned 256-word macros on
their own grids. Sign-off's setup miss is on the pre-equalizer's
complex multiply (u_pre_eq/coef_i[2] to u_pre_eq/product_qi[30], 9
endpoints, 3.25 ns in all), where the route repair's own timing read
-0.039 ns. The worst slews are on the write data of the 512-word line
and of the even coefficients (u_fft_d512_ram din0[0] 3.36 ns,
u_coef_ram_even din0[27] 3.25 ns at ss), both on the 60 um channel
between those two macros, which now carries both macros' data pins. One
coefficient capture register drives 438.7 fF against 341.5 fF. None of
these was traced further. The clocks check also failed, on the core
clock's port skew (55 of 695 port registers beyond 0.5 ns of the mean)
and on 15 clock pins of the IFFT's 64-word register line at 162 ps
against 150 ps at tt. Sign-off's routing check found as many markers as
in V3 although the overflow fell by 43%, so the two first passes of the
detailed route say little about how the floorplan would route to the
end. The layout picture is x7_routed.png.

Because the floorplan misses setup and adds pins over slew that V3 does
not have, it was taken out of the flow, so that the flow rebuilds the
design of the records.

5 Bit-loading macro facing north on the row floorplan (X9)
===========================================================

X9 took X7's floorplan (commit 9062e30) and turned u_bitload_ram from MY
to R180, so that its data edge faces the channel under the odd
coefficients, where the walker's registers lie. It ran from the
floorplan through the global route at three threads.

===============================  ========  ========
Figure                           X7        X9
===============================  ========  ========
Overflow, met1                   924       506
Overflow, met2                   2,234     634
Overflow, met3                   851       542
Overflow, met4                   587       108
Overflow, total                  4,596     1,790
Nets across u_bitload_ram        76        26
Nets across any macro            193       124
Gcell lengths inside macros      3,681     1,217
Setup after repair (ns)          -0.47     -0.23
Hold after repair (ns)           -0.11     +0.01
===============================  ========  ========

This is the lowest overflow of the project, 78% under V3's. Its
congestion map (x9_congestion.png) shows what is left in the channel
between u_coef_ram_odd and u_bitload_ram, whose data edges now face each
other across 120 um, and in the north-west corner. X9 was not carried
past the global route. It is the floorplan to build on once the setup
miss and the slews of X7's full pass are traced.
