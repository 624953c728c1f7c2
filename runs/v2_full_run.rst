.. ============================================================================
.. v2_full_run.rst    Full build with route repair from a clean checkout
.. ============================================================================

====================================================
Run V2: full build with route repair, clean checkout
====================================================

1 Result
========

Run V2 built both revisions in a fresh clone with an empty build folder,
with ``make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8``, and then ran
``signoff run --record`` on each. It is the first full build with the
gate-by-gate scan order (run H1), the root buffers behind the macro-group
gates (run G1) and the repair on the routed database (run Q1).

The clone started at commit 0fa0276. Its make was stopped during detailed
routing, because the script that was to stop it after that stage took
the creation of the stage's time file for its end. Commit bbaf453 (the
route repair stage) was pulled and make signoff started again in the same
folder. The content stamps kept synthesis through the global route and
the detailed route was made again from the start. The route repair then
stopped with signal 11 in repair_timing (run Q1, section 3), so commit
e886bfc was pulled and make signoff started a third time, from the route
repair onwards. Every result of the run therefore comes from committed
files, and the stages from synthesis to the detailed route are those of
commit 0fa0276, whose inputs the two later commits do not change.

The global route and the detailed route were byte for byte those of run
G1, which had made them at four threads from copies of H1's earlier
stages.

Setup and hold are now met in both modes at every corner, no pin is over
its limit at tt or ff, and the clock checks pass. Both ``--record`` runs
ended SIGNOFF OPEN, the base with 22 checks passed and the revision with
23, on the overflowing global route and what follows from it. The runs
inside make signoff had been made before the pending rows and the
recorded figures were renewed, and failed on the slack row, under which
nothing failed any more, and on the record of V1's setup slack.

2 Figures
=========

The table compares the release build V1 with V2. Sign-off figures are
from the ``--record`` runs.

==========================================  ==============  ==============
Figure                                      V1              V2
==========================================  ==============  ==============
Global-route overflow, after repair         8,345           8,015
Router violations after two passes          27,568          27,056
Router violations after route repair                        27,468
Cells changed by the route repair                           229
Nets routed again by the route repair                       467
Router markers in sign-off                  17,087          17,189
Shorts in sign-off's routing check          5,291           5,432
DRC markers                                 10,190          9,626
LVS shorts                                  1,373           1,351
Wires touching a macro's inner met1         13,474          9,954
Antenna nets                                794             791
Setup at ss, func (ns)                      -0.878          +0.047
Setup at ss, shift (ns)                                     +0.335
Hold at ss (ns)                             -0.040          +0.204
Hold at tt (ns)                             -0.064          +0.096
Hold at ff (ns)                             -0.057          +0.034
Pins over slew at ss                        1,114           118
Pins over slew at tt and ff                 193, 22         0, 0
Pins over capacitance at ss                 3               1
Clock pins over slew at tt                  1               0
SRAM capture lateness, worst corner (ns)    0.020           0.014
Cell area (um2)                             758,102         751,939
Utilization routed                          50.5%           50.1%
Wire length (m)                             3.42            3.38
Power at tt, workload (mW)                  150.4           148.8
IR drop, VSS and VDD                        0.93%, 0.67%    0.92%, 0.67%
Base sign-off, checks passed                21              22
Revision sign-off, checks passed            22              23
==========================================  ==============  ==============

3 Open at the end of V2
=======================

The worst pin over slew is the sample clock's port net. Its root buffer,
sample_clk_root, is inserted beside the pin by flow/cts.tcl, and the tree
builder then moves it, as it moves every clock net's driver, to the centre
of its sinks at (1575, 979) um, 940 um from the pin on the east edge. The
core clock's moved heads get spokes with repeaters afterwards, but the
sample root gets none, so the port drives 356.5 fF (limit 353.4 fF) and
the buffer's input sees 1.54 ns. A buffer at the pin with a repeated wire
to the root is the fix that this points to. It was not made. The
other 117 pins lie between 1.00 and 1.37 ns. They are on nets that
detour round full channels (twiddle tables of stage pairs 2 and 3, the
output FIFO, the status queue) and on one branch of the IFFT's clock
tree, whose leaf buffers see 1.09 to 1.12 ns. The route repair sized
drivers until OpenROAD's own extraction put them within the limit, and
sign-off's extraction reads these pins slightly higher. Clock tree cells
were left at their size.

The worst setup path at ss (+0.047 ns) lies in the sample domain. It
runs from u_out_fifo/head_first through the sample unit's start compare
and back into the output FIFO, along chains of wire buffers, because
most of u_tx_sample's cells lie between x = 500 and 1,000 um, over a
millimetre from the FIFO and the transmit pins. Its placement was not
traced. The worst core-clock path is the pre-equalizer's complex
multiply (+0.048 ns), and the worst hold path at ff a register pair in a
twiddle unit (+0.034 ns). The paths are in v2_worst_paths.rst. The global
route is G1's, and its congestion map is v2_congestion.png.

Routing, DRC, LVS and antennas stay open on the overflowing global route,
as in V1.

4 Stage times
=============

The stage times of the base at eight threads are listed below.

==============================  ===========
Stage                           Time (s)
==============================  ===========
Synthesis                       94
Floorplan, scan, power grid     8
Global placement                668
Detailed placement              75
Clock trees                     321
Global route and repair         1,095
Detailed route                  1,338
Route extraction                70
Route repair                    699
Final database and parasitics   160
==============================  ===========

The make signoff that completed took 5,799 s from the route repair on,
its two sign-off runs included, and each ``--record`` run about 25
minutes at six threads beside it.
