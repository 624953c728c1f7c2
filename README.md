# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V22](runs/routed.png)

The block is not signed off. Its RTL was changed three times after the
freeze: the repair of seven faults in symbol pacing, the output path, the
counter load and the write buffers (design review S7), the mending of a
lost sample reset and of the SYMBOL_REPORT latency field, with the parser's
clock gate enable split for timing (design review S8), and the saturation
of that field for waits past 65,535 cycles (design review S9). Run V22 is
one `make signoff` of commit c638897 from a clean checkout. It built both
revisions to their GDS and views, ran both sign-off runs and the project's
checks, and repeated every figure of run V21. Setup and hold at every
corner and the clock pin slew limit are met in both revisions. Both
sign-off runs end SIGNOFF OPEN on the rows of signoff/pending alone: the
global route still overflows, the route keeps router, DRC, LVS and
antenna violations, and some pins are over the slew limit, fewer than in
any earlier run. The views serve the chip's floorplan and early timing, not
its sign-off. Release 1.0
(tag v1.0) is the build of run V1.

## Targets

The table gives each target of the specification against run V22 and its
rounding revision. Runs are listed in runs/runs.rst. The layout of design
review S9 with the mending of run V20's slew misses is recorded in
runs/v21_layout.rst, and the run of `make signoff` in
runs/v22_make_signoff.rst. The figures come from commit c638897. The
present commit differs from it in two comments of the Makefile and in the
records.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,088 (run workload), 2,098 at most over the runs | 2,088 | met |
| Bench runs | all pass | 12 of 12 on RTL and 24 of 24 gate-level; the seven fault runs of the second bench pass on RTL only | 12 of 12 on RTL, 24 of 24 gate-level | met |
| Coverage | 90% lines and branches | 96.7% lines, 93.9% branches | 96.7% lines, 93.9% branches | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | met |
| Cells | about 40,000, planned 80,000 in the limits | 55,147 synthesized, 51,737 logic cells | 55,382 synthesized, 51,975 logic cells | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 50.6% placed by the floorplan check (43% to 60% allowed) | the base's | met (floorplan check) |
| Global-route overflow | zero | 154 edges with the clock trees | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 457 router markers, 109 DRC markers, 14 shorts, 656 antenna nets | 411 router markers, 90 DRC markers, 10 shorts, 659 antenna nets | open |
| Setup at ss 1.60 V 100 C | met | +0.242 ns (func); least setup or recovery slack over both modes (setup_slack_ns) +0.242 ns, +0.641 ns in shift | +0.242 ns (func, the base path); setup_slack_ns +0.242 ns, +0.582 ns in shift | met |
| Hold at ss, tt and ff | met | +0.114, +0.045, +0.047 ns | +0.114, +0.045, +0.047 ns | met |
| Slew and capacitance | Liberty and SDC limits | 45 pins over slew at ss, 1 at tt, none at ff, none over capacitance | 47 pins over slew at ss, 1 at tt, none at ff, none over capacitance | open |
| Clock pin slew | 150 ps at tt | 112.9 ps | 112.9 ps, the four added registers below it | met |
| SRAM capture lateness | at most 0.10 ns | within the limit at three corners, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.97% (17.4 mV) at 149.3 mW | 0.97% at 149.5 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +7.71 ns, 59.2%, every leaf | +2.96 ns, 60.6%, every leaf, after the change has used it | met on the base, not in the revision |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 2 of the base moved (sign-off count), 38 resized by the sizing round | met |

## Status

The RTL was frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um, and changed twice after the
freeze. The first change is the repair of design review S7 (commits
ca316e3 and 3c2a4bb). Each of
the seven faults has a bench run that fails on the RTL before the repair
and passes after it (run F1); they form a second bench in the sign-off
configurations, because design.json holds twelve runs at most, so the
sign-off command runs them for coverage and mutants but not on the
netlists. The COUNT_SET crossing fault is shown by `make count_crossing`,
which forces a mixed Gray count inside the design. A review of the change
(run F2) raised the output-buffer hold from 512 to 640 samples left. The
second change (design review S8, commits 07355e5 and 869773c) mends a
sample reset that fell in the walker's RESET_DONE step and was lost, and a
SYMBOL_REPORT latency 3 cycles short. The bench run sample_reset_pair and
`make symbol_latency` fail on the RTL before it and pass after it. The same
change ORs ctl_valid and the status queue's busy term inside the parser's
clock gate module, for setup, without a change of function. The third
change (design review S9, commit 315eca5) saturates the latency field of a
symbol that waits 65,536 cycles or more, which its 16-bit count wrapped.
The bench run latency_wrap, in the second bench, fails on the RTL before it
and passes after it.

