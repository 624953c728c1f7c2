.. ============================================================================
.. r2_combined.rst    Second routed pass with the new mapping and adjustments
.. ============================================================================

===========================================================
Run R2: second routed pass, and the rounding revision on it
===========================================================

1 Result
========

Run R2 rebuilt the block from committed files (flow of commit 2c65fbf, the
synthesis mapping of run S2c and the layer adjustments of run RC2) in
build/ at eight threads, with ROUTE_WITH_VIOLATIONS=1, through the GDS and
the views. The global route still overflows, so the route is a first pass
again, and the full sign-off run ended open, with every failure on a row
of the pending list. The rounding revision's ECO ran on R2's final
database.

=====================================  ==========  ==========
Figure                                 R1          R2
=====================================  ==========  ==========
Cells synthesized                      87,781      54,788
Placed utilization, final (%)          53.0        50.6
Overflow after repair and reroute      25,405      11,079
Setup after repair, route RC (ns)      -0.61       -0.74
Router violations after two passes     67,230      29,461
Antenna nets over the rule (sign-off)   784         764
Setup at ss, extracted (ns)            -0.481      -0.665
Hold, extracted (ns)                   -0.048      -0.417 (ss)
Pins over slew at ss                   423         1,229
=====================================  ==========  ==========

Of the overflow, most lies on the 179 nets whose guides run more than
15 um inside a macro: 51 round the IFFT's delay lines, 42 across
u_obuf_ram1 (21 of them the window unit's), 30 across u_obuf_ram3, 25
across u_bitload_ram and 17 across u_obuf_ram2. The congestion map is
r2_congestion.png.

The R2 overflow reads higher than run P9-GR's 7,615 because the met1
adjustment now counts the tracks that pin access takes (0.59 against
0.45), so the router sees 27% fewer met1 tracks. By layer after the first
route: met1 2,992, met2 5,002, met3 1,726 and met4 1,147.

Stage times at eight threads: synthesis 103 s, global placement 695 s,
detailed placement 67 s, clock trees 463 s, global route stage 1,328 s,
detailed route 1,638 s, finish 183 s, GDS 41 s.

2 Sign-off run
==============

``signoff run signoff/urchin_otx.toml --record -j 6`` on R2's database
passed lock, design, size, bench (15 of 15), structure, grid, crossings
(9 of 9), placement, coverage, equiv, parasitics, corners, macros,
constrained, exceptions, clocks (16 of 16), sdc, gatesim (22 of 22),
power, ir and rtl. The rtl check proved all but 669 of 32,162 compare
points, which rest on 20,000 random cycles (the Booth-mapped twiddle
products). These checks failed, each on its pending row:

- slack: setup -0.665 ns at ss on 23 endpoints, from
  u_ifft/g_pair[0].u_stage_pair/second_i[9] to the twiddle product
  product_ic_low[19]; hold -0.417 ns at ss on 66 endpoints, the worst from
  the pre-equalizer's write-data registers into u_coef_ram_odd's din0,
  whose clock arrives 1.2 ns after theirs; hold -0.316 ns at tt and -0.172
  ns at ff on 117 endpoints, most into scan inputs;
- electrical: 1,229 pins over the 1 ns slew limit at ss, the worst 4.19
  ns in the twiddle table of stage pair 3, and 7 over capacitance;
- antenna: 764 nets (no diode repair in a first pass);
- routing: 17,841 markers, met1 spacing 4,943 the largest class;
- lvs: 1,313 shorts and 13,193 places where a wire touches a macro's
  inner met1, where the route crossed macros;
- mutants: 25 of 30 in the 'all' draw (its tool row).

3 Own checks on the final database
==================================

``make final_checks`` and ``make clock_report_routed`` passed on R2's
final database: the four-state reset check in three cases, the scan shift
through all nine chains (10,693 flops), the floorplan check (utilization
50.6%, 416 capture registers at most 27.2 um from their pins, channels of
60 um at the narrowest) and the room for the rounding change (slack 8.762
ns, density 42.1%, 28 registers on 8 clock nets, every leaf with room for
four more).

The clock report read extracted parasitics at each corner. Every SRAM
capture register was clocked within 0.029 ns of its macro pin (limit 0.10
ns). The core clock's sinks spread over 2.557 ns at ss (4.695 to 7.252
ns), 1.392 ns at tt and 0.849 ns at ff, because the trunks were routed
without their rule and detoured round the overflowing channels.

4 Rounding revision
===================

``make eco eco_views eco_gds ROUTE_WITH_VIOLATIONS=1`` ran the ECO on R2's
final database. The cone copy took 195 cells of the patched netlist's
pre-equalizer, the stage added 199 cells (four flip-flops) and moved
none, and it rerouted 329 nets, with 29,642 router violations against
the base's 29,461. Setup at ss on extracted parasitics stayed at -0.66 ns
(TNS -5.61 against -5.53 ns).
