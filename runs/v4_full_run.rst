.. ============================================================================
.. v4_full_run.rst    Full build of the floorplan with the turned bit-loading macro
.. ============================================================================

==================================================================
Run V4: full build with the bit-loading macro turned east
==================================================================

1 Result
========

Run V4 is the first full build of the floorplan of run X11
(runs/x10_bitload_east.rst): the three delay-line macros in a row along
the south edge and u_bitload_ram turned with its data edge east. It ran
in a build folder of its own at seven threads, from the synthesis of
commit 3051827 (unchanged since) through ``make all
ROUTE_WITH_VIOLATIONS=1 THREADS=7``, then ``make eco eco_views eco_gds``
at four threads, ``signoff run --record`` on each revision, and ``make
final_checks clock_report_routed``.

The build started from X11's working files, which commit e0350df holds
with comments changed and two unused variables removed. Before the
rounding revision and the sign-off runs, the folder was moved to commit
e0350df and ``make all`` was run again: the floorplan and detailed
placement stages ran again on the changed scripts and wrote databases
equal byte for byte to the first ones, so the content stamps kept every
later stage. Every result of V4 therefore comes from the committed files
of e0350df at seven threads.

The base's ``--record`` run ended SIGNOFF FAIL, with 21 checks passed,
six open on their pending rows (mutants, routing, antenna, drc, lvs,
electrical) and one failed: slack, with setup at ss in mode func at
-0.494 ns on 3 of 24,046 endpoints (0.567 ns in all). The setup miss is
not on a pending row, since V3 met setup. Its cause is traced in section
3. The revision's record is in section 4.

2 Figures
=========

Sign-off figures are from the ``--record`` runs; V3's from its record
(runs/v3_full_run.rst).

==========================================  ==============  ==============
Figure                                      V3              V4
==========================================  ==============  ==============
Global-route overflow, after repair         8,015           262
Router violations after two passes          27,056          15,369
Router violations after route repair        27,551          16,585
Router markers in sign-off                  17,118          15,502
Shorts in sign-off's routing check          5,553           4,166
DRC markers                                 9,621           6,491
LVS shorts                                  1,329           1,306
Wires touching a macro's inner met1         9,954           0
Antenna nets                                793             670
Setup at ss, func (ns)                      +0.048          -0.494
Setup at ss, shift (ns)                     +0.339          +0.973
Hold at ss (ns)                             +0.209          +0.244
Hold at tt (ns)                             +0.098          +0.095
Hold at ff (ns)                             +0.033          +0.041
Pins over slew at ss                        58              47
Pins over slew at tt and ff                 0, 0            2, 1
Pins over capacitance at ss                 1               1
Ports without a buffer                      0               1
Clock check                                 pass            pass
Port skew (ns)                              0.429           0.398
Cells placed                                65,777          65,640
Cell area (um2)                             752,281         751,307
Wire length (m)                             3.37            3.08
Power at tt, workload (mW)                  148.8           147.7
IR drop, VSS                                0.92%           0.96%
Base sign-off, checks passed                22              21, slack failed
==========================================  ==============  ==============

The router's first two passes left 43% fewer violations than V3's, and
no wire now touches a macro's inner met1: the global route crosses no
macro except at its pins. The grid check passed 7 of 7 items with the
three turned 256-word macros on their own grids.

3 Setup: the route repair's judgement
=====================================

The route repair (flow/route_repair.tcl) read the routed design at
-0.495 ns, sized drivers for slew, and ended its timing repair at
-0.002 ns:

::

   Routed         setup   -0.495 ns  hold   -0.005 ns  slew  1149  capacitance    2
   Repaired       setup   -0.002 ns  hold    0.050 ns  slew    54  capacitance    1