Closed in run V22: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, mutants, the gating-rule
check, equivalence of the final netlist to the synthesized one and to the
RTL, gate-level simulation, crossings, setup and hold in both modes at
every corner, every port with its own buffer, the clock pin slew, the power
grid and its static IR drop, the four-state reset check, the scan shift
through all nine chains, the floorplan check, the clock report at three
corners on extracted parasitics and the room for the rounding change. The
equivalence of the netlist to the RTL rests on 20,000 random cycles for the
twiddle products (671 of 32,380 compare points), which its prover did not
settle.

Open, each on a row of signoff/pending with its figure and cause:

| Row | Figure (base) | Cause |
|---|---|---|
| global_route_overflow | 154 edges, read by scripts/route_overflow.py in `make final_checks` | the parser's pocket under the control pins and the macros' pin edges; three attempts missed |
| routing | 457 markers, 29 shorts | ten router passes on the overflowing global route: the status queue's cells in the parser's pocket, the twiddle ROMs, the macros' pin edges |
| drc | 109 markers | the same |
| lvs | 14 shorts | the status queue's nets in the parser's pocket, one twiddle ROM net pair to VDD |
| antenna | 656 nets | no diode repair on a route that keeps violations |
| electrical | 45 pins over slew at ss, 1 at tt, none at ff | the output buffer macros' data pins and long nets; no buffers after the route |

Faults and weaknesses found and not mended: a third OUTPUT_DROP event that meets a busy crossing and a pending one is
lost without a LOST count (runs/v18_fault_repair.rst); the review's case of
single-symbol grants in one burst has no bench run. The seven fault runs
of the second bench are not simulated on the netlists, because design.json
holds twelve runs at most, and `signoff run --only bench` does not run
them (the coverage and mutant checks do). Against run V20, run V21's hold
is lower at every corner (+0.045 ns at tt against +0.107 ns, on the output
buffer's write data), and its router shorts (29 against 20), sign-off
router markers (457 against 455) and LVS shorts (14 against 13) are more,
17 of the met1 shorts lying in the twiddle ROMs whose nets the repair now
routes within their box. No change was tried for these.

The rounding revision (eco/) was made again on the base of run V21: 199
cells added and 334 nets routed again, its four new registers on the
leaves whose buffers lie nearest (12.6 to 32.2 um away), then its cells and
the base cells that drive their nets sized on the route's extraction (38
cells in the first round, none in the second) with the changed nets routed
again. Its netlist is proved equal to the patched RTL's, its frozen
comparison against the base passes (6 of 6: ports, pins, pin order, outline
and clock tree), and its benches, coverage and mutants pass. Its sign-off
run ends SIGNOFF OPEN on the same rows as the base's, with setup, hold and
the clock pin slew met. `make eco_checks` passes: slack at the changed
registers +0.713 ns, and the room at the output stage after the change
(+2.96 ns against 3 ns, 60.6% density) is recorded, not judged on the
revision. Its LVS shorts (10) are more than run V20's revision had (6), in
the parser's pocket.

