# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V18](runs/routed.png)

The block is not signed off. Its RTL was repaired after the freeze (seven
faults in symbol pacing, the output path, the counter load and the write
buffers, design review S7), and run V18 laid out the repaired base from an
empty build folder (`make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=12` of
commit 3c2a4bb) and made the rounding revision on it. The base's sign-off
run ends SIGNOFF FAIL on two new misses besides the rows already open:
setup misses by 0.691 ns at ss on the control input ctl_valid, whose port
buffer stands 500 um inland, and 15 clock pins of the pre-equalizer reach
266.7 ps of slew at tt against 150 ps. The rounding revision also misses
setup by 5.019 ns in its rounding cone. These misses now stand in
signoff/pending with their figures, and the global route still
overflows. The views serve
the chip's floorplan and early timing, not its sign-off. Release 1.0 (tag
v1.0) is the build of run V1.

## Targets

The table gives each target of the specification against run V18, the
first layout of the repaired RTL, and its rounding revision. Runs are
listed in runs/runs.rst and the repair and V18 are recorded in
runs/v18_fault_repair.rst. The flow files of the present commit are those
of V18.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,085 | 2,085 | met |
| Bench runs | all pass | 11 of 11 on RTL and 22 of 22 gate-level; the six fault runs of the second bench pass on RTL only | 11 of 11 on RTL, 22 of 22 gate-level | met |
| Coverage | 90% lines and branches | 96.3% lines, 93.6% branches | 96.5% lines, 93.7% branches | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | met |
| Cells | about 40,000, planned 80,000 in the limits | 55,075 synthesized, 51,670 logic cells | 55,324 synthesized, 51,925 logic cells | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 46.0% placed with the scan twins | the base's | met (floorplan check) |
| Global-route overflow | zero | 357 edges with the clock trees | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 566 router markers, 121 DRC markers, 21 shorts and one wire on a macro's inner met2, 754 antenna nets | 464 router markers, 85 DRC markers, 12 shorts and the same wire, 768 antenna nets | open |
| Setup at ss 1.60 V 100 C | met | -0.691 ns (func, ctl_valid to ctl_ready), +1.772 ns (shift) | -5.019 ns (func, rounding cone of the pre-equalizer), +0.879 ns (shift) | open |
| Hold at ss, tt and ff | met | +0.192, +0.080, +0.051 ns | +0.189, +0.079, +0.050 ns | met |
| Slew and capacitance | Liberty and SDC limits | 122 pins over slew at ss, 28 at tt, none at ff, one over capacitance at ss | 290 pins over slew at ss, 81 at tt, 17 at ff, 25 over capacitance at ss | open |
| Clock pin slew | 150 ps at tt | 266.7 ps on 15 pins | 266.3 ps on 31 pins | open |
| SRAM capture lateness | at most 0.10 ns | 0.018 ns at the worst corner, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.97% (17.4 mV) at 150.1 mW | 0.97% at 150.3 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +8.23 ns, 54.4%, every leaf | -5.02 ns, 55.8%, every leaf, after the change has used it | met on the base, not in the revision |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 0 moved | met |

## Status

The RTL was frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um, and changed once after the freeze
by the repair of design review S7 (commits ca316e3 and 3c2a4bb). Each of
the seven faults has a bench run that fails on the RTL before the repair
and passes after it (run F1); they form a second bench in the sign-off
configurations, because design.json holds twelve runs at most, so the
sign-off command runs them for coverage and mutants but not on the
netlists. The COUNT_SET crossing fault is shown by `make count_crossing`,
which forces a mixed Gray count inside the design. A review of the change
(run F2) raised the output-buffer hold from 512 to 640 samples left.

Closed in run V18: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, mutants, the gating-rule
check, equivalence of the final netlist to the synthesized one and to the
RTL, gate-level simulation, crossings, hold in both modes at every corner,
setup in shift mode, every port with its own buffer, the power grid and
its static IR drop, the four-state reset check, the scan shift through all
nine chains, the floorplan check, the clock report at three corners on
extracted parasitics and the room for the rounding change. The
equivalence of the netlist to the RTL rests on 20,000 random cycles for
the twiddle products (679 of 32,365 compare points), which its prover did
not settle.

Open, each on a row of signoff/pending with its figure and cause:

| Row | Figure (base) | Cause |
|---|---|---|
| slack | setup -0.691 ns on 2 endpoints | the parser placed south of its pocket, 500 um from its pins, and ctl_valid's port net rerouted to 0.322 pF by the first repair pass; buffers at the pins made it worse (run X25, -1.205 ns) |
| clocks | 266.7 ps on 15 pins | late-clock buffers (clkbuf_1) of the first repair pass in front of pre-equalizer product registers |
| global_route_overflow | 357 edges (256 in run V17, not kept) | the 60 um channel between u_obuf_ram1 and u_obuf_ram3 and the parser's pocket under the control pins |
| routing | 566 markers, 47 shorts | ten router passes on the overflowing global route: the parser's pocket, the output FIFO beside the keep-out, the turned macros' pin edges |
| drc | 121 markers | the same |
| lvs | 21 shorts, one wire on a macro's inner met2 | the same, and a global-route path across u_obuf_ram1 and u_obuf_ram3 |
| antenna | 754 nets | no diode repair on a route that keeps violations |
| electrical | 122 pins over slew at ss, 28 at tt, one over capacitance | the twiddle ROM nets in its routing hotspot; no buffers after the route |

