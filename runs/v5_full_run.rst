.. ============================================================================
.. v5_full_run.rst    Setup after routing: useful skew and a truthful repair
.. ============================================================================

=====================================================================
Runs V5 to V8: setup after routing
=====================================================================

1 Result
========

Run V4 missed setup at ss by 0.494 ns on the pre-equalizer's complex
multiply, and its route repair had judged the same path at -0.002 ns. Runs
V5 to V8 close that gap in four steps, each on the database of the step
before, and each judged on the flow's own extraction of the final
database:

==========  ==========================================================  =====================
Run         Change                                                      Setup at ss after it
==========  ==========================================================  =====================
V4          (commit e0350df)                                            -0.494 ns (sign-off)
V5          product registers 0.4 ns late at the tree, global-route     -0.239 ns (sign-off)
            repair to +0.2 ns, route repair without pin swaps, port
            buffers at their pins
V6          route repair: later clocks for the last short registers,    -0.07 ns
            0.20 ns of hold allowed a step
V7          the same with 0.10 ns allowed, and clock leaves over        -0.004 ns
            0.15 ns of slew at ss split
V8          route repair keeps 0.15 ns of setup (not kept)              -0.009 ns
==========  ==========================================================  =====================

V5 ran ``make all ROUTE_WITH_VIOLATIONS=1 THREADS=8`` of commit fe38aa3
in V4's build folder, whose synthesis, floorplan and placement stages
(seven threads) matched the commit's content stamps, so the clock trees,
global route and detailed route ran again at eight threads. V6, V7 and
V8 each started from a copy of V5's folder and ran the route repair,
finish, views and GDS again at six threads, because only
flow/route_repair.tcl had changed. V7 was
recorded: ``make eco eco_views eco_gds`` at three threads,
``signoff run --record`` on each revision at six threads, and ``make
final_checks clock_report_routed eco_test eco_checks``.

2 Causes and fixes
==================

2.1 The multiply's logic depth (V5)
-----------------------------------

The pre-equalizer's path from a coefficient register to a product
register runs through about 30 gates, 12.9 ns of the 13.33 ns cycle at ss
(runs/v4_worst_paths.rst). The sums behind the products had 0.73 ns to
spare and the paths into the products needed 0.49 ns, so flow/cts.tcl now
gives each leaf's product registers a clkbuf_16 of their own and pads its
input until they clock 0.4 ns after the rest of their leaf. The tree step
printed::

    Balanced 22 groups with 22 pads (0.292 ns each): means 5.008 to 5.347 ns
    Useful skew: 131 product registers on 22 leaf buffers, 22 pads

and the product registers' mean clock arrival was 5.093 ns against 4.568
ns for the coefficient and sum registers, 0.52 ns later at the tree's
placement parasitics. After routing, no product path was among the
misses.

2.2 The repair's judgement (V5)
-------------------------------

Run X19 (runs/x19_repair_judgement.rst) showed that all of the route
repair's misjudgement came from pin swaps, so the repair now resizes only.
In V5 it judged its result at -0.229 ns and the final extraction read
-0.24 ns: the two now agree.

2.3 Port nets (V5)
------------------

