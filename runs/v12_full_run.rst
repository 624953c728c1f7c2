.. ============================================================================
.. v12_full_run.rst    Runs V12 and V13: leaf split through sign-off
.. ============================================================================

=====================================================================
Runs V12 and V13: the clock leaf split through sign-off
=====================================================================

1 Run V12 (commit d103d04)
==========================

``make all ROUTE_WITH_VIOLATIONS=1 THREADS=8`` in an empty build folder,
then ``signoff run signoff/urchin_otx.toml --record -j 8`` (1,085 s) and
``make eco eco_views eco_gds ROUTE_WITH_VIOLATIONS=1 THREADS=6`` beside
it. The floorplan, placement, clock trees, global route and detailed
route are those of run V11 (same content, same thread count): the global
route overflows on 429 edges with 4,268,271 um of wire, and the tenth
router pass leaves 518 violations.

Stage times at eight threads: synthesis 74 s, global placement 483 s
(beside a pin-edge sweep at six jobs), clock trees 293 s, global route
497 s, detailed route 2,519 s, route repair 2,604 s, finish 123 s.

1.1 Route repair
----------------

The route repair's summary (build/flow/reports/route_repair.txt)::

    Routed         setup   -0.328 ns  hold    0.030 ns  slew  1101  capacitance    2
    Repaired       setup    0.069 ns  hold    0.050 ns  slew    42  capacitance    0
    Changed cells  281
    Routed again   720
    Unrouted       0
    Violations     2534

The leaf split of commit d103d04 ran for the first time. It split two
leaves of the IFFT's 64-word line (6 of 17 and 14 of 15 flops to a copy)
and left five others at 0.151 to 0.172 ns of slew with the line "one
cluster only, left as it is". The router stopped once on DRT-1231 at
u_ifft/u_fft_d256_ram/u_sram/addr1[4], and the wires-only retry of
flow/route_retry.tcl routed (2,534 violations after its passes, 2,966 in
V11).

1.2 Sign-off
------------

SIGNOFF FAIL, 21 checks passed. The failures against run V10 are given
in the table below.

================================  ======================  ======================
Check                             V10 (b1a39b9)           V12 (d103d04)
================================  ======================  ======================
Setup, func ss                    -0.082 ns               -0.082 ns
Hold, ss / tt / ff                -0.683 ns at ss         -2.067 / -1.152 / -0.680 ns, 40 endpoints
Clock pin slew at tt              1,394.6 ps              148.1 ps
Pins over slew, ss / tt / ff      n/a                     204 / 61 / 4
Pins over capacitance, ss         2                       3
Router markers (sign-off)         n/a                     1,153, 125 shorts
DRC markers                       734                     372
LVS shorts                        32                      51, and 2 wires on a macro's inner met2
Antenna nets                      n/a                     708
================================  ======================  ======================

Setup misses at one endpoint in the window unit's weight product
(u_tx_window/stage4_weight[0][1] to stage5_low[0][17], -0.0816 ns), a
path that the route repair's own extraction had at about +0.07 ns.

Every hold miss ends at a flop under one of the two leaf copies. The
sign-off path of the worst::

    2  156.9073  2.8594  2.2980  6.5987 ^ clk_pad14186/X (sky130_fd_sc_hd__clkbuf_1)
    6  103.9335  0.2288  1.1125  7.7112 ^ clkbuf_leaf_copy_0/X (sky130_fd_sc_hd__clkbuf_16)
                 0.2303  0.0159  7.7271 ^ u_ifft/u_d64_line/words[1198]$_DFF_P_/CLK

The copy was set at the flop nearest its cluster's centre (about
2,480, 610 um), but the legalizer found room for a clkbuf_16 only at
(2,115.1, 631.0) for copy 0 and (2,196.5, 677.3) for copy 1, 300 to
380 um away in the crowded strip beside the keep-out. The parent net is
driven by a clkbuf_1 delay buffer of the clock balance (clk_pad14186),
which then carried a long wire to the copy at 2.86 ns of slew, and the
copy's six flops clocked 3.2 ns late. The five leaves that were not split
have their buffers 130 to 240 um from all their flops, so every flop lay
nearer the farthest flop than the buffer, and the clustering, seeded at
the buffer, found only one cluster.

The worst slew at ss is u_ifft/u_fft_d512_ram/u_sram/addr0[7] at 6.48 ns,
on a net whose buffer (place10925, buf_4) stands at (922.8, 565.8), on
the far side of the macro from its pin at the west edge. The route
repair's count (42 pins over 0.9 ns) is taken before its reroute of 720
nets, and that reroute, on a route that keeps violations, takes nets on
detours that it does not see.