Faults and weaknesses found and not mended (runs/v18_fault_repair.rst):
a sample reset that reaches the walker in the cycle in which it queues a
RESET_DONE that a FLUSH follows is neither reported nor flushed; the
SYMBOL_REPORT latency field reads 3 cycles less than the latency it
defines; a third OUTPUT_DROP event that meets a busy crossing and a
pending one is lost without a LOST count; the review's case of
single-symbol grants in one burst has no bench run.

The rounding revision (eco/) was made again on the base of run V18: 199
cells added, none moved, 329 nets routed again in one router session (499
violations). Its netlist is proved equal to the patched RTL's, its frozen
comparison against the base passes (6 of 6), and its benches, coverage
and mutants pass. Its sign-off run ends SIGNOFF FAIL: besides the base's
two misses, setup misses by 5.019 ns at ss on 8 endpoints of the
rounding cone (u_pre_eq/sum_im[25] to u_pre_eq/fft_in_q[12]), where the
added cells drive nets of up to 140.8 fF with 4.35 ns of slew, and `make
eco_checks` fails on the same figure. In run V15 the same ECO met setup by
0.642 ns at its registers. Why the added cells' nets came out this long on
the new base was not traced. Run V18 took 3 hours 17 minutes and
`make signoff` exited with 2 for these misses.

The flow's history is in runs/runs.rst. Since commit ff1a22f the route
repair and the rounding ECO route their changed nets in OpenROAD sessions
of their own, since commit 3ad6198 a final repair pass sizes and mends hold
on the repaired route's own extraction, and since commit 7e3c752 the
detailed route runs ten router passes. Standing u_obuf_ram1 in the kit's
orientation halved the overflow in runs X20 and V17 but moved the IFFT's
64-word delay line to the east edge (runs/v16_clean_build.rst), and
density limits moved the overflow elsewhere (runs/x20_obuf_orientation.rst).

## Use

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts, Verilator,
Icarus Verilog, Python 3 with NumPy, the sky130A PDK with its SRAM macros,
and the `signoff` command, which is the project's sign-off tool.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, mutants and coverage (with the second bench of six fault runs), the flow through detailed placement, the early constraint check, the floorplan check, the reset and scan simulations, the gating rules and the count crossing test |
| `make model` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage under build/flow |
| `make cts`, `make clock_report` | clock trees, and their skew and SRAM capture lateness at three corners on placement parasitics |
| `make clock_report_routed` | the same on the final database with each corner's extracted parasitics |
| `make global_route`, `make congestion_map` | the global route with repair, and its congestion map (build/flow/congestion.png) |
| `make detail_route` | detailed routing, ten router passes |
| `make route_repair` | slew, capacitance, setup and hold repair on the routed design's extracted parasitics, with the changed nets routed again in sessions of their own |
| `make timing_repair` | the final repair pass, sizing and hold repair on the repaired route's extracted parasitics |
| `make finish`, `make gds`, `make views` | the final database with parasitics, the GDS and the hand-off views |
| `make all ROUTE_WITH_VIOLATIONS=1` | the same through a global route that overflows, as in runs R1 to V9: the route keeps its overflow and the router's violations |
| `scripts/pin_exit.sh MASTER ORIENT YMOD JOBS` | route test of one turned SRAM's pin edges at 46 x positions (runs A1 to A3); needs build/flow/sram |
| `make gate_rules` | every clock gate held to the gating rules in five bench runs, with five faults that must fail |
| `make count_crossing` | the walker against a COUNT_SET whose Gray bits cross in different cycles, forced inside the design in an RTL simulation (14 trials) |
| `make checks` | reset and scan simulations on the placed netlist |
| `make final_checks` | reset and scan simulations, floorplan check and the room for the rounding change on the final database |
| `signoff run signoff/urchin_otx.toml` | the full sign-off run on the final database and GDS (about 30 minutes) |
| `make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8` | both revisions from a clean checkout, their full sign-off runs and the checks on each final database, outside CI (3 hours 29 minutes in run V16 at eight threads, 3 hours 17 minutes in run V18 at twelve; the setting stays until the global route closes) |
| `make eco_rtl`, `make eco_test` | the rounding revision's patched sources and cases under build/eco/src, and its tests: the rounding rule against model and RTL, then the base's benches |
| `make eco_synth`, `make eco`, `make eco_views`, `make eco_gds` | synthesis of the revision, the layout ECO on build/flow/final.odb to build/eco/final.odb, its views and GDS |
| `make eco_checks` | reset and scan simulations, floorplan check, slack at the changed registers and the room before and after, on the revision |
| `signoff run signoff/urchin_otx_eco.toml` | the revision's sign-off run, with its frozen comparison against the base |

Build results go to build/, which is not kept in the repository.