Input ports whose only load is no buffer, or whose load sees over 0.9 ns
of slew at ss, get a buf_8 at their pin in the route repair. V5 added four:
ctl_data[19] and ctl_data[30] (2.78 and 2.55 ns of slew at their
inland buffers, the port nets' detours in the control channel), scan_in[6]
(no buffer) and test_mode (five loads). Sign-off's port buffer and port
capacitance items passed in V5, where V4 had failed both.

2.4 The last short registers (V6, V7)
-------------------------------------

V5's remaining misses were the ends of the IFFT twiddle sums' ripple
carry (sum_high_i[18] to [21] of stage pair 1, -0.24 ns), whose path runs
through 14 maj3_4 cells with little wire. Sizing cannot shorten it, but
those registers' own outputs had 0.32 ns to spare and their inputs held
with 0.22 ns at ff. The route repair now gives a register that is still
short after sizing a later clock: a buffer between its leaf and its clock
pins, one more at a time, while its outputs and its data inputs keep room.
A trial of that step on V5's database with clkbuf_2 gave only 0.06 ns a
step with one flop as its load, so the steps are clkbuf_1, the tree's pad
cell. In V6 an allowance of 0.20 ns of hold a step at ff stopped the
worst group at -0.06 ns with 0.24 ns of hold left. With 0.10 ns allowed
(V7), eight buffers brought every group over the margin, and hold repair
kept hold at +0.05 ns. The final extraction read
-0.004 ns on one endpoint: the parser's clock-gate enable, from the
sts_ready port through the status queue, which the reroute after the
repair had lengthened by 0.06 ns.

2.5 Clock slew at a leaf (V7)
-----------------------------

V5's sign-off failed its clock check at tt: 13 clock pins of the IFFT's
64-word register line at up to 185.8 ps against 150 ps, on one leaf that
spread over 320 um beside the keep-out. Those pins read 197 ps at ss. The
route repair now gives a leaf whose flops see over 0.15 ns at ss a copy of
its buffer on the same parent, which takes the farther half of the flops.
V7 split four leaves::

    Clock leaf clknet_leaf_334_u_ifft\/gated_clk: 0.152 ns of slew, 8 of 15 flops to a copy of its buffer
    Clock leaf clknet_leaf_335_u_ifft\/gated_clk: 0.201 ns of slew, 7 of 13 flops to a copy of its buffer
    Clock leaf clknet_leaf_336_u_ifft\/gated_clk: 0.201 ns of slew, 8 of 15 flops to a copy of its buffer
    Clock leaf clknet_leaf_340_u_ifft\/gated_clk: 0.179 ns of slew, 5 of 9 flops to a copy of its buffer

2.6 Margin for the reroute (V8)
-------------------------------

V7's repair left the parser's clock-gate enable at +0.06 ns by its own
figure, and the reroute took it to -0.004 ns. V8 asked the repair for
0.15 ns. Sizing brought that enable no further than +0.076 ns, since its
path starts at the sts_ready port with 6.7 ns of input delay and ends at
a gate that clocks 2.6 ns before the registers, and the reroute took it
to -0.009 ns. The margin buys nothing that the reroute does not take back,
so it was not kept, and the flow keeps 0.05 ns. V8 was not recorded in
sign-off.

3 Figures
=========

Sign-off figures are from the ``--record`` runs of V4, V5 (base only) and
V7; the route repair's own figures and the flow's final extraction are
from each run's logs.

==========================================  ==============  ==============  ==============
Figure                                      V4              V5              V7
==========================================  ==============  ==============  ==============
Global-route overflow, after repair         262             261             261
Router violations after two passes          15,369          15,695          15,695
Route repair's setup figure (ns)            -0.002          -0.229          +0.060
Flow's final extraction, setup (ns)         -0.493          -0.24           -0.004
Router violations after route repair        16,585          15,932          15,914
Router markers in sign-off                  15,502          14,914          14,898
Shorts in sign-off's routing check          4,166           3,871           3,867
DRC markers                                 6,491           6,310           6,303
LVS shorts                                  1,306           1,384           1,385
Antenna nets                                670             700             697
Setup at ss, func (ns)                      -0.494          -0.239          +0.096
Setup at ss, shift (ns)                     +0.973          +0.503          +0.485
Hold at ss (ns)                             +0.244          +0.153          +0.150
Hold at tt (ns)                             +0.095          +0.060          +0.055
Hold at ff (ns)                             +0.041          +0.045          +0.045
Pins over slew at ss, tt, ff                47, 2, 1        403, 95, 42     374, 99, 27
Pins over capacitance at ss                 1               3               6
Ports without a buffer                      1               0               0
Clock pins over 150 ps at tt                0               13 (185.8 ps)   15 (160.6 ps)
Port skew (ns)                              0.398           0.280           0.279
Cells placed                                65,640          65,634          65,646
Cell area (um2)                             751,307         752,050         752,180
Wire length (m)                             3.08            3.11            3.11
Power at tt, workload (mW)                  147.7           148.0           148.1
IR drop, VSS                                0.96%           0.96%           0.96%
Base sign-off, checks passed                21              21              21
Base sign-off, checks failed                slack           slack, clocks   clocks
==========================================  ==============  ==============  ==============

The rounding revision of V7 added 199 cells, sized 2, moved none and
routed 328 nets again (16,175 router violations after its route). Its
``--record`` run ended SIGNOFF FAIL with 22 checks passed, on the base's
clock pin slew, with the base's setup and hold (+0.096 ns at ss, +0.045
ns at ff), 15,114 router markers, 6,342 DRC markers, 1,416 LVS shorts,
700 antenna nets and 381 pins over slew at ss, seven of them on new
rounding cells (up to 1.49 ns). Its frozen comparison with the base
passed 6 of 6 items, ``make eco_test`` passed (mean output error -0.0012
LSB against -0.4931 LSB truncated), and ``make eco_checks`` passed, with
the room after the change at 2.21 ns and 61.3% against the provisions of
3 ns and 60% for the base (+8.50 ns and 60.0%).


4 Not run, failed or unchecked
==============================

The global route still overflows (261 edges in V5, against 262 in V4), so
every route is a first pass of two router passes and the repair's own
reroute reworks markers all over the die. That rework changed nets that
the repair had not touched: V5's repair left 29 pins over slew at ss, and
sign-off read 403 on the final database, the worst a nor3_2 in the twiddle
ROM of stage pair 3 whose net took a 118 fF detour. The electrical row
therefore got worse while setup closed.

A late clock is given only where the register's outputs and data inputs
keep room at the repair's parasitics. It does not look at whether a
register captures an SRAM's read data, whose clock may be at most 0.10 ns
later than the macro pin. No capture register was among the late ones in
V7 or V8 (the clock report on the routed database checks that limit).

A trial synthesis at ABC delay targets of 4.0, 4.5 and 5.0 ns, against
5.5 ns in the flow, gave 54,788 cells each time and 0.06% to 0.5% more
area: the target does not change the structure that ABC maps, so it is
not a lever for the ripple-carry sums. The trial netlists were not placed.