Sign-off then read -0.494 ns on u_pre_eq/coef_q[2] to
u_pre_eq/product_iq[31] (runs/v4_worst_paths.rst). The same path timed
in OpenROAD on the final database with the flow's own extraction
(build/flow/final_ss_100C_1v60.spef) reads -0.493 ns, and with sign-off's
extraction -0.494 ns, so the two extractions agree. Before the repair,
on the routed database and its extraction, the endpoint read -0.238 ns
by another path. The repair sized cells along the multiply up (a22oi_2
to a22oi_4, maj3_1 to maj3_4, o211a_1 to o211a_4 and more), and the
repair script says that a net whose driver it changes is judged without
its wire until the next extraction (EST-0027). Those nets are the ones
the repair works on, so it saw them faster than they are, and the final
extraction, with their wires back and the larger cells' input
capacitance on the stage before, took the multiply 0.49 ns past its
limit. In V3 the same judgement fell the other way (-0.114 ns in the
repair, +0.048 ns at sign-off), which is why it was not seen.

The same repair run again on the final database and its extraction
(run X17, runs/x10_bitload_east.rst) started at -0.493 ns, judged
+0.015 ns, and read -0.228 ns on a fresh extraction; a third round (X18)
judged +0.027 ns and read -0.294 ns. Rounds of this repair do not
converge: it needs parasitics for the nets it changes, or a setup
margin of about 0.3 ns. Neither is in the flow yet.

4 Rounding revision
===================

The rounding change was applied to V4's base by ``make eco``: 199 cells
added, 2 sized, none moved, 328 nets routed again, 16,842 router
violations after its route (build/eco's figures). ``make eco_test``
passed (mean output error -0.0012 LSB against -0.4931 LSB truncated).
Its ``--record`` run ended SIGNOFF FAIL with 22 checks passed: slack
failed on the base's miss (-0.495 ns, the same 3 endpoints), and
mutants, routing, antenna, drc, lvs and electrical were open on their
rows. Its rtl check passed 7 of 7 items this time, and frozen 6 of 6.

==========================================  ==============  ==============
Revision figure                             V3              V4
==========================================  ==============  ==============
Router markers in sign-off                  17,183          15,576
Shorts in the routing check                 5,601           4,247
DRC markers                                 9,654           6,547
LVS shorts                                  1,358           1,345
Antenna nets                                794             672
Setup at ss, func (ns)                      +0.043          -0.495
Hold at ss (ns)                             +0.210          +0.244
Hold at tt (ns)                             +0.098          +0.096
Hold at ff (ns)                             +0.033          +0.041
Pins over slew at ss                        63              53
Pins over slew at tt and ff                 0, 0            2, 1
Pins over capacitance at ss                 1               2
Cell area (um2)                             n/a             752,890
==========================================  ==============  ==============

One of the two pins over capacitance is a new rounding cell,
u_pre_eq/eco_g_round[1].g_bit[10].u_sum (50.3 fF against 45.8 fF),
although the change sizes its new cells on placement parasitics.

5 Project checks
================

``make final_checks`` on the base's final database passed: the reset
check in its three cases, the scan shift of all 10,693 flops in nine
chains, the floorplan check (utilization 50.0%, seven macros turned,
narrowest data channel 60.0 um, 416 capture registers within 22.1 um)
and the room for the rounding change (setup slack 8.948 ns at ss,
density 59.7% within 60 um of the output stage against at most 60%,
every leaf with room for four sinks). The density is close to its
limit; V3 had 43.6%.

``make clock_report_routed`` stopped after its first corner with exit
status 2 and no message the first time, while the machine carried about
16 threads. Run again alone, it passed at all three corners: the latest
capture register 0.053 ns after its macro pin (u_fft_d512_ram clk0 at
ss), core clock skew 0.946 ns at ss across 10,438 sinks.

``make eco_checks`` passed: reset check, scan shift and floorplan check
on the revision, worst setup slack 2.026 ns and hold 0.283 ns at the
changed registers. Its room report, which reads the same figures after
the change, gives 2.530 ns and 61.1% on the revision, where the change
has used the room; the limits of specification 8 hold for the base.

6 Stage times
=============

Stage times of the base at seven threads. Global-route trials X12 to X14
and a full detailed route (X15) ran beside it at three or four threads
each.

==============================  ===========
Stage                           Time (s)
==============================  ===========
Floorplan, scan, power grid     12
Global placement                933
Detailed placement              73
Clock trees                     515
Global route and repair         986
Detailed route                  1,807
Route extraction                82
Route repair                    1,245
Final database and parasitics   224
Base ``--record`` run           2,786
==============================  ===========
