.. ============================================================================
.. runs.rst    Table of implementation runs
.. ============================================================================

================
Urchin-OTX runs
================

1 Runs
======

Every run that decided something is listed below, failed ones too. Slack
figures are at the slow corner (ss, 1.60 V, 100 C) with 5% derates and the
specification's uncertainties, from OpenROAD's placement parasitics unless
the stage says otherwise. Cell counts exclude taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 9 9 8 8 6 10 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - P1
     - 0134d98
     - global placement
     - -3.80
     - -856
     - n/a
     - not run
     - not run
     - 93,401
     - p1_first_placement.rst
   * - P2
     - dd76ba7
     - detailed placement
     - +0.39
     - 0.00
     - +0.58 (ideal clocks)
     - not run
     - not run
     - 92,018
     - p2_pipelined_placement.rst
   * - P2-GR
     - 920aa6d
     - global route of P2
     - +0.39
     - 0.00
     - n/a
     - 45,485
     - not run
     - 92,018
     - p2_congestion.rst
   * - S1
     - 920aa6d, ABC_AREA 0
     - global route, ABC speed script
     - -4.87
     - -275.6
     - n/a
     - 30,894
     - not run
     - 79,867
     - p2_congestion.rst
   * - P3a
     - f64d88d, edited
     - global route
     - -0.22
     - -0.22
     - n/a
     - 54,035
     - not run
     - not kept
     - p3_floorplan.rst
   * - P3c
     - f64d88d, edited
     - global route
     - -0.48
     - -0.63
     - n/a
     - 41,276
     - not run
     - 91,520
     - p3_floorplan.rst
   * - P4
     - f64d88d, edited
     - global route
     - -0.26
     - -0.26
     - n/a
     - 26,171
     - not run
     - 91,449
     - p3_floorplan.rst
   * - P5
     - 85d4562
     - global route
     - -0.97
     - -0.97
     - n/a
     - 19,608
     - not run
     - 91,266
     - p3_floorplan.rst
   * - P6
     - 435e572
     - detailed placement, global route estimate
     - -0.34
     - -0.34
     - n/a
     - 19,250
     - not run
     - 91,311
     - c6_clock_tree.rst
   * - C6
     - 435e572
     - clock trees
     - +0.122
     - 0.00
     - +0.026 (ff)
     - not run
     - not run
     - 94,747
     - c6_clock_tree.rst
   * - P7a
     - f98d376 + change
     - detailed placement, global route estimate
     - +0.18
     - n/a
     - n/a
     - 18,151
     - not run
     - n/a
     - p7_channels.rst
   * - P7b
     - b2c4f50
     - detailed placement, global route estimate
     - +0.02
     - n/a
     - n/a
     - 16,339
     - not run
     - n/a
     - p7_channels.rst
   * - R1-GR
     - 34be294
     - global route stage with overflow kept, repair (global-route parasitics)
     - -0.61
     - -1.67
     - -0.05
     - 25,405
     - not run
     - 95,224
     - r1_first_route.rst
   * - R1
     - 34be294
     - detailed route (two passes), GDS, full sign-off run (extracted)
     - -0.481
     - -2.95
     - -0.048 (ff)
     - 25,405
     - 26,416
     - 95,428
     - r1_first_route.rst
   * - P8-GR
     - 7b6f204
     - P7b floorplan and scan_out buffers: clock trees, global route stage with overflow kept
     - -0.49
     - -1.10
     - -0.59
     - 21,932
     - not run
     - n/a
     - p7_channels.rst
   * - S2c
     - a215e16
     - synthesis, own mapping script (S2a to S2e compared)
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 54,788
     - s2_mapping.rst
   * - P9-GR
     - a215e16
     - S2c netlist on the P7b floorplan: clock trees, global route stage with overflow kept
     - -0.27
     - -3.38
     - -0.08
     - 7,615
     - not run
     - 66,152
     - s2_mapping.rst
   * - RC1
     - da4e419, edited
     - frozen netlist, new layer adjustments, four corridors at 40%: global route stage
     - -8.29
     - -95.65
     - -6.06
     - 32,072
     - not run
     - n/a
     - rc_routing_resources.rst
   * - RC2
     - da4e419, edited
     - frozen netlist, new layer adjustments, three corridors at 40%: global route stage
     - -6.09
     - -33.60
     - -0.10
     - 24,528
     - not run
     - n/a
     - rc_routing_resources.rst
   * - PB
     - da4e419, edited
     - frozen netlist, macros at the core edges: global route stage
     - -0.45
     - -3.11
     - -0.03
     - 23,462
     - not run
     - n/a
     - pb_topology.rst
   * - R2-GR
     - 2c65fbf
     - S2c netlist, P7b floorplan, new layer adjustments: global route stage with overflow kept
     - -0.74
     - -8.42
     - -0.31
     - 11,079
     - not run
     - 65,967
     - r2_combined.rst
   * - R2
     - 2c65fbf
     - detailed route (two passes), GDS, full sign-off run (extracted)
     - -0.665
     - -5.53
     - -0.417 (ss)
     - 11,079
     - 11,110
     - 65,967
     - r2_combined.rst
   * - X1
     - 1cc9364
     - channels at 5%: global route stage with overflow kept
     - -0.63
     - -16.26
     - -0.20
     - 8,345
     - not run
     - n/a
     - x1_channels.rst
   * - R3
     - 1cc9364
     - X1's global route, detailed route (two passes), GDS, full sign-off run (extracted)
     - -0.878
     - -14.58
     - -0.064 (tt)
     - 8,345
     - 10,190
     - 66,319
     - r3_channels_routed.rst
   * - E3
     - 1cc9364
     - rounding revision on R3: layout ECO, GDS, views, full sign-off run (extracted)
     - -0.878
     - n/a
     - -0.031 (ss)
     - 8,345
     - 10,235
     - 199 added
     - e1_rounding.rst
   * - X2
     - 93258f4
     - delay-line channels at 30%: global route stage with overflow kept (not kept)
     - -0.62
     - -5.96
     - -0.13
     - 8,187
     - not run
     - n/a
     - x2_line_channels.rst
   * - V1
     - 93258f4
     - release 1.0: make signoff from a clean checkout, both revisions to GDS, views and full sign-off runs; equal to R3 and E3
     - -0.878
     - -14.58
     - -0.064 (tt)
     - 8,345
     - 10,190
     - 66,319
     - v1_release.rst
   * - H1
     - 93258f4
     - scan chains gate by gate: detailed route and final database, sign-off slack check only
     - -0.515
     - -8.80
     - -0.491
     - 7,941
     - not run
     - n/a
     - h1_scan_order.rst
   * - G1
     - 47e78ec
     - root buffer behind each macro-group gate: clock trees to final database, sign-off slack, electrical and clocks checks only
     - -0.466
     - -2.91
     - -0.022 (ff)
     - 8,015
     - not run
     - n/a
     - g1_group_gates.rst
   * - Q1
     - bbaf453
     - repair on G1's routed database with repair_design, to the final database; sign-off slack, electrical and clocks checks only
     - -4.273
     - -13.91
     - met
     - 8,015
     - not run
     - n/a
     - q1_route_repair.rst
   * - V2
     - e886bfc
     - make signoff from a clean checkout with the route repair, then signoff run --record on both revisions
     - +0.047
     - 0
     - +0.034 (ff)
     - 8,015
     - 9,626
     - 65,777
     - v2_full_run.rst
   * - X3
     - e886bfc
     - u_bitload_ram turned to face north: floorplan to global route
     - n/a
     - n/a
     - n/a
     - 9,291
     - not run
     - n/a
     - x3_bitload_north.rst
   * - Q3
     - 29f746b
     - route repair sizing for 0.9 ns on V2's routed database, to the final database; sign-off slack, electrical and clocks checks only
     - +0.048
     - 0
     - +0.033 (ff)
     - 8,015
     - not run
     - n/a
     - q1_route_repair.rst
   * - K1
     - b6f48d4
     - buffer at the sample clock pin: clock trees to the final database with the route repair; sign-off slack, electrical and clocks checks only; not kept
     - -0.066
     - -0.07
     - +0.037 (ff)
     - 7,765
     - not run
     - n/a
     - k1_sample_root.rst
   * - X4
     - 4627021
     - stage pairs seeded in data-flow order: global placement to global route; not kept
     - -0.43
     - -5.97
     - -0.01
     - 17,555
     - not run
     - n/a
     - x4_pair_seeds.rst
   * - V3
     - f12f008
     - make signoff from a clean checkout on a new machine, then signoff run --record on both revisions
     - +0.048
     - 0
     - +0.033 (ff)
     - 8,015
     - 9,621
     - 65,777
     - v3_full_run.rst
   * - X5
     - 4627021, edited
     - delay-line macros in a row along the south edge: floorplan to global route; not kept
     - -0.99
     - -13.54
     - +0.02
     - 14,380
     - not run
     - n/a
     - x5_line_row.rst
   * - X6
     - 4627021, edited
     - X5 with a fence for each of stage pairs 0 to 2: global placement diverged (GPL-0305); not kept
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - x5_line_row.rst
   * - X7
     - 4627021, edited
     - X5 with the strips beside macros held at 5%: floorplan to global route
     - -0.47
     - -4.78
     - -0.11
     - 4,596
     - not run
     - n/a
     - x5_line_row.rst
   * - X8
     - 4627021, edited
     - the strips of X7 on the earlier floorplan: global placement to global route; not kept
     - -0.46
     - -3.51
     - +0.02
     - 8,598
     - not run
     - n/a
     - x5_line_row.rst
   * - X7 full
     - 9062e30
     - X7 carried through two detailed-routing passes, route repair and final database; sign-off layout and timing checks; floorplan taken out of the flow again
     - -0.582
     - -3.25
     - met
     - 4,596
     - not run
     - 65,936
     - x5_line_row.rst
   * - X9
     - 9062e30, edited
     - X7 with u_bitload_ram facing north: floorplan to global route; not in the flow
     - -0.23
     - -1.72
     - +0.01
     - 1,790
     - not run
     - n/a
     - x5_line_row.rst
   * - X10
     - 3051827, edited
     - X9 with u_bitload_ram 57 um lower: floorplan to global route; not kept
     - -0.94
     - -13.04
     - -0.04
     - 3,707
     - not run
     - n/a
     - x10_bitload_east.rst
   * - X11
     - 3051827, edited as e0350df
     - X7 with u_bitload_ram turned east, midway between the coefficient macros: floorplan to global route; kept (commit e0350df)
     - -0.47
     - -4.88
     - -0.00
     - 262
     - not run
     - n/a
     - x10_bitload_east.rst
   * - X12
     - 3051827, edited
     - X11 with 50 congestion iterations: first global route only; not kept
     - n/a
     - n/a
     - n/a
     - 215 (first route)
     - not run
     - n/a
     - x10_bitload_east.rst
   * - X13
     - 3051827, edited
     - X11 with a 90 um channel between the turned output-buffer macros: first global route only; not kept
     - -3.81 (before repair)
     - n/a
     - n/a
     - 1,242 (first route)
     - not run
     - n/a
     - x10_bitload_east.rst
   * - X14
     - 3051827, edited
     - X11 with turned macros moved by less than a gcell to clear their data pins' gcells: floorplan to global route; not kept
     - -0.55
     - -7.83
     - +0.00
     - 669
     - not run
     - n/a
     - x10_bitload_east.rst
   * - V4
     - e0350df
     - make all, eco, eco_views, eco_gds at seven threads, then signoff run --record on both revisions and the checks on the final database
     - -0.494
     - -0.567
     - +0.041 (ff)
     - 262
     - 6,491
     - 65,640
     - v4_full_run.rst
   * - X15
     - e0350df
     - detailed route without ROUTE_WITH_VIOLATIONS on V4's global route, at four threads; stopped in its third pass
     - n/a
     - n/a
     - n/a
     - 262
     - 15,369 router violations after two passes
     - n/a
     - x10_bitload_east.rst
   * - X16
     - e0350df, edited
     - X11 with a buffer behind each scan_in port and each port's buffer moved to its pin before detailed placement: floorplan to global route; not kept
     - -1.49
     - -6.23
     - +0.01
     - 274
     - not run
     - n/a
     - x10_bitload_east.rst
   * - X17
     - e0350df, route_repair.tcl on other files
     - route repair once more on V4's final database and its extraction, then a fresh extraction; not in the flow
     - -0.228
     - -0.40
     - +0.051 (repair's own)
     - 262
     - 16,643 router violations
     - n/a
     - x10_bitload_east.rst
   * - X18
     - e0350df, route_repair.tcl on other files
     - the route repair of X17 once more on X17's result and its extractions, then a fresh extraction; not in the flow
     - -0.294
     - -0.31
     - +0.051 (repair's own)
     - 262
     - 16,670 router violations
     - n/a
     - x10_bitload_east.rst
   * - X19
     - e0350df, route_repair.tcl steps in one session
     - route repair's sizing and setup repair on V4's routed database, the SPEF read again after it: pin swaps made the whole misjudgement (-0.002 judged, -0.324 read; -0.232 both with sizing alone)
     - -0.232
     - n/a
     - n/a
     - 262
     - n/a
     - n/a
     - x19_repair_judgement.rst
   * - V5
     - fe38aa3
     - make all at eight threads from V4's placement: product registers 0.4 ns late, global-route repair to +0.2 ns, route repair without pin swaps and with port buffers at their pins; signoff run --record on the base
     - -0.239
     - -0.615
     - +0.045 (ff)
     - 261
     - 6,310
     - 65,634
     - v5_full_run.rst
   * - V6
     - fe38aa3, route_repair.tcl edited
     - route repair on V5's detailed route with later clocks for the last short registers, 0.20 ns of hold allowed a step; flow's final extraction
     - -0.07
     - -0.07
     - +0.05
     - 261
     - not run
     - n/a
     - v5_full_run.rst
   * - V7
     - e974849
     - route repair on V5's detailed route with 0.10 ns of hold allowed a step and clock leaves split, then finish, views, GDS, the rounding revision and signoff run --record on both revisions
     - +0.096
     - 0
     - +0.045 (ff)
     - 261
     - 6,303
     - 65,646
     - v5_full_run.rst
   * - V8
     - e974849, setup margin 0.15 ns in route_repair.tcl
     - route repair on V5's detailed route keeping 0.15 ns of setup; flow's final extraction; not recorded
     - -0.009
     - -0.009
     - +0.05
     - 261
     - not run
     - n/a
     - v5_full_run.rst
   * - M1
     - afed89a
     - mutants check alone, signoff 1.6d: 25 of 30 caught ('all'), the same five survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pending row
   * - D1
     - afed89a, no pass limit
     - detailed route of V5's global route at eight threads with all passes; 1,175 violations after the eighth, stopped in the ninth
     - n/a
     - n/a
     - n/a
     - 261
     - not run
     - 65,634
     - v9_full_route.rst
   * - D2
     - e1fa351
     - detailed route of V5's global route, ten passes (1,087 violations, D1's counts repeated), then a diode round: 2,392 diodes, reroute from 22,369 violations, stopped
     - n/a
     - n/a
     - n/a
     - 261
     - not run
     - 65,634
     - v9_full_route.rst
   * - V9
     - 7e3c752, then 1560db4
     - D2's route of ten passes through the flow: the route repair of 7e3c752 stopped on DRT-1231; that of 1560db4 unfinished after 76 minutes
     - n/a
     - n/a
     - n/a
     - 261
     - not run
     - 65,634
     - v9_full_route.rst
   * - A1
     - b1a39b9
     - route test of each turned macro's pin edges at 46 x positions; predicted 790 markers at V5's positions against 823 routed
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - a2_pin_exit.rst
   * - A2
     - c19eb42
     - A1's sweep again on this machine, per master and orientation
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - a2_pin_exit.rst
   * - A3
     - d103d04
     - A2's sweep of the 1kbyte R270 delay lines at y offsets 0.145 and 0.26 um: best 40 and 51 markers against 50, east edge never clean; y kept
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - a2_pin_exit.rst
   * - V10
     - b1a39b9
     - full flow on V5's floorplan, ten router passes, route repair (2,585 violations), base sign-off: FAIL (hold, clock slew, setup -0.082)
     - -0.082 (sign-off)
     - n/a
     - -0.683 (sign-off)
     - 261
     - 734
     - n/a
     - v11_full_run.rst
   * - V11
     - c19eb42
     - full flow to GDS with turned macros on their pin tracks: 518 violations after ten passes (303 at turned macros), 2,966 after route repair; no sign-off
     - +0.069 (route repair)
     - n/a
     - +0.050 (route repair)
     - 429
     - not run
     - n/a
     - v11_full_run.rst
   * - V12
     - d103d04
     - V11 again with the clustered leaf split, through base sign-off: FAIL (hold at the leaf copies, legalized 300 to 380 um away; setup -0.082)
     - -0.082 (sign-off)
     - -0.08
     - -2.067 (sign-off)
     - 429
     - 372
     - 65,521
     - v12_full_run.rst
   * - V13
     - 02b7e91
     - V12's detailed route with the leaf copies beside their buffers and setup repaired to 0.2 ns, through base sign-off: FAIL on setup alone (-0.029, one endpoint); hold, clock slew met
     - -0.029 (sign-off)
     - -0.03
     - +0.043 (sign-off)
     - 429
     - 423
     - 65,529
     - v12_full_run.rst
   * - V14
     - ff1a22f
     - V12's detailed route, route repair with its route in sessions of its own (576 violations, 3,006 in V13); finish only: setup -0.032 in the pre-equalizer, hold -0.103 at a leaf copy kept 35 um from its buffer; no sign-off
     - -0.03 (finish)
     - -0.03
     - -0.10 (finish)
     - 429
     - not run
     - n/a
     - v14_route_sessions.rst
   * - V15
     - 3ad6198
     - V14 with a final repair pass on the repaired route's parasitics, through both revisions' sign-off: base OPEN on pending rows alone (setup +0.118, hold +0.049), revision OPEN (setup +0.090, hold +0.049)
     - +0.118 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 429
     - 124
     - 65,531
     - v14_route_sessions.rst
   * - D3
     - 575cad0 (copy)
     - V15's first repair pass with 2,360 diodes from repair_antennas on the detailed route: 124 antenna nets (693 in V15), 2,289 router violations (539); not taken into the flow
     - n/a
     - n/a
     - n/a
     - 429
     - not run
     - n/a
     - v14_route_sessions.rst
   * - X20
     - b4643cc, edited
     - u_obuf_ram1 in the kit's orientation, data edge south: floorplan to global route at four threads; in the flow at 274af0b, out again at 6a95ec3 after run V17
     - -0.28
     - n/a
     - -0.25
     - 256
     - not run
     - n/a
     - x20_obuf_orientation.rst
   * - X21
     - b4643cc, edited
     - parser pocket held at 30% in timing-driven placement: floorplan to global route at three threads; not kept
     - -0.10
     - n/a
     - +0.01
     - 370
     - not run
     - n/a
     - x20_obuf_orientation.rst
   * - X22
     - b4643cc, edited
     - X20 and X21 together: the parser's cells piled up south of the pocket; not kept
     - -0.18
     - n/a
     - -0.02
     - 929
     - not run
     - n/a
     - x20_obuf_orientation.rst
   * - X23
     - b4643cc, edited
     - X22 and the area between the keep-out and u_obuf_ram1 held at 35%; not kept
     - -0.05
     - n/a
     - -0.01
     - 1,057
     - not run
     - n/a
     - x20_obuf_orientation.rst
   * - X24
     - b4643cc, edited
     - X20 and that east area at 35%: cells moved into the strip beside u_fft_d128_ram; not kept
     - -0.21
     - n/a
     - +0.01
     - 941
     - not run
     - n/a
     - x20_obuf_orientation.rst
   * - V16
     - b4643cc
     - make signoff from an empty build folder at eight threads, 3 h 29 min: both revisions OPEN on pending rows alone, every figure equal to V15's
     - +0.118 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 429
     - 124
     - 65,531
     - v16_clean_build.rst
   * - V17
     - 274af0b
     - make signoff from an empty build folder at seven threads with u_obuf_ram1 in the kit's orientation: base FAIL on the clock pin slew (191.4 ps at tt, 64-word delay line) and an unlisted crossing; revision not signed off; flow returned at 6a95ec3
     - +0.169 (sign-off)
     - 0.00
     - +0.046 (sign-off)
     - 256
     - 141
     - 65,748
     - v16_clean_build.rst
   * - F1
     - 3c2a4bb
     - the six fault runs and make count_crossing against the RTL of b16f6a5 (each fails for its fault) and of 3c2a4bb (all pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - v18_fault_repair.rst
   * - F2
     - ca316e3
     - review of the change from the requirements and the documents: the hold from 512 samples left acts inside the lead window after two ranging steps; 640 in 3c2a4bb
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - v18_fault_repair.rst
   * - V18
     - 3c2a4bb
     - make signoff from an empty build folder at twelve threads, the first layout of the repaired RTL: base FAIL on setup (ctl_valid) and the clock pin slew (266.7 ps at tt), both then listed; rounding revision made on it
     - -0.691 (sign-off)
     - -0.825
     - +0.051 (sign-off)
     - 357
     - 121
     - 66,294
     - v18_fault_repair.rst
   * - X25
     - 02b2e28
     - the first route repair pass with a 200 um port rule on V18's detailed route, its route and extraction at three threads: 40 ports buffered at their pins, ctl_data[31] to ctl_ready -1.205 ns; rule reverted in 3030020
     - -1.205 (repair extraction)
     - n/a
     - n/a
     - 357
     - n/a
     - n/a
     - v18_fault_repair.rst
   * - X26
     - e474c08
     - global and detailed placement from V18's power grid with each input port's buffer fixed at its pin, at four threads: ctl_valid to ctl_ready -0.245 ns at detailed placement (V18 -0.366)
     - -2.55 (placement)
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - v19_misses.rst
   * - X27
     - e474c08
     - global route stage from V18's clock tree with the clock cells held in place, at four threads: leaf nets' span 95,546 um (CTS 95,499, V18 96,090)
     - -0.34 (global route)
     - n/a
     - -0.03
     - see V19
     - n/a
     - n/a
     - v19_misses.rst
   * - X28
     - e474c08
     - first route repair pass on V18's detailed route, script only, at four threads: one late-clock buffer per register (3), 19 resized cells returned
     - +0.171 (repair extraction)
     - n/a
     - +0.050
     - 357
     - n/a
     - n/a
     - v19_misses.rst
   * - X29
     - 9b5fe66
     - the new ECO sizing stage on V18's rounding revision, its reroute and extraction at three threads: rounding cone from -5.019 ns to no miss (worst register path +0.22 ns)
     - -0.65 (extraction, base path ctl_valid)
     - n/a
     - +0.05
     - 357
     - n/a
     - n/a
     - v19_misses.rst
   * - V19
     - a4b862a
     - make signoff at twelve threads in a fresh clone: first try of e474c08 stopped at finish (PSM-0069, two returned cells in the wrong orientation), then continued from the route repair at a4b862a; base OPEN on pending rows alone (setup on the parser's gate enable, clock pin slew 162.9 ps); rounding revision made on it
     - -0.378 (sign-off)
     - -0.378
     - +0.049 (sign-off)
     - 379
     - 198
     - 66,228
     - v19_misses.rst
   * - X30
     - 3cc9072 (dropped)
     - clock tree stage on V19's detailed placement with copies of a far group's leaf buffer after repair, at four threads: hold -1.140 ns at ss (copy below a balance pad), -0.656 ns with the pads copied
     - -0.080 (placement)
     - -0.19
     - -0.656
     - not run
     - n/a
     - n/a
     - v20_layout.rst
   * - X31
     - 3cc9072
     - clock tree stage on V19's detailed placement with repair legalized round the clock cells and sinks, at four threads: no register moved over 50 um (16 before)
     - -0.018 (placement)
     - n/a
     - +0.051
     - not run
     - n/a
     - n/a
     - v20_layout.rst
   * - X32
     - e141ee1
     - a second sizing round on V19's rounding revision, its reroute and extraction at two threads: borrow chain passes, worst revision path +0.11 ns
     - -0.38 (extraction, base path to the parser's gate)
     - n/a
     - n/a
     - 379
     - n/a
     - n/a
     - v20_layout.rst
   * - X33
     - e141ee1 (dropped)
     - the revision's clock leaves over 0.25 ns at ss routed again after sizing, on V19's revision at two threads: leaf 15 took the same path (0.395 ns)
     - -0.38 (extraction)
     - n/a
     - n/a
     - 379
     - n/a
     - n/a
     - v20_layout.rst
   * - X34
     - b40f024
     - the ECO on V19's base with each new register on the nearest leaf buffer's leaf after placement, and its route, at three threads: leaves 16 and 17 routed within 39 x 30 um, 678 router violations
     - n/a
     - n/a
     - n/a
     - 379
     - n/a
     - n/a
     - v20_layout.rst
   * - V20
     - b40f024
     - make signoff at eleven threads in a fresh clone from an empty folder: first try of 3cc9072 stopped in the global route stage (DPL-0033, returned registers one row off), continued from the clock tree stage at 60bc453, ECO made again at b40f024; base SIGNOFF OPEN on the routing, antenna, DRC, LVS and electrical rows, setup and clock pin slew met; rounding revision made on it
     - +0.204 (sign-off)
     - 0.0
     - +0.054 (sign-off)
     - 186
     - 130
     - 66,063
     - v20_layout.rst
   * - X35
     - b9180ce (dropped)
     - first route repair pass on V20's extracted route at three threads, with resized cells on nets whose guide leaves their pins by over 100 um returned: 31 returned, mostly buffers of long output-buffer nets
     - +0.174 (extraction)
     - n/a
     - +0.054
     - 186
     - n/a
     - n/a
     - v21_layout.rst
   * - X36
     - 5611dd0
     - first route repair pass on V20's extracted route at three threads, wires kept until the incremental global route: 0 nets of resized cells routed round full gcells, 22 with the wires taken out first
     - +0.174 (extraction)
     - n/a
     - +0.054
     - 186
     - n/a
     - n/a
     - v21_layout.rst
   * - X37
     - 8efd05a
     - final route repair pass on the first try of V21 at two threads, drifted cells stepped back one size at a time: input buffers of ctl_data[19] and [26] keep buf_8, setup after the returns +0.228 ns (-0.120 ns before)
     - +0.228 (extraction)
     - n/a
     - +0.050
     - 154
     - n/a
     - n/a
     - v21_layout.rst
   * - V21
     - 8efd05a
     - make all eco eco_views eco_gds at eleven threads in a fresh clone from an empty folder: first try of b9180ce (route repair of 5611dd0) stopped in the ECO after its final repair pass left ctl_ready 0.114 ns short, continued from the route repair at 8efd05a; base SIGNOFF OPEN on the routing, antenna, DRC, LVS and electrical rows, setup, hold and clock pin slew met, slew pins 45, 1 and 0 at ss, tt and ff; rounding revision made on it
     - +0.242 (sign-off)
     - 0.0
     - +0.045 (sign-off)
     - 154
     - 109
     - 66,439
     - v21_layout.rst
   * - X38
     - 79d40cc
     - make signoff with no settings from a clean checkout, at six threads (ROUTE_WITH_VIOLATIONS defaulted to 0): the global route without -allow_congestion took the clock trunks' rule off one net at a time and restarted its iterations (GRT-0273 on 43 nets in 29 minutes); stopped there
     - n/a
     - n/a
     - n/a
     - not reached
     - not run
     - n/a
     - v22_make_signoff.rst
   * - V22
     - c638897
     - make signoff with no settings from a clean checkout at eleven threads, status 0: every figure of V21 repeated in both revisions, base and revision SIGNOFF OPEN on the routing, antenna, DRC, LVS and electrical rows with the record check passing, overflow open under global_route_overflow
     - +0.242 (sign-off)
     - 0.0
     - +0.045 (sign-off)
     - 154
     - 109
     - 66,439
     - v22_make_signoff.rst
   * - X39
     - b6343e6
     - make signoff of the first form of design review S10 (commit 86a0211) with the status queue's and twiddle ROMs' cells padded by one site: global route 549 overflowed edges (met1 48, met2 248, met3 133, met4 120); stopped in the detailed route when the review changed the RTL
     - -2.48
     - -79.4
     - n/a
     - 549
     - not run
     - n/a
     - v23_late_successor.rst
   * - X40
     - bb4f18e with b6343e6
     - make signoff of design review S10 with the same padding, beside run V23 at eleven threads: global route 280 overflowed edges (met1 2, met2 106, met3 69, met4 103) against V23's 212 on the same RTL; stopped in the detailed route, padding taken out (commit 41f3d3f)
     - -2.81
     - -100.4
     - n/a
     - 280
     - not run
     - n/a
     - v23_late_successor.rst
   * - X41
     - 41f3d3f
     - trial on run V23's final repair pass at four threads: the 48 signal nets in the router's 106 short markers routed again after an incremental global route, five router passes; router markers 512 to 439, met1 shorts 66 to 20; slack and slew pins on both databases' extracted parasitics unchanged; made a flow stage in commit 41b9df0
     - +0.14 (extraction)
     - 0.0
     - +0.05
     - 212
     - n/a
     - n/a
     - v23_late_successor.rst
   * - V23
     - bb4f18e with b6343e6 reverted (the content of 41f3d3f)
     - make signoff at eleven threads in a fresh clone from an empty folder, status 2 in 4 h 6 min: the record checks of both sign-off runs fail on figures that the new layout moved, and the room for the rounding change fails (66.5% density); base and revision OPEN on the routing, antenna, DRC, LVS and electrical rows, setup, hold and clock pin slew met
     - +0.140 (sign-off)
     - 0.0
     - +0.048 (sign-off)
     - 212
     - 107
     - 66,647
     - v23_late_successor.rst
   * - V24
     - 41b9df0
     - make signoff at eleven threads in a fresh clone whose build folder held a copy of V23's stages through the final repair pass, from the new short repair on, status 2 after 1 h 41 min on the record checks and the room for the rounding change; with --record on the same build, base and revision SIGNOFF OPEN on the routing, antenna, DRC, LVS and electrical rows; base 396 router markers, 22 shorts, 10 LVS shorts; revision 350, 5 and 4
     - +0.140 (sign-off)
     - 0.0
     - +0.048 (sign-off)
     - 212
     - 86
     - 66,647
     - v23_late_successor.rst
   * - X42
     - 41b9df0
     - trial on run V24's short repair at four threads: the 39 nets with wires among the 41 in that route's short markers routed again; router markers 439 to 508, met1 shorts in the stage pair 3 twiddle ROM 18 to 65; not in the flow
     - n/a
     - n/a
     - n/a
     - 212
     - n/a
     - n/a
     - v26_room.rst
   * - X43
     - 41b9df0 with the room's hold at 40%
     - trial on a copy of V24's stages through the power grid at eleven threads: the room's blockages, set after the first placement, held 7% and 27% of cells, because timing-driven placement takes the output registers about 400 um away; room 58.4% after detailed placement against V24's 59.5%; stopped in the clock tree stage
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - v26_room.rst
   * - V26
     - 8f8b6cf
     - make signoff at eleven threads in a fresh clone from an empty folder, the room held where timing-driven placement leaves the output registers; room 32.1%, overflow 107, but sign-off 562 router markers, 72 shorts, 15 LVS shorts, 134 DRC markers against V24's 396, 22, 10 and 86; revision 455 markers, 40 shorts, 12 LVS shorts, room 34.0% after the change; status 2 on the record checks in 4 h 32 min; taken out in commit 9911182
     - +0.214 (sign-off)
     - 0.0
     - +0.049 (sign-off)
     - 107
     - 134
     - 62,452
     - v26_room.rst
   * - X44
     - 8f8b6cf with holds over the twiddle ROMs
     - trial at eight threads on a copy of V26's stages through the power grid: 50% holds over the four twiddle ROMs' central boxes; global route 143 edges, tenth router pass 616 violations, 104 met1 shorts (85 in the status queue, 4 in stage pair 3); stopped after the detailed route
     - +0.01 (global route)
     - n/a
     - n/a
     - 143
     - n/a
     - n/a
     - v26_room.rst
