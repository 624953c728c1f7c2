.. ============================================================================
.. x4_pair_seeds.rst    IFFT stage pairs seeded in data-flow order
.. ============================================================================

=======================================================
Run X4: stage pairs seeded in data-flow order, not kept
=======================================================

1 Result
========

Run X3 left one lever on the present floorplan: placement that keeps the
IFFT's stage pairs in data-flow order. In run V3's placement (the same as
V2's) the pairs lie out of order. Pair 0 is in the strip under and east of
the 256-word delay line, 1.15 mm from the pre-equalizer, pairs 1 and 2 lie
west of the centre, and pair 3 above the keep-out, so that the bus from
pair 2 to pair 3 crosses u_fft_d128_ram.

Run X4 took commit 4627021 and seeded the global placement. Every cell of
pairs 0 to 4 and of their register delay lines was set within 20 um of a
point on a path from the pre-equalizer to the window unit (pair 0 at
(620, 650) um, pair 1 at (1030, 850), pair 2 at (1520, 1000), pair 3 at
(2050, 740), pair 4 at (1800, 950)) and fixed there for the initial
placement, which then placed the rest of the design round them. The seeds
were released for the Nesterov placement (-skip_initial_place). The run
went from V3's power grid through the global route at six threads in a
second build folder, with ROUTE_WITH_VIOLATIONS=1.

The seeds did not hold. Placement spread the IFFT back to the free area,
and the order came out no better than before:

==============================  ==================  ==================
Unit centre after placement     V3 (um)             X4 (um)
==============================  ==================  ==================
Pre-equalizer                   (565, 335)          (555, 397)
Stage pair 0                    (1721, 282)         (1523, 179)
Stage pair 1                    (984, 757)          (641, 652)
Stage pair 2                    (591, 817)          (1064, 885)
Stage pair 3                    (1976, 738)         (2034, 684)
Stage pair 4                    (1719, 916)         (1928, 833)
Window unit                     (1396, 1015)        (1316, 1034)
==============================  ==================  ==================

Pair 0 still lies under the 256-word line, and pair 1 now lies beside the
pre-equalizer, so that the buses from pair 0 to pair 1 and from pair 0 to
the 512-word line cross both delay-line stacks. The global route after
repair:

===============================  ========  ========
Figure                           V3        X4
===============================  ========  ========
Overflow, met1                   3,049     9,770
Overflow, met2                   2,622     3,167
Overflow, met3                   1,487     3,960
Overflow, met4                   857       658
Overflow, total                  8,015     17,555
Nets across u_fft_d256_ram       2         88
Nets across u_fft_d512_ram       62        79
Nets across u_fft_d128_ram       82        69
Nets across any macro            326       438
Gcell lengths inside macros      6,945     13,917
Setup after repair (ns)          -0.42     -0.43
Hold after repair (ns)           -0.03     -0.01
===============================  ========  ========

Crossings were counted with scripts/macro_crossings.tcl, which counts
clock nets too and leaves out the gcell along each macro edge. Its
figures for V3 therefore differ from the 126 nets given for V2 in run
X3, which counted signal nets by another rule. The congestion map is
x4_congestion.png. The change was not kept.

2 Diagnosis
===========

The IFFT holds about half of the standard-cell area, and the density
term of global placement moves it to wherever the free area is. The
free area round the delay lines is in separate pockets (the strip under
the 256-word line, the band above the 512-word line, the west centre and
the area above the keep-out), and seeds that put a stage pair in a pocket
too small for it are spread out of it within the first iterations.
Seeds alone cannot set the order on this floorplan. A fence for each
pair would need pockets of twice the pair's area (about 120,000 um2 at
the placement density of 0.5) in data-flow order, which the present
macro arrangement does not have. That points to the floorplan itself
(run X5).
