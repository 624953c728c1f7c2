# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V24](runs/routed.png)

The block is not signed off. Its RTL was changed four times after the
freeze: the repair of seven faults in symbol pacing, the output path, the
counter load and the write buffers (design review S7), the mending of a
lost sample reset and of the SYMBOL_REPORT latency field, with the parser's
clock gate enable split for timing (design review S8), the saturation of
that field for waits past 65,535 cycles (design review S9), and the release
of the output-buffer half of a symbol that underruns at the FIFO head, so
that an on-time symbol is no longer dropped behind a late one (design
review S10). The last change moved the whole layout. Run V24 is `make
signoff` of commit 41b9df0, which adds a stage that routes again the nets
left in shorts. Its build began at that stage, on a copy of the earlier
stages of run V23, a `make signoff` of the same RTL and flow from a clean
checkout. Setup and hold at every corner and the clock pin slew limit are
met in both revisions. The sign-off runs end SIGNOFF OPEN on the rows of
signoff/pending once their recorded figures are renewed: the global route
overflows, the route keeps router, DRC, LVS and antenna violations, and
some pins are over the slew limit. The room left for the rounding change
is missed on the base (66.5% density against 60%), so `make final_checks`
and `make eco_checks` fail. Run V26 held that room where timing-driven
placement leaves the registers and met it, but its route left 72 router
shorts and 15 LVS shorts, so that change was taken out again (commit
9911182). The views serve the chip's floorplan and early
timing, not its sign-off. Release 1.0
(tag v1.0) is the build of run V1.

## Targets

The table gives each target of the specification against run V24 and its
rounding revision. Runs are listed in runs/runs.rst, and the layout of
design review S10 with the short repair is recorded in
runs/v23_late_successor.rst, and run V26 in runs/v26_room.rst. The figures
come from commit 41b9df0, and from its sign-off runs with `--record` on
V24's build. The present commit has the RTL, flow and configurations of
commit 41b9df0, and differs from it in the documents and records alone.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,088 (run workload), 2,098 at most over the runs | 2,088 | met |
| Bench runs | all pass | 12 of 12 on RTL and 24 of 24 gate-level; the eight fault runs of the second bench pass on RTL only | 12 of 12 on RTL, 24 of 24 gate-level | met |
| Coverage | 90% lines and branches | 96.4% lines, 93.7% branches | 96.4% lines, 93.7% branches | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | met |
| Cells | about 40,000, planned 80,000 in the limits | 55,160 synthesized, 51,753 logic cells | 55,395 synthesized, 51,991 logic cells | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 50.7% placed by the floorplan check (43% to 60% allowed) | the base's | met (floorplan check) |
| Global-route overflow | zero | 212 edges with the clock trees | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 396 router markers (22 shorts), 86 DRC markers, 10 LVS shorts, 696 antenna nets | 350 router markers (5 shorts), 68 DRC markers, 4 LVS shorts, 704 antenna nets | open |
| Setup at ss 1.60 V 100 C | met | +0.140 ns (func); least setup or recovery slack over both modes (setup_slack_ns) +0.140 ns, +0.536 ns in shift | +0.092 ns (func); setup_slack_ns +0.092 ns, +0.535 ns in shift | met |
| Hold at ss, tt and ff | met | +0.222, +0.089, +0.048 ns | +0.222, +0.089, +0.048 ns | met |
| Slew and capacitance | Liberty and SDC limits | 60 pins over slew at ss, none at tt or ff, none over capacitance | 60 pins over slew at ss, none at tt or ff, none over capacitance | open |
| Clock pin slew | 150 ps at tt | 110.7 ps | 110.7 ps, the four added registers below it | met |
| SRAM capture lateness | at most 0.10 ns | within the limit at three corners, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.97% (17.5 mV) at 149.7 mW | 0.97% at 149.9 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +8.08 ns, 66.5%, every leaf | +3.19 ns, 68.2%, every leaf, after the change has used it | missed on the base (density) |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 4 of the base moved and 6 resized (sign-off count) | met |

## Status

The RTL was frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um, and changed four times after the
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
and passes after it. The fourth change (design review S10, commits 86a0211
and bb4f18e) sends a FIFO underrun to the window unit on a notice of its
own. The window unit then gives up the symbol that waited at its overlap
for a late next symbol, with its buffer half, so that the symbol after the
late one, released at its count, is no longer dropped for want of a half.
The bench run late_successor, in the second bench, fails on the RTL before
it and passes after it.

