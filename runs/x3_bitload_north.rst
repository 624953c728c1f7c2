.. ============================================================================
.. x3_bitload_north.rst    Bit-loading macro turned to face north
.. ============================================================================

==================================================
Run X3: bit-loading macro facing north, not kept
==================================================

1 Result
========

In run V2's global route 31 signal nets cross u_bitload_ram. Most are the
walker's write data and address (bl_ram_wdata, bl_ram_addr), whose
registers the placer puts in the channel above the macro, next to the
parser and the walker, while the macro's port-0 pins lie on its south
edge. Run X3 placed the macro at R180 in place of MY, so that its data
edge faces that channel and its tie-off edge faces the coded-bit band
below. The change is one orientation in flow/macros.tcl. X3 took commit
e886bfc with that change from the floorplan through the global route at
four threads in a second build folder, with ROUTE_WITH_VIOLATIONS=1.

The table compares the two routes after repair and reroute. Nets across
a macro and their gcell lengths were counted from the routing guides.

===============================  ========  ========
Figure                           V2        X3
===============================  ========  ========
Overflow, met1                   3,049     3,970
Overflow, met2                   2,622     2,865
Overflow, met3                   1,487     1,814
Overflow, met4                   857       642
Overflow, total                  8,015     9,291
Nets across u_bitload_ram        31        17
Nets across u_fft_d128_ram       51        71
Nets across u_obuf_ram1          12        32
Nets across u_fft_d512_ram       18        26
Nets across any macro            126       159
Gcell lengths inside macros      5,125     6,103
===============================  ========  ========

The congestion map is x3_congestion.png. The crossings of u_bitload_ram
fell by half, but global placement rearranged the IFFT and the window
unit round the delay-line and output-buffer macros, and the overflow rose
by 16%. The change was not kept.

2 Diagnosis
===========

One macro turned in the west moved the IFFT's cells in the centre. In V2
the IFFT's five stage pairs already lie out of data-flow order: pair 0
in the strip between the 256-word delay lines and the keep-out, pairs 1
and 2 west of the centre, pair 3 above the keep-out and pair 4 between
them, so that its buses cross the core twice. The placer has no term
that keeps such an order, and small changes of the floorplan reshuffle
it. Regions or placement seeds for the stage pairs in data-flow order
are the next step that this points to. They were not tried.
