.. ============================================================================
.. r1_first_route.rst    First routed pass and full sign-off run
.. ============================================================================

============================================
Run R1: first routed pass and sign-off run
============================================

1 Result
========

Run R1 (flow files of commit 34be294) takes the clock-tree database of
run C6 (rebuilt from the same files, with the same figures) through global routing, detailed routing,
extraction and the GDS, and then through one full run of the sign-off
command in both modes. The global route still overflows, so the pass was
made with ROUTE_WITH_VIOLATIONS=1: the global router keeps its overflow,
detailed routing stops after its first two passes, and no diode rounds
follow. The result is a routed GDS of the full design that is not clean,
and the sign-off verdict is a failure. The figures below are the work left
for closure.

==========================  ========================  ==================================
Step                        Figure                    Source
==========================  ========================  ==================================
Global-route overflow       25,405 edges              8_global_route log, last route
Setup, ss, global route     -0.61 ns, TNS -1.67       8_global_route log, after repair
Detailed-route violations   67,230 after 2 passes     9_detail_route log
Macro pins without access   0 of 2,933                9_detail_route log, pin access
Setup, ss, extracted        -0.48 ns, 15 endpoints    sign-off slack, func
Hold, ff, extracted         -0.048 ns, 26 endpoints   sign-off slack, func and shift
Antenna nets                784                       sign-off antenna
Cells after routing         95,428                    sign-off placement
==========================  ========================  ==================================

The stage run times at the pinned thread counts were 977 s for the global
route stage (8 threads), 1,610 s for detailed routing (12 threads) and
about 30 minutes for the sign-off run, most of it in DRC (1,774 s).

2 Routing
=========

With the tree in place the global route overflowed on 25,405 edges, against
19,250 on the placement alone (run P6), because the tree's nets and buffers
take tracks in the same channels. The router's summary after the last
route of the stage is below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            223770        155853           69.65%             5 /  1 / 8186
   met2            267642        181226           67.71%             1 /  8 / 10842
   met3            280540        122048           43.50%             4 /  1 / 3561
   met4            187786         65113           34.67%             1 /  6 / 2816
   Total           959738        524240           54.62%            11 / 16 / 25405

Three changes were needed to get the stage through on an overflowing
design, and each is limited to ROUTE_WITH_VIOLATIONS=1:

- The router drops a clock trunk's double width and spacing one net at a
  time on congested edges and restarts its ten congestion iterations after
  each (GRT-0273). With 413 trunk nets the first attempt was still
  restarting after 20 minutes, so the pass routes the trunks at the default
  rule.
- The incremental router had stopped on an edge inside a macro (GRT-0229)
  in an earlier test, so each reroute after repair is a full route.
- Antenna repair could not legalize five of its diodes (DPL-0036), so the
  pass leaves antennas to the checks after detailed routing.

repair_design also buffered long wires along routes that cross macros, and
seven of those buffers lay beyond the detailed placer's default reach
(DPL-0036). The stage now gives the placer 1,000 um by 200 um of reach in
both modes.

Detailed routing ran its first two passes in 1,610 s at 12 threads. A first
attempt at 8 threads with four passes was stopped after 40 minutes in its
first pass. The violations after the second pass are mostly shorts, which
follow the overflowed global-route edges.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 67230.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing         48      0      2      0     11      0     35      0
   Metal Spacing        0   6644      0   1325      0   3842      0   2454
   Short                0  21725      4   9989    363  12068    454   8207

Pin access found an access point for every macro pin in use (2,933,
turned macros included) and missed 4 of 311,889 standard-cell pins.

The routed picture (runs/routed.png) shows met4 filling the vertical
channels west and east of the turned output-buffer macros and the region
between the west column and the 512-word delay line, and met3 filling the
horizontal channels. Demand exceeds supply in every channel, not only at
the macros that nets cross.

3 Sign-off run
==============

`signoff run signoff/urchin_otx.toml --record` read the final database, the
GDS and the synthesized netlist and ended in SIGNOFF FAIL. Its checks are
listed below with the main figure of each. The crossings entry and the
pending rows were added after it.