The flow's history is in runs/runs.rst. Since commit ff1a22f the route
repair and the rounding ECO route their changed nets in OpenROAD sessions
of their own, since commit 3ad6198 a final repair pass sizes and mends hold
on the repaired route's own extraction, and since commit 7e3c752 the
detailed route runs ten router passes. Since commit e474c08 each input
port's buffer stands at its pin, the clock tree's cells keep their places
after CTS, and the rounding ECO sizes its cells on its route's extraction.
Since commit 3cc9072 the clock tree stage's repair is legalized round the
clock cells and sinks, and since commit b40f024 the rounding ECO's new
registers join the leaf whose buffer lies nearest once they are placed,
and its cells are sized in two rounds. Since commit 5611dd0 the route
repair and the rounding ECO keep the changed nets' wires until their
incremental global route is made, and since commit 8efd05a a resized cell
that the legalizer takes too far steps back one size at a time. Standing u_obuf_ram1 in the kit's orientation halved the overflow in runs
X20 and V17 but moved the IFFT's 64-word delay line to the east edge
(runs/v16_clean_build.rst), and density limits moved the overflow
elsewhere (runs/x20_obuf_orientation.rst).

## Use

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts, Verilator,
Icarus Verilog, Python 3 with NumPy, the sky130A PDK with its SRAM macros,
and the `signoff` command, which is the project's sign-off tool.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, mutants and coverage (with the second bench of seven fault runs), the flow through detailed placement, the early constraint check, the floorplan check, the reset and scan simulations, the gating rules, the count crossing test and the symbol latency test |
| `make model` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage under build/flow |
| `make cts`, `make clock_report` | clock trees, and their skew and SRAM capture lateness at three corners on placement parasitics |
| `make clock_report_routed` | the same on the final database with each corner's extracted parasitics |
| `make global_route`, `make congestion_map` | the global route with repair, and its congestion map (build/flow/congestion.png) |
| `make detail_route` | detailed routing, ten router passes |
| `make route_repair` | slew, capacitance, setup and hold repair on the routed design's extracted parasitics, with the changed nets routed again in sessions of their own |
| `make timing_repair` | the final repair pass, sizing and hold repair on the repaired route's extracted parasitics |
| `make finish`, `make gds`, `make views` | the final database with parasitics, the GDS and the hand-off views |
| `make all` | every stage of the base to its GDS, views and routed picture. The route keeps its overflow and the router's violations, which stand in signoff/pending; with `ROUTE_WITH_VIOLATIONS=0` the clock trunks keep their wide rule and the global route ends in an error while any edge overflows |
| `scripts/pin_exit.sh MASTER ORIENT YMOD JOBS` | route test of one turned SRAM's pin edges at 46 x positions (runs A1 to A3); needs build/flow/sram |
| `make gate_rules` | every clock gate held to the gating rules in five bench runs, with five faults that must fail |
| `make count_crossing` | the walker against a COUNT_SET whose Gray bits cross in different cycles, forced inside the design in an RTL simulation (14 trials) |
| `make symbol_latency` | the SYMBOL_REPORT latency of six symbols against the interval counted inside the design, from the scatter's first bin to the first prefix sample's FIFO write, in an RTL simulation |
| `make checks` | reset and scan simulations on the placed netlist |
| `make final_checks` | the global route's overflow against zero (open while its row stands in signoff/pending), reset and scan simulations, floorplan check and the room for the rounding change on the final database |
| `signoff run signoff/urchin_otx.toml` | the full sign-off run on the final database and GDS (about 30 minutes) |
| `make signoff` | both revisions from a clean checkout, their full sign-off runs and the checks on each final database, outside CI, at eleven threads, the count of the records. The base's sign-off and checks run beside the rounding ECO. It fails if any part fails; a sign-off run that ends SIGNOFF OPEN does not fail it. 4 hours 15 minutes in run V22 |
| `make eco_rtl`, `make eco_test` | the rounding revision's patched sources and cases under build/eco/src, and its tests: the rounding rule against model and RTL, then the base's benches |
| `make eco_synth`, `make eco_route`, `make eco_size` | synthesis of the revision, the layout ECO on build/flow/final.odb with its route, and the sizing of its cells on that route's extracted parasitics with the changed nets routed again, in two rounds |
| `make eco`, `make eco_views`, `make eco_gds` | the revision's final database build/eco/final.odb, its views and GDS |
| `make eco_checks` | reset and scan simulations, floorplan check, slack at the changed registers and the room before and after, on the revision |
| `signoff run signoff/urchin_otx_eco.toml` | the revision's sign-off run, with its frozen comparison against the base |

Build results go to build/, which is not kept in the repository.