Closed in run V24: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, mutants, the gating-rule
check, equivalence of the final netlist to the synthesized one and to the
RTL, gate-level simulation, crossings, setup and hold in both modes at
every corner, every port with its own buffer, the clock pin slew, the power
grid and its static IR drop, the four-state reset check, the scan shift
through all nine chains, the floorplan check, the clock report at three
corners on extracted parasitics and the slack left for the rounding
change. The equivalence of the netlist to the RTL rests on 20,000 random
cycles for the twiddle products (670 of 32,392 compare points), which its
prover did not settle.

Open, each on a row of signoff/pending with its figure and cause:

| Row | Figure (base) | Cause |
|---|---|---|
| global_route_overflow | 212 edges, read by scripts/route_overflow.py in `make final_checks` | the parser's pocket under the control pins and the macros' pin edges; three attempts missed |
| routing | 396 markers, 22 shorts | ten router passes on the overflowing global route: a patch of the stage pair 3 twiddle ROM that the first repair pass's route left with 163 met1 shorts, the status queue's cells in the parser's pocket, the macros' pin edges |
| drc | 86 markers | the same |
| lvs | 10 shorts | the stage pair 3 twiddle ROM's nets, two of them to VDD and VSS, one status queue net pair |
| antenna | 696 nets | no diode repair on a route that keeps violations |
| electrical | 60 pins over slew at ss, none at tt or ff | the ctl_ready output, the sample clock's port net and long nets; no buffers after the route |

The room left for the rounding change has no row, because its check in
`make final_checks` (scripts/eco_room.tcl) reads no open items: it fails.
Within 60 um of the pre-equalizer's output registers the base's cells take
66.5% of the area, against at most 60% (run V22: 59.2%), while the slack
there is +8.08 ns against at least 3 ns. The cause is known: global
placement holds the area round the registers where its first placement
leaves them, and timing-driven placement then takes them about 400 um
away (runs X43 and V26). Held where they end, the area read 32.1% in run
V26, whose route was worse on the routing, DRC and LVS rows.

Faults and weaknesses found and not mended: a third OUTPUT_DROP event that meets a busy crossing and a pending one is
lost without a LOST count (runs/v18_fault_repair.rst); the review's case of
single-symbol grants in one burst has no bench run. The eight fault runs
of the second bench are not simulated on the netlists, because design.json
holds twelve runs at most, and `signoff run --only bench` does not run
them (the coverage and mutant checks do). Design review S10's case of a COUNT_SET that moves the
counter back while a next symbol's half completes has no bench run, and
since that change no bench run gives a late drop while a next symbol's
overlap is read (tx_window.sv, two branches). Against run V22, the new
layout's global route overflows on 212 edges against 154, setup at ss is
+0.140 ns against +0.242 ns, and 60 pins are over the slew limit at ss
against 45, with 696 antenna nets against 656. Against run V20, the base's
router shorts are 22 against 20. Padding the status queue's and twiddle
ROMs' cells added 68 overflowed edges (run X40) and was not kept. A second
short repair on V24's route raised its markers from 439 to 508 (run X42)
and is not in the flow. Run V26 (commit 8f8b6cf, `make signoff` from a
clean checkout) left 72 router shorts, 15 LVS shorts and 134 DRC markers,
most in the stage pair 3 twiddle ROM and the status queue, and two pins
over capacitance. The stage pair 3 ROM leaves 4 to 18 met1 shorts after the
detailed route in runs V24, V26 and X44, and its patch of shorts comes
from the first repair pass's route of its resized cells' nets
(runs/v26_room.rst). This is not mended.