The router markers of sign-off lie 437 in the parser's pocket (x 600 to
900 um, y 1,250 to 1,800 um, met1 spacing and shorts), 114 where
u_obuf_ram3's south-east corner meets u_obuf_ram1's west edge, and 602
elsewhere, mostly at turned macros' pin edges. The two LVS faults at a
macro's inner met2 (1,830.25, 1,145.46 um in u_obuf_ram1 and 1,673.25,
1,083.80 um in u_obuf_ram3) are the two routes that the global route
already took across those macros: it leaves 180 of its 342 overflow units
in gcells with no capacity, mostly on six nets, among them net14799
(din0[9] of u_obuf_ram0 and u_obuf_ram1, 40 gcells over u_obuf_ram1) and
net9840 (din0[18], 28 gcells over u_obuf_ram3). Both are write data from
a buffer south of u_obuf_ram3 to the gap between u_obuf_ram0 and
u_obuf_ram1, whose only way in is the 60 um channel beside u_obuf_ram3,
shared with the window unit's read multiplexers (runs/v12_congestion.png).

1.3 Rounding ECO and the project's checks
-----------------------------------------

``make eco eco_views eco_gds`` on V12's base took 3,913 s at four
threads. Its router stopped on DRT-1231 at
u_ctl_parser/u_status_queue/entry[89]$_DFF_PN0_/RESET_B, and the
wires-only retry of flow/route_retry.tcl routed it, so the ECO reached
its views (V10's ECO had exited with status 2 at a point that was not
read). The ECO's summary::

    ECO: Registers added               4
    ECO: Cells added                 199
    ECO: Cells resized                 5
    ECO: Cells moved                   0
    ECO: Nets rerouted               327
    ECO: Touched nets unrouted         0
    ECO: Route violations           3028

The revision's sign-off was not run on V12. ``make final_checks`` and
``make clock_report_routed`` on V12's base passed: the reset check, the
scan shift through nine chains, the floorplan check (capture registers
at most 20.0 um from their macro, narrowest data channel 60.5 um), the
room for the rounding change (setup 8.918 ns, density 55.8%) and the
clock report at three corners, with every SRAM capture register within
0.10 ns of its macro pin.

1.4 Fixes that followed
-----------------------

- Commit f453a1f seeded the clusters at the two flops farthest apart and
  moved the leaf buffer to its own cluster. It was stopped a few minutes
  into its route repair, since a moved buffer would load the parent's
  clkbuf_1 with a long wire in the same way.
- Commit ea1c255 puts each copy beside its buffer, on the same parent,
  with the flops of the far cluster, and moves no buffer. A copy that the
  legalizer takes more than 20 um away is taken back and its flops return
  to the buffer.
- Commit 02b7e91 repairs setup to 0.2 ns on the route repair's own
  extraction, since sign-off read V12's worst path 0.151 ns slower.

2 Run V13 (commit 02b7e91)
==========================

V13 took V12's detailed route (the build folder copied, every stamp
unchanged up to the detailed route) and ran ``make all
ROUTE_WITH_VIOLATIONS=1 THREADS=8`` from the route repair on, with the leaf
copies beside their buffers and setup repaired to 0.2 ns. Then ``signoff
run signoff/urchin_otx.toml --record -j 8`` (1,015 s for the DRC check,
the last) and ``make eco eco_views eco_gds`` beside it. Route repair took
2,547 s and finish 115 s.

2.1 Route repair
----------------

::

    Routed         setup   -0.328 ns  hold    0.030 ns  slew  1101  capacitance    2
    Repaired       setup    0.208 ns  hold    0.050 ns  slew    42  capacitance    0
    Changed cells  331
    Routed again   851
    Unrouted       0
    Violations     3006

Seven leaves of the 64-word line were split. After legalization five of
the copies stood 22.3 to 34.9 um from their buffers, beyond the limit of
20 um, and those splits were taken back; the splits of
clknet_leaf_300 and clknet_leaf_333 stayed. A limit of 20 um is tighter
than the parent's wire needs (V12's copies were 300 um and more away), and
a looser one was not tried. DRT-1231 stopped the reroute once at
u_ifft/u_fft_d256_ram/u_sram/addr1[4], and the retry routed.

2.2 Sign-off
------------

SIGNOFF FAIL, 21 checks passed, failed on setup alone; the other misses
are on pending rows. The table below gives V13 against V12 and against
run V7, whose figures the README showed before.

================================  ================  ================  =====================
Check                             V7 (e974849)      V12 (d103d04)     V13 (02b7e91)
================================  ================  ================  =====================
Setup, func ss                    +0.096 ns         -0.082 ns         -0.029 ns, 1 endpoint
Hold, ss / tt / ff                +0.150 / +0.055   -2.067 / -1.152   +0.204 / +0.083
                                  / +0.045 ns       / -0.680 ns       / +0.043 ns
