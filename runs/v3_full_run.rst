.. ============================================================================
.. v3_full_run.rst    Full build on a new machine from a clean checkout
.. ============================================================================

=======================================================
Run V3: full build from a clean checkout, new machine
=======================================================

1 Result
========

Run V3 rebuilt both revisions on a replaced machine, with no earlier build
folder, in a fresh clone with ``make signoff ROUTE_WITH_VIOLATIONS=1
THREADS=8``, and then ran ``signoff run --record`` on each. It is the
first full build with the route repair's 0.9 ns sizing target (run Q3)
and the first with the rounding change's cell sizing.

The clone started at commit fbb9c89. Commit fa4e965, which moves the
sizing procedures to flow/drive_size.tcl and sizes the rounding change's
new cells, was pulled before the route repair began. The first version
of that sizing matched no cell, because it listed the cells in the
database's names and the timer drops their escapes, so the make was
stopped during the rounding change's route, commit f12f008 was pulled,
and make signoff was started again in the same folder. The content stamps
kept every stage up to the detailed route. The route repair and its
extraction ran again because the stamp's file list had grown, and wrote
a database equal byte for byte to the first one, so the final database,
views and GDS were kept. Every result of the run therefore comes from
committed files, and the base's stages are those of commit f12f008.

The global and detailed routes are again byte for byte those of runs G1
and V2, and the route repair's figures equal run Q3's (243, 55, 13 and 1
drivers sized up in four rounds, 321 cells changed, 664 nets routed
again), so V3 confirms on a new machine that the flow repeats exactly at
a fixed thread count.

The base ``--record`` run ended SIGNOFF OPEN with 22 checks passed, open
on mutants, routing, antenna, drc, lvs and electrical, each under a
pending row. The revision's ``--record`` run ended SIGNOFF FAIL, with 22
checks passed, the same six open and one failed: its rtl check reported
1,985 of 10,634 registers whose next states differ from the patched RTL,
with 68 RTL registers and 23 netlist registers left without a partner,
all in units that the rounding change does not touch
(u_ctl_parser.bitload_ms, u_ctl_parser.rolloff_reg, bin_bits). The
sign-off run of the same revision inside make signoff, on the same files
in the same folder, passed that check (7 of 7 items, 794 of 32,177
compare points on 20,000 random cycles). The failing run had six items
where the passing one had seven, and took 4,282 s against 2,150 s while
the machine carried about 16 runnable threads on 15 cores. The cause
inside the tool was not traced. The base's rtl check passed in both of
its runs.

2 Figures
=========

The table compares V2 with V3. Sign-off figures are from the
``--record`` runs.

==========================================  ==============  ==============
Figure                                      V2              V3
==========================================  ==============  ==============
Global-route overflow, after repair         8,015           8,015
Router violations after two passes          27,056          27,056
Router violations after route repair        27,468          27,551
Router markers in sign-off                  17,189          17,118
Shorts in sign-off's routing check          5,432           5,553
DRC markers                                 9,626           9,621
LVS shorts                                  1,351           1,329
Wires touching a macro's inner met1         9,954           9,954
Antenna nets                                791             793
Setup at ss, func (ns)                      +0.047          +0.048
Setup at ss, shift (ns)                     +0.335          +0.339
Hold at ss (ns)                             +0.204          +0.209
Hold at tt (ns)                             +0.096          +0.098
Hold at ff (ns)                             +0.034          +0.033
Pins over slew at ss                        118             58
Pins over slew at tt and ff                 0, 0            0, 0
Pins over capacitance at ss                 1               1
Cell area (um2)                             751,939         752,281
Wire length (m)                             3.38            3.37
Power at tt, workload (mW)                  148.8           148.8
IR drop, VSS                                0.92%           0.92%
Base sign-off, checks passed                22              22
Revision sign-off, checks passed            23              22, rtl failed
Revision router markers                     17,159          17,183
Revision shorts in the routing check        5,484           5,601
Revision DRC markers                        9,653           9,654
Revision LVS shorts                         1,378           1,358
Revision pins over slew at ss               120             63
Revision pins over slew at tt               2               0
Revision pins over capacitance at ss        2               1
Revision sizing steps on new cells          0               2
==========================================  ==============  ==============

3 Open at the end of V3
=======================

Of the 58 pins over slew at ss, the worst are the sample clock's port net
and its root buffer (1.55 ns at sample_clk_root/A, 359.4 fF on the port
against 353.4 fF), as in V2. The others are the leaf buffers of one branch
of the IFFT's clock tree and drivers that have no larger size (run Q3).
Routing, DRC, LVS and antennas stay open on the overflowing global route.
The mutation score is unchanged (25 of 30 in the 'all' draw), and the
'tool:' row was tried again in this run with the same result.

4 Stage times
=============

The stage times of the base at eight threads are listed below. Two
global-route trials (runs X4 and X5) ran beside the placement and the
routing at six and four threads, so these are longer than V2's.

==============================  ===========
Stage                           Time (s)
==============================  ===========
Synthesis                       127
Floorplan, scan, power grid     9
Global placement                720
Detailed placement              63
Clock trees                     507
Global route and repair         1,313
Detailed route                  1,724
Route extraction                74
Route repair                    1,053
Final database and parasitics   209
==============================  ===========
