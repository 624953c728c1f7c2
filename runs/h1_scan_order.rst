.. ============================================================================
.. h1_scan_order.rst    Scan chains stitched gate by gate
.. ============================================================================

=============================================
Run H1: scan chains stitched gate by gate
=============================================

1 Result
========

Every hold miss of run R3 after routing is a scan link, a flop's Q pin
straight into the next flop's SCD pin, between flops on two different
gated clock trees. flow/stitch.tcl now chains the flops of one clock gate
together within each of the nine regions, gate after gate. Run H1 took
the files of commit 93258f4 with that change and ran from global
placement through the global route stage with ROUTE_WITH_VIOLATIONS=1 at
three threads in a second build folder, then through the detailed route
and the final database at four threads, and sign-off's slack check ran on
it alone. The links between trees fell from 1,173 to 27, and no scan
input misses hold any more, so the change is kept. The routed run has
hold misses of its own elsewhere, listed in section 3.

=========================================  ========  ========
Figure                                     X1 (R3)   H1
=========================================  ========  ========
Scan links between two gated trees         1,173     27
Setup after the clock trees (ns)           -0.00     0.00
Hold after the clock trees (ns)            +0.05     +0.05
Overflow, first route                      8,090     7,839
Overflow after repair and reroute          8,345     7,941
Setup after repair, route RC (ns)          -0.63     -0.58
TNS after repair (ns)                      -16.26    -6.19
Hold after repair, route RC (ns)           -0.20     -0.33
Router violations after two passes         27,568    27,506
Setup at ss, extracted (ns)                -0.878    -0.515
Setup endpoints missed at ss               52        65
Hold at ss / tt / ff, extracted (ns)       -0.040 /  -0.491 /
                                           -0.064 /  -0.267 /
                                           -0.057    -0.136
Hold misses into scan inputs, ss/tt/ff     5/16/29   0/0/0
=========================================  ========  ========

A link counts when the flop that drives an SCD pin, directly or through
buffers, hangs below another clock gate than the flop that it feeds, each
traced up its clock net to the first gate or to the clock pin. Both counts
were taken on the databases after the clock trees (10,684 links each).
The scan shift simulation passed on H1's placed database (10,693 flops on
nine chains).

2 Diagnosis and change
======================

The worst hold miss of R3 at tt is typical:

::

    u_minislot_walker/sym_cp_len[6]$_DFFE_PN0P_/Q
      -> u_tx_window/window_event_word[0]$_DFF_P_/SCD     -0.064 ns
    launch leaf clkbuf_leaf_14_u_minislot_walker/gated_clk  2.590 ns
    capture leaf u_tx_window/clkbuf_split12765              3.086 ns

The chains were stitched in a serpentine through 40 um bands of each
region, by position alone, so neighbouring flops of two units were
chained wherever their units met. Between two gated trees the arrival
differs by up to half a nanosecond, while a scan link has no logic to
hold it. Repair at the global route fixed such links with 50 ps of
margin, and the detailed route's parasitics then left 5 to 29 of them
short at each corner. Within one gate's tree the leaves are balanced to
the tree's own mean, so a link between two of its flops sees far less
skew. The regions and chain lengths are unchanged, and the 27 links left
are the steps from one gate's flops to the next.

3 New misses and what was not checked
=====================================

The routed H1 misses hold on other paths. The worst, at every corner, is
the write data of u_coef_ram_odd (u_pre_eq/coef_odd_wdata[16] into
din0[16], -0.491 ns at ss). The coefficient group's clock gate drives the
clock ports of both coefficient macros, at opposite ends of the west
column, through one net of 258 fF with a slew of 1.16 ns at ss, so the
macro's clock pin arrives 1.38 ns after its write-data register's. The
others are cb_valid into the scatter (-0.072 ns at ss), and functional
links from the IFFT's last stage pair into the window unit and from the
walker into the scatter (-0.034 to -0.011 ns), between gated trees whose
clock nets detour on the overflowing route. None of them is a scan link,
and only the first was traced.

At the global route, H1's worst hold after repair was such a functional
path (out_i[9] into stage_write_i[8], -0.33 ns at ss), whose trees
arrived 4.48 and 5.71 ns after the clock pin on the global route's
parasitics, and hold repair ended with RSZ-0064 (not every check repaired
within its margin). Only the slack check of sign-off ran on H1. Its GDS,
views, the crossing check with the new chains and the full sign-off run
were not made.