The rounding revision (eco/) was made again on the base of run V24: 199
cells added and 333 nets routed again, its four new registers on the
leaves whose buffers lie nearest (22.6 to 44.6 um away), then its cells and
the base cells that drive their nets sized on the route's extraction (42
cells in the first round, 3 in the second) with the changed nets routed
again. Its netlist is proved equal to the patched RTL's, its frozen
comparison against the base passes (6 of 6: ports, pins, pin order, outline
and clock tree), and its benches, coverage and mutants pass. Its sign-off
run ends SIGNOFF OPEN on the same rows as the base's, with setup, hold and
the clock pin slew met. `make eco_checks` gives +0.141 ns of setup at the
changed registers and fails on the base's room at the output stage; the
room after the change (+3.19 ns, 68.2% density) is recorded, not judged on
the revision.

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
that the legalizer takes too far steps back one size at a time. Since
commit 41b9df0 the nets that the final pass's route leaves in shorts are
routed again in a stage of their own. Standing u_obuf_ram1 in the kit's orientation halved the overflow in runs
X20 and V17 but moved the IFFT's 64-word delay line to the east edge
(runs/v16_clean_build.rst), and density limits moved the overflow
elsewhere (runs/x20_obuf_orientation.rst).

## Use

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts, Verilator,
Icarus Verilog, Python 3 with NumPy, the sky130A PDK with its SRAM macros,
and the `signoff` command, which is the project's sign-off tool.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, mutants and coverage (with the second bench of eight fault runs), the flow through detailed placement, the early constraint check, the floorplan check, the reset and scan simulations, the gating rules, the count crossing test and the symbol latency test |
| `make model` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage under build/flow |
| `make cts`, `make clock_report` | clock trees, and their skew and SRAM capture lateness at three corners on placement parasitics |
| `make clock_report_routed` | the same on the final database with each corner's extracted parasitics |
| `make global_route`, `make congestion_map` | the global route with repair, and its congestion map (build/flow/congestion.png) |
| `make detail_route` | detailed routing, ten router passes |
| `make route_repair` | slew, capacitance, setup and hold repair on the routed design's extracted parasitics, with the changed nets routed again in sessions of their own |
| `make timing_repair` | the final repair pass, sizing and hold repair on the repaired route's extracted parasitics |
| `make short_repair` | the nets that the final pass's route leaves in shorts, routed again after their incremental global route |
| `make finish`, `make gds`, `make views` | the final database with parasitics, the GDS and the hand-off views |
| `make all` | every stage of the base to its GDS, views and routed picture. The route keeps its overflow and the router's violations, which stand in signoff/pending; with `ROUTE_WITH_VIOLATIONS=0` the clock trunks keep their wide rule and the global route ends in an error while any edge overflows |
| `scripts/pin_exit.sh MASTER ORIENT YMOD JOBS` | route test of one turned SRAM's pin edges at 46 x positions (runs A1 to A3); needs build/flow/sram |
| `make gate_rules` | every clock gate held to the gating rules in five bench runs, with five faults that must fail |
| `make count_crossing` | the walker against a COUNT_SET whose Gray bits cross in different cycles, forced inside the design in an RTL simulation (14 trials) |
| `make symbol_latency` | the SYMBOL_REPORT latency of six symbols against the interval counted inside the design, from the scatter's first bin to the first prefix sample's FIFO write, in an RTL simulation |
| `make checks` | reset and scan simulations on the placed netlist |
| `make final_checks` | the global route's overflow against zero (open while its row stands in signoff/pending), reset and scan simulations, floorplan check and the room for the rounding change on the final database |
| `signoff run signoff/urchin_otx.toml` | the full sign-off run on the final database and GDS (about 30 minutes) |
| `make signoff` | both revisions from a clean checkout, their full sign-off runs and the checks on each final database, outside CI, at eleven threads, the count of the records. The base's sign-off and checks run beside the rounding ECO. It fails if any part fails; a sign-off run that ends SIGNOFF OPEN does not fail it. 4 hours 32 minutes in run V26, of commit 8f8b6cf, with the short repair stage |
| `make eco_rtl`, `make eco_test` | the rounding revision's patched sources and cases under build/eco/src, and its tests: the rounding rule against model and RTL, then the base's benches |
| `make eco_synth`, `make eco_route`, `make eco_size` | synthesis of the revision, the layout ECO on build/flow/final.odb with its route, and the sizing of its cells on that route's extracted parasitics with the changed nets routed again, in two rounds |
| `make eco`, `make eco_views`, `make eco_gds` | the revision's final database build/eco/final.odb, its views and GDS |
| `make eco_checks` | reset and scan simulations, floorplan check, slack at the changed registers and the room before and after, on the revision |
| `signoff run signoff/urchin_otx_eco.toml` | the revision's sign-off run, with its frozen comparison against the base |

Build results go to build/, which is not kept in the repository.
