.. ============================================================================
.. x10_bitload_east.rst    Floorplan, ports and a timing round after V4
.. ============================================================================

=====================================================
Runs X10 to X18: floorplan, ports, timing rounds
=====================================================

1 Starting point
================

Run X9 (runs/x5_line_row.rst, section 5) left 1,790 overflowed edges on
the delay-line row floorplan with u_bitload_ram facing north. Its
congestion map (x9_congestion.png) and the global router's report put
the overflow in two places:

- the 120 um channel between u_coef_ram_odd (data edge south) and
  u_bitload_ram (data edge north), at 95% mean use over its 1,190 gcells,
  317 of them over capacity, a dead end open only to the east;
- u_bitload_ram itself, with 614 gcells over capacity from 26 nets whose
  guides cross it. They belong to the pre-equalizer, the scatter, the
  walker and the parser, which each had cells on both sides of the macro.
  The pre-equalizer's coefficient multiplexers lay at the macro's
  south-east corner, between the even coefficients' data edge in the
  south-west and the odd coefficients' in the north, and its placement
  buffers in the channel above.

The band between u_coef_ram_even and u_bitload_ram (158 um, with the
coded-bit pins) was at 83% mean use.

Every run below started from commit 3051827 with the row floorplan of
commit 9062e30 applied and the change named, in its own build folder,
from the floorplan through the global route with the clock trees and
repair, with ROUTE_WITH_VIOLATIONS=1. Overflow is the router's last
total, after timing repair and the last route.

2 Runs
======

==========  ==================================================  =========  =================================
Run         Change from X9                                      Overflow   Per layer (met1, met2, met3, met4)
==========  ==================================================  =========  =================================
X9          none (u_bitload_ram R180, data edge north)          1,790      506, 634, 542, 108
X10         u_bitload_ram 57 um lower, so that the channel      3,707      1,447, 1,327, 738, 195
            above it is 178 um and the band below 101 um
X11         u_bitload_ram turned R90, data edge east, control   262        27, 69, 94, 72
            edge south, midway between the coefficient
            macros; detailed placement reaches 1,000 sites
X12         X11 with 50 congestion iterations in place of 10    215        21, 32, 96, 66
            (first route only)
X13         X11 with the channel between u_obuf_ram2 and        1,242      182, 528, 261, 271
            u_obuf_ram3 widened to 90 um (first route only)
X14         X11 with turned macros moved by less than a gcell   669        115, 339, 89, 126
            so that their data pins lie in the gcell of
            their edge
==========  ==================================================  =========  =================================

Setup after repair at the global route was -0.94 ns in X10, -0.47 ns in
X11 (TNS -4.88 ns, hold -0.00 ns) and -0.55 ns in X14 (TNS -7.83 ns).
Run V3 read -0.42 ns (TNS -7.00 ns) at the same point and met setup at
sign-off. Nets whose guides cross a macro (scripts/macro_crossings.tcl):
X9 124, X10 212, X11 93, X14 40.

3 Diagnosis and results
=======================

X10 tested whether the channel above u_bitload_ram was short of width
alone. Moving the macro down gave that channel 58 um more and took them
from the band below, and the overflow doubled: the band below then
overflowed, and 212 nets crossed the macro. Both bands were near their
capacity, so widening one at the other's cost does not help
(x10_congestion.png).

X11 removed the cause instead. Turned with its data edge east, the
bit-loading macro no longer shares a channel with the odd coefficients,
and its readers (walker, scatter) lie with the pre-equalizer in one area
east of the west column. Its tie-off edge faces the channel under the
odd coefficients, which now carries only their data and the parser's
traffic, and its control edge faces the band above the even
coefficients, which is narrower than 90 um and held at 5%. The overflow
fell to 262 edges, 85% under X9 and 97% under V3
(x11_congestion.png). Total global-route demand fell from 447,877 to
434,855 track lengths. X11 is the floorplan of commit e0350df and of run
V4 (runs/v4_full_run.rst).

X11's detailed placement first stopped on four registers of the 64-word
line:

::

   [INFO DPL-0035]  u_ifft/u_d64_line/words\[860\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement had left them about 500 um inside the keep-out, beyond
the placer's default reach of 500 sites and 100 rows. With
-max_displacement {1000 200} they were placed at its edge, 486 to 525 um
from where global placement put them. Tie cells that global placement left over
macros moved up to 682 um, against 419 um in X9.

What X11 left falls in two kinds (the router's congestion report after
timing repair, 180 overflow units in 158 gcells):

- 112 units in gcells with no capacity at all. 53 of them lie in one
  column along u_obuf_ram3's west edge (x = 1,338.6 um). That edge is
  at 1,344.60 um, 6.0 um into its 6.9 um gcell, so the data pins, which
  reach 1.06 um into the macro, hold their met4 track at x = 1,345.5 um,
  on the first gcell that lies wholly over the macro. The router placed
  each pin there and overflowed once for each. The others lie on the top
  edges of the turned macros (y = 524.4, 717.6 and 1,752.6 um), which the
  strap pitch fixes.
- 68 units with capacity, 56 of them in the channel under the control
  pins between u_coef_ram_odd and u_obuf_ram2, where the parser lies.

X12 gave the router 50 congestion iterations. Its first route fell from
271 to 215 overflowed edges and took 8 minutes 13 seconds in place of 1
minute 18. The run was stopped after the first route, since the flow
routes three times in this stage. It is not in the flow.

X13 widened the channel between the turned output-buffer macros from 60
to 90 um, moving u_obuf_ram2 west and narrowing the channel under the
control pins. Its first route overflowed on 1,242 edges, with setup at
-3.81 ns before repair, and the run was stopped there. The channel under
the control pins cannot give up width.

X14 moved each turned macro whose data pins crossed a gcell boundary by
less than a gcell, away from its neighbour (u_obuf_ram3 0.26 um west,
u_obuf_ram2 1.64 um west to keep the 60 um channel, u_fft_d128_ram
1.40 um east), until each data edge's pins lay 0.1 um or more inside the
gcell of the edge and that gcell reached at least 0.7 um beyond the
edge. The column along u_obuf_ram3's west edge was gone, but global
placement laid out the output-buffer corner differently, and routes
crossed u_obuf_ram3 and u_obuf_ram1 near the channel between them and
the keep-out's north-west corner (x14_congestion.png): 669 edges. The
rule is kept in this record, not in the flow, because a floorplan change
of a fraction of a micron moves global placement as much as a larger one
and its gain could not be separated from that.

4 Full detailed route on X11 (X15)
==================================

X15 ran flow/detail_route.tcl without ROUTE_WITH_VIOLATIONS on X11's
global route (the database of run V4), at four threads, to see whether
the router's later passes converge on 262 overflowed edges. Its first two
passes ended on 15,369 violations, the same count as V4's at seven
threads:

::

   [INFO DRT-0199]   Number of violations = 15369.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 15376 violations.

It was stopped halfway through its third pass, after 83 minutes, to make
room for the CI run. Whether the later passes converge was not learned.

5 Port buffers at their pins (X16)
==================================

Run V4's sign-off found ctl_data[21]'s port net at 505 fF against
353.4 fF (2.47 ns of slew at its buffer), because timing-driven global
placement had pulled the port's buffer (input562) 446 um from its pin
towards the parser, and scan_in[6] reaching a flip-flop 1 mm away with no
buffer, because the RTL leaves scan_in unread and buffer_ports gave it
none. X16 took commit e0350df with two changes: the scan stitch puts a
buffer of its own behind each scan_in port, and detailed placement moves
each port's buffer back to its pin before its repair. After detailed
placement the buffers of ctl_data[20] to [22] lay within 21 um of their
pins, and scan_in[6] had its buffer 43 um from its pin, below the band
over the turned output-buffer macros.

The global route with the clock trees and repair then overflowed on 274
edges (first route 264), as X11, but setup after repair fell to
-1.49 ns (TNS -6.23 ns), on the control input paths into the parser
(u_ctl_parser/ctl_ready -1.49 ns, u_ctl_parser/in_packet -0.94 ns): the
buffer at the pin now drives the whole wire to the parser's logic, up to
450 um away, inside the input's budget. The change is not in the flow.
The parser's input logic needs to lie near the control pins, or the
wire a repeater, before the buffers can stay at the pins.

6 Timing repair on the final database (X17, X18)
================================================

Run V4's setup miss comes from the route repair's judgement of the nets
it changes (runs/v4_full_run.rst, section 3). X17 tested the fix named
there: flow/route_repair.tcl, unchanged but for its file names, run on
V4's final database with the flow's own extraction of it
(final_ss_100C_1v60.spef and final_ff_n40C_1v95.spef), at five threads
with ROUTE_WITH_VIOLATIONS=1, followed by a fresh extraction of its
result at the slow corner:

::

   Routed         setup   -0.493 ns  hold    0.039 ns  slew    47  capacitance    1
   Sized          setup   -0.493 ns  hold    0.039 ns  slew    40  capacitance    1
   Repaired       setup    0.015 ns  hold    0.051 ns  slew    40  capacitance    1
   Repair: 15 cells new, resized or moved, 78 nets routed again

Its own start (-0.493 ns) equals sign-off's reading of V4 (-0.494 ns).
The fresh extraction of its result, timed in OpenROAD, reads -0.228 ns
(TNS -0.40 ns; u_pre_eq/product_iq[31] -0.23 ns, u_ctl_parser/ctl_ready
-0.13 ns, the parser's clock-gate enable -0.02 ns): 0.27 ns better than
V4, and again 0.24 ns short of what the repair judged. The router ended
on 16,643 violations, about as many as V4's route repair left. X18 runs
the same repair once more on X17's result, to see whether such rounds
converge.

X18 ran the same repair, at eight threads, on X17's result with its
fresh extractions at ss and ff:

::

   Routed         setup   -0.228 ns  hold    0.039 ns  slew    49  capacitance    3
   Sized          setup   -0.228 ns  hold    0.039 ns  slew    41  capacitance    1
   Repaired       setup    0.027 ns  hold    0.051 ns  slew    41  capacitance    1
   Repair: 6 cells new, resized or moved, 49 nets routed again

The fresh extraction of its result reads -0.294 ns (TNS -0.31 ns), on the
same product register, with a twiddle sum of stage pair 1 at -0.02 ns.
The total fell, but the worst path came back worse than the repair
judged it, by 0.32 ns. Repeated rounds of this repair do not converge,
because each round resizes the multiply's cells on nets that it judges
without wires and the new route of those nets then adds the delay back.
The repair needs parasitics for the nets it changes, or a setup margin
of that size, before a final round can close setup. Neither is in the
flow.
