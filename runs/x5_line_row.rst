.. ============================================================================
.. x5_line_row.rst    Delay-line macros in one row along the south edge
.. ============================================================================

===============================================
Runs X5 to X8: delay-line macros in a row
===============================================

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
x7_congestion.png and x8_congestion.png. X7's floorplan is in the flow
from commit 9062e30. Its full pass is run X7 in section 4.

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
area of its own. That is the next step (run X9).
