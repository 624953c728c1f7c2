.. ============================================================================
.. g1_group_gates.rst    A root buffer behind each macro-group gate
.. ============================================================================

==================================================
Run G1: a root buffer behind each macro-group gate
==================================================

1 Result
========

The routed trial of run H1 missed hold by 0.491 ns at ss at the write data
of u_coef_ram_odd, because the coefficient group's clock gate drove the
port buffers of both coefficient macros by itself. flow/cts.tcl now puts
a clkbuf_16 beside each gate that clocks only macros and their capture
registers (the output buffer, coefficient and bit-loading groups), and
that buffer drives the wires to the port buffers and their repeaters.
Run G1 took the files of commit 47e78ec (with H1's scan order) with that
change. Its stages up to detailed placement are H1's, copied, and it ran
from the clock trees through the final database at four threads in a
second build folder. Sign-off's slack, electrical and clocks checks then
ran on it alone. Hold is met at ss and tt, one endpoint misses at ff, no
clock pin is over its slew limit, and setup improved, so the change is
kept.

==========================================  ========  ========  ========
Figure                                      R3 (V1)   H1        G1
==========================================  ========  ========  ========
Overflow after repair and reroute           8,345     7,941     8,015
Setup after repair, route RC (ns)           -0.63     -0.58     -0.42
Hold after repair, route RC (ns)            -0.20     -0.33     -0.03
Router violations after two passes          27,568    27,506    27,056
Antenna nets (router)                       794       799       798
Setup at ss, extracted (ns)                 -0.878    -0.515    -0.466
Setup endpoints missed at ss                52        65        21
Setup TNS at ss (ns)                        -14.58    -8.80     -2.91
Hold at ss, extracted (ns)                  -0.040    -0.491    met
Hold at tt, extracted (ns)                  -0.064    -0.267    met
Hold at ff, extracted (ns)                  -0.057    -0.136    -0.022
Pins over slew at ss                        1,114     not run   1,128
Pins over capacitance at ss                 3         not run   5
Clock pins over slew at tt                  1         not run   0
==========================================  ========  ========  ========

2 Diagnosis and change
======================

In H1 the coefficient group's gate (u_clock_gate_coef, an sdlclkp_4)
stood between the two coefficient macros, which lie at the two ends of
the west column about 1,300 um apart, and drove the first repeater of each
wire itself. Routed, that net took 258 fF and its slew was 1.16 ns at ss,
so the macro's clock pin arrived 1.38 ns after the clock of its
write-data register. With the new buffer the gate drives a few microns of
wire, and the buffer's net has 265 fF at 0.414 ns of slew at ss:

::

    2  265.1618  0.4140  0.4971  4.3300 ^ clkgroup_u_clock_gate_coef_u_cell/X
       (sky130_fd_sc_hd__clkbuf_16)

The same gate of the output buffer group had 403 fF against its limit of
334 fF in R3, and no gate output is over capacitance in G1.

3 Not checked
=============

The worst setup path of G1 is now the MAC's ctl_valid into the parser's
clock gate enable (-0.466 ns at ss, 21 endpoints in all), and its one
hold miss lies inside an IFFT register delay line at ff (-0.022 ns). The
slew misses are still on nets that detour round full channels (worst
3.27 ns on a twiddle table of stage pair 3). None of these was traced.
G1's GDS, views and the other sign-off checks were not made, and the
clocks check now finds nothing under the clocks row of signoff/pending,
which describes the release's database and stays until the next full
run.