===========  ======  ====================================================================
Check        Result  Figure
===========  ======  ====================================================================
design       pass    14 of 14
bench        pass    15 of 15 on the RTL
coverage     pass    96.7% lines, 93.9% branches
mutants      open    25 of 30 ('all', 26 needed), 16 of 20 (control), on its pending row
size         pass    87,781 synthesized cells, 84,572 logic cells
structure    pass    6 of 6
equiv        pass    final netlist equal to the synthesized one, scan held off
rtl          pass    final netlist equal to the RTL, scan held off
gatesim      pass    22 of 22, synthesized and final netlists
crossings    fail    u_tx_sample.count[31] into the count synchronizer had no entry
placement    pass    95,428 cells, 796,330 um2
macros       pass    11 of 11
grid         pass    7 of 7
routing      fail    32,628 router markers, 11,073 shorts
antenna      fail    784 nets over the ratio limit
power        pass    153.6 mW on the workload, 71.2 mW of it in the macros
ir           pass    0.93% (16.8 mV) static drop, fed at the met5 pin shapes
drc          fail    26,416 markers
lvs          fail    2,828 shorts, 45,364 wire contacts with macro metal
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        fail    setup -0.481 ns at ss; hold -0.048 ns at ff, -0.025 ns at tt
clocks       pass    16 of 16, skew 1.23 ns, port skew 0.41 ns
electrical   fail    423 pins over slew at ss, 6 over capacitance, 9 ports unbuffered
sdc          pass    23 of 23
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    3 of 3
===========  ======  ====================================================================

A second full run on the same database and GDS, with the configuration and
pending rows of commit 6fe3dca, ended in SIGNOFF OPEN: every figure was
the same, crossings passed, the record check found the figures within 2%
of runs/signoff.csv, and every other failure stood on a pending row.

Slack by mode and corner, from the run's figures:

=====  =============  ==========  =========
Mode   Corner         Setup (ns)  Hold (ns)
=====  =============  ==========  =========
func   ss_100C_1v60   -0.481      +0.110
func   tt_025C_1v80   +2.901      -0.025
func   ff_n40C_1v95   +4.100      -0.048
shift  ss_100C_1v60   +1.053      +0.110
shift  tt_025C_1v80   +6.623      -0.025
shift  ff_n40C_1v95   +9.013      -0.048
=====  =============  ==========  =========

The worst setup path runs from a stage-pair position counter to the output
register of the IFFT's last stage pair. Every hold miss ends on the scan
input of an IFFT register, with the output FIFO's words as neighbours in
the chain.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.48066 ns (at least 0),
        u_ifft/g_pair[4].u_stage_pair/u_second_position/count[1]$_DFFE_PN0P_/Q to
        u_ifft/g_pair[4].u_stage_pair/out_i[2]$_DFF_P_/D; 15 of 24046 endpoints miss, by 2.952 ns in all
   fail hold/func/ff_n40C_1v95: -0.048333 ns (at least 0),
        u_out_fifo/sample_word[4][18]$_DFFE_PP_/Q to
        u_ifft/g_pair[3].u_stage_pair/first_count[7]$_DFFE_PN0P_/SCD; 26 of 23971 endpoints miss

The project's own checks ran on the same final database (make
final_checks). The four-state reset check passed in all three cases, the
scan shift passed through all nine chains (10,693 flip-flops), and the
floorplan check passed with a placed utilization of 53.0% by the
specification's definition (796,330 um2 of cells in 1,502,125 um2). The
floorplan check first failed on this database: it counted decap cells as
logic (89.2%) and took pin-access vias on li1 for routing there. Both were
corrected, and its self-test on the final database then caught 11 of 11
planted faults.

4 Provisions for the rounding change
====================================

scripts/eco_room.tcl read the final database with the slow corner's
extracted parasitics. It first failed on the placed database of the same
run, where the tree is not built and the 28 output registers share one
gated net of 347 sinks, as it must.

.. code-block:: text

   Output stage: 28 registers on 9 clock nets
   Worst setup slack at ss:      8.429 ns (at least 3.0)
   Density within 60 um:          41.8 % (at most 60)
   Leaves without room for 4: 0
   ECO ROOM PASS

The report also lists each register's scan neighbours, found through hold
and repair buffers. They are mostly IFFT registers and other
pre-equalizer registers, so new flip-flops can be stitched between local
neighbours.

5 Fixes found by the run
========================

The finish stage wrote a netlist in which a clock buffer and a net had the
same name (clk_pad10008), which Yosys refuses, so the first sign-off
attempt stopped in its netlist checks. Finish now renames such nets, and
the database was written again before the full run. The crossings check
found the symbol-time count's top synchronizer fed from count[31]: a Gray
code's top bit equals the binary count's, and synthesis kept one register
for both. The entry now names it, and `signoff run --only crossings`
passes 9 of 9 on the same database. The scan_out ports need a buffer after
their test_mode gates, which the stitching adds since commit e5dd472. That
change and the floorplan of run P7b are for the next routed pass.

6 Not checked
=============

The global-route overflow, the unfinished detailed route and every
failure that follows from them stand open. Detailed routing was stopped
after two passes by design of this pass, and no antenna repair was made.
The trunk nets were routed at the default width and spacing. The clock
report at three corners was not run on the routed database. Timing figures
on macro paths are estimates, since the macros have typical views only.