Clock pin slew at tt              160.6 ps          148.1 ps          117.2 ps
Pins over slew, ss / tt / ff      374 / 99 / 27     204 / 61 / 4      255 / 66 / 6
Pins over capacitance, ss         6                 3                 1
Router markers (sign-off)         14,898            1,153             1,371
Shorts (routing check)            3,867             125               164
DRC markers                       6,303             372               423
LVS shorts                        1,385             51                48
Wires on a macro's inner met2     0                 2                 2
Antenna nets                      697               708               699
Placed cells                      65,646            65,521            65,529
================================  ================  ================  =====================

The setup miss lies on the path that missed in V12, one bit further
(u_tx_window/stage4_weight[0][1] to stage5_low[0][16]). The finish
stage's own extraction reads it the same (worst slack max -0.03), so the
loss arises in the route repair's reroute of 851 nets after its repair
had put the path at +0.208 ns or better. A timing repair on the final
database's own extraction, as a scripted stage after finish, would meet
it; that stage does not exist yet.

Of the 1,371 router markers of sign-off, 514 lie in the parser's pocket,
244 among the IFFT's twiddle ROM cells south of the channel between
u_obuf_ram2 and u_obuf_ram3 (x 1,250 to 1,400 um, y 850 to 1,050 um; few
in V12), 95 at the corner of u_obuf_ram3 and u_obuf_ram1, and 518
elsewhere. The two wires on a macro's inner met2 are V12's, on the
global route's paths across u_obuf_ram1 and u_obuf_ram3. The worst
slews are V12's: u_ifft/u_fft_d512_ram/u_sram/addr0[7] at 6.457 ns at
ss, and a twiddle ROM net at 3.354 ns.

``make final_checks`` and ``make clock_report_routed`` on V13's base
passed: reset check, scan shift through nine chains (10,693 flops, no
mismatch), floorplan check (utilization 50.0%, capture registers at most
20.0 um from their macro, narrowest data channel 60.5 um), the room for
the rounding change (setup 8.877 ns, density 56.0%, every leaf with room
for four sinks), and the clock report at three corners. The clock report
on the routed database with each corner's extraction:

=========  =============  ==========  ==========  ==============================
Corner     core_clk skew  Mean (ns)   Slew (ns)   Latest capture after its macro
=========  =============  ==========  ==========  ==============================
ss         1.136          4.838       0.181       within 0.10 ns
tt         0.598          2.679       0.117       within 0.10 ns
ff         0.374          1.764       0.086       within 0.10 ns
=========  =============  ==========  ==========  ==============================

The latest capture register stands 0.023 ns after its macro pin over the
three corners. The route repair gave three registers a later clock
(under clknet_leaf_218 and clknet_leaf_211 of the IFFT and clknet_leaf_58
of the window unit), and the report found no capture register later than
0.023 ns after its macro pin.

2.3 Rounding revision on V13's base
-----------------------------------

``make eco eco_views eco_gds`` (four threads in the ECO's route), then
``signoff run signoff/urchin_otx_eco.toml --record -j 10`` and ``make
eco_checks``. The router stopped once on DRT-1231 at
u_scatter/queued_discard[18]$_DFF_PN0_/RESET_B, and the wires-only retry
routed it::

    ECO: Registers added               4
    ECO: Cells added                 199
    ECO: Cells resized                 5
    ECO: Cells moved                   0
    ECO: Nets rerouted               327
    ECO: Touched nets unrouted         0
    ECO: Route violations           2463

Sign-off: SIGNOFF FAIL, 22 checks passed, [frozen] 6 of 6. It fails on
setup at one endpoint, u_pre_eq/coef_q[1] to product_iq[31], -0.0853 ns
at ss, a path of the pre-equalizer's complex product that the base meets
and that the ECO's reroute of 327 nets lengthened. Hold +0.167, +0.075
and +0.041 ns at ss, tt and ff; clock pin slew 119.3 ps at tt; 1,197
router markers, 141 shorts; DRC 383; LVS 62 shorts and four wires on a
macro's inner metal (two on met1, in u_obuf_ram1 at 1,866.91, 1,296.28 um
and u_obuf_ram3 at 1,751.37, 1,171.81 um, on the nets that the global
route takes across those macros); 693 antenna nets; 273, 66 and 6 pins
over slew at ss, tt and ff, 2 over capacitance at ss.

``make eco_checks`` passed: scan shift (chain 0 now 1,307 flops with the
four new registers), reset check, floorplan check (50.1%), and the
changed registers at setup +0.772 ns and hold +0.266 ns. The room after
the change has used it is recorded and not judged: setup 2.802 ns at the
output stage, density 57.6%.
