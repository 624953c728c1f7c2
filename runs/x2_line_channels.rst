.. ============================================================================
.. x2_line_channels.rst    Delay-line channels held at 30%
.. ============================================================================

=====================================================
Run X2: channels between the delay lines at 30%
=====================================================

1 Result
========

Run X2 took the files of commit 93258f4 with one change in
flow/global_place.tcl: the gaps between two of the IFFT's delay-line macros
were held at 30% density again, and every other gap between macros stayed
at 5%. It ran from global placement through the global route stage with
ROUTE_WITH_VIOLATIONS=1 at three threads in a second build folder. The
overflow fell by 2%, the nets across the delay lines did not fall, and the
change was not kept.

=====================================  ========  ========
Figure                                 X1 (R3)   X2
=====================================  ========  ========
Setup after the clock trees (ns)       -0.00     0.00
Hold after the clock trees (ns)        +0.05     +0.05
Overflow met1, first route             2,877     2,533
Overflow met2, first route             2,838     3,129
Overflow met3, first route             1,681     1,652
Overflow met4, first route             694       663
Overflow, first route                  8,090     7,977
Overflow after repair and reroute      8,345     8,187
Setup after repair, route RC (ns)      -0.63     -0.62
TNS after repair (ns)                  -16.26    -5.96
Hold after repair, route RC (ns)       -0.20     -0.13
Nets across macros                     132       137
Nets across the delay lines            70        71
Gcell lengths of those nets in macros  4,886     5,147
=====================================  ========  ========

The net counts here were taken again on both global routes with one
method: a signal net counts when one of its guides has its centre more
than 15 um inside a macro, and its length inside macros is the guides'
overlap with the macros in 6.9 um gcells. X1's own record counted 146
nets because it took the 14 clock nets across macros as well.

2 Diagnosis and change
======================

In run X1, emptying the channels between the delay lines had moved the
IFFT's logic out of them, and nets across the delay lines rose from 51 to
81 by the count of that record. X2 tested whether the logic of the stage
pairs would stay between its delay lines at the old density. It did not:
the stage pairs 3 and 4 still lie on both sides of u_fft_d128_ram, north
and west of it and in the pocket east of it above the keep-out, and 51
nets still cross that macro. The 2% gain in overflow and the better TNS
came from elsewhere in the channels, and no cause was traced for them.

The congestion map (x2_congestion.png) shows the same picture as X1's. The
nets that cross u_bitload_ram run straight north and south through it,
from the walker's write-data registers beside the parser to the macro's
data pins on its south edge. Global placement weighs a net by its
bounding box, to which a macro costs nothing, so it is content to place
the two ends of a net on either side of one, and the router then finds
the channels round it full. Of the 8,345 overflowed edges of X1, about
4,900 gcell lengths lie on the nets across macros and the rest in full
channels.

3 Not checked
=============

X2 was not routed in detail, and its stages were not rebuilt from a
commit, because the change was not kept.
