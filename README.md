# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V19](runs/routed.png)

The block is not signed off. Its RTL was repaired after the freeze (seven
faults in symbol pacing, the output path, the counter load and the write
buffers, design review S7). Run V19 laid out the repaired base again
(`make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=12` of commit a4b862a) and
made the rounding revision on it. The base's sign-off run ends SIGNOFF
OPEN: every miss stands in signoff/pending with its figure and cause. The
two misses that the repair's first layout (run V18) added are smaller but
still open: setup misses by 0.378 ns at ss on the parser's clock gate
enable from sts_ready, and 9 clock pins of one IFFT leaf beside the
keep-out reach 162.9 ps of slew at tt against 150 ps. The global route
still overflows. The rounding revision also ends SIGNOFF OPEN: its new
sizing stage took its setup miss from 5.019 ns (V18) to 1.023 ns, on the
half and sticky registers, whose clock pins also reach 253.4 ps. The
views serve the chip's floorplan and early timing, not its sign-off. Release 1.0 (tag v1.0) is the build of run V1.

## Targets

The table gives each target of the specification against run V19 and its
rounding revision. Runs are listed in runs/runs.rst, the repair and run
V18 are recorded in runs/v18_fault_repair.rst, and the mending of V18's
misses and run V19 in runs/v19_misses.rst. The figures come from commit
a4b862a, whose flow files are those of the present commit.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,085 | 2,085 | met |
| Bench runs | all pass | 11 of 11 on RTL and 22 of 22 gate-level; the six fault runs of the second bench pass on RTL only | 11 of 11 on RTL, 22 of 22 gate-level | met |
| Coverage | 90% lines and branches | 96.5% lines, 93.7% branches | 96.5% lines, 93.7% branches | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | met |
| Cells | about 40,000, planned 80,000 in the limits | 55,075 synthesized, 51,670 logic cells | 55,324 synthesized, 51,925 logic cells | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 46.0% placed with the scan twins | the base's | met (floorplan check) |
| Global-route overflow | zero | 379 edges with the clock trees | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 862 router markers, 198 DRC markers, 17 shorts and one wire on a macro's inner met2, 686 antenna nets | 514 router markers, 119 DRC markers, 15 shorts, 690 antenna nets | open |
| Setup at ss 1.60 V 100 C | met | -0.378 ns (func, sts_ready to the parser's clock gate), +0.956 ns (shift) | -1.023 ns (func, product_qi[1] to the half register sum_im_half, 3 endpoints), +0.866 ns (shift) | open |
| Hold at ss, tt and ff | met | +0.264, +0.119, +0.049 ns | +0.260, +0.117, +0.049 ns | met |
| Slew and capacitance | Liberty and SDC limits | 106 pins over slew at ss, 19 at tt, none at ff, none over capacitance | 139 pins over slew at ss, 19 at tt, none at ff, none over capacitance | open |
| Clock pin slew | 150 ps at tt | 162.9 ps on 9 pins | 253.4 ps on 25 pins, the four added registers among them | open |
| SRAM capture lateness | at most 0.10 ns | 0.037 ns at the worst corner, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.97% (17.4 mV) at 149.3 mW | 0.97% at 149.5 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +8.06 ns, 54.7%, every leaf | +2.29 ns, 56.5%, every leaf, after the change has used it | met on the base, not in the revision |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 12 moved; 100 sized on the route | met |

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

Closed in run V19: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, mutants, the gating-rule
check, equivalence of the final netlist to the synthesized one and to the
RTL, gate-level simulation, crossings, hold in both modes at every corner,
setup in shift mode, setup from ctl_valid and ctl_data, every port with its own
buffer, capacitance, the power grid and its static IR drop, the four-state
reset check, the scan shift through all nine chains, the floorplan check,
the clock report at three corners on extracted parasitics and the room for
the rounding change. The equivalence of the netlist to the RTL rests on 20,000
random cycles for the twiddle products (679 of 32,365 compare points),
which its prover did not settle.

Open, each on a row of signoff/pending with its figure and cause:

| Row | Figure (base) | Cause |
|---|---|---|
| slack | setup -0.378 ns on 1 endpoint | the parser's clock gate is clocked 2.48 ns before the register that the port budgets count from, so the enable from sts_ready through the status queue's read logic has 3.28 ns; sizing does not reach it, and clocking the gate later would cost hold at 42 of the parser's inputs |
| clocks | 162.9 ps on 9 pins | one leaf of the IFFT's 64-word line beside the keep-out, built as a column 260 um tall, whose split found no place for its copy |
| global_route_overflow | 379 edges (256 in run V17, not kept) | the 60 um channel between u_obuf_ram1 and u_obuf_ram3 and the parser's pocket under the control pins |
| routing | 862 markers, 86 shorts | ten router passes on the overflowing global route: the output FIFO and the 64-word line beside the keep-out, the parser's pocket, the turned macros' pin edges |
| drc | 198 markers | the same |
| lvs | 17 shorts, one wire on a macro's inner met2 | the same, and a global-route path across u_obuf_ram3 |
| antenna | 686 nets | no diode repair on a route that keeps violations |
| electrical | 106 pins over slew at ss, 19 at tt | the twiddle ROM nets in its routing hotspot; no buffers after the route |

Faults and weaknesses found and not mended (runs/v18_fault_repair.rst):
a sample reset that reaches the walker in the cycle in which it queues a
RESET_DONE that a FLUSH follows is neither reported nor flushed; the
SYMBOL_REPORT latency field reads 3 cycles less than the latency it
defines; a third OUTPUT_DROP event that meets a busy crossing and a
pending one is lost without a LOST count; the review's case of
single-symbol grants in one burst has no bench run. In the flow, the
global route stage's return of a resized clock cell keeps the orientation
that the legalizer gave it, the fault that a4b862a mended in the repair
passes; V19's power check finds no cell so placed, and the stage was not
run again.

The rounding revision (eco/) was made again on the base of run V19: 199
cells added and 329 nets routed again, then its cells and the base cells
that drive their nets sized on the route's extraction (100 cells, 12 of
the base's moved) and 178 nets routed again. Its netlist is proved equal
to the patched RTL's, its frozen comparison against the base passes (6 of
6), and its benches, coverage and mutants pass. Its sign-off run ends
SIGNOFF OPEN. Setup misses by 1.023 ns at ss on 3 endpoints, the half and
sticky registers behind the 16-stage borrow chain of the rounding: the
sizing brought every path from -5.139 ns to -0.385 ns or better on the
route's parasitics, and the reroute of the sized nets gave some of them
long wires again (a21oi_1 cells on 40 fF). The four added registers join existing leaves
of the pre-equalizer's clock, and their clock pins read up to 253.4 ps
at tt. `make eco_checks` fails on the room at the output stage (+2.29 ns
against 3 ns, recorded and not judged on the revision) and on the slack
at the changed registers (-1.023 ns).

The flow's history is in runs/runs.rst. Since commit ff1a22f the route
repair and the rounding ECO route their changed nets in OpenROAD sessions
of their own, since commit 3ad6198 a final repair pass sizes and mends hold
on the repaired route's own extraction, and since commit 7e3c752 the
detailed route runs ten router passes. Since commit e474c08 each input
port's buffer stands at its pin, the clock tree's cells keep their places
after CTS, and the rounding ECO sizes its cells on its route's extraction.
Standing u_obuf_ram1 in the kit's orientation halved the overflow in runs
X20 and V17 but moved the IFFT's 64-word delay line to the east edge
(runs/v16_clean_build.rst), and density limits moved the overflow
elsewhere (runs/x20_obuf_orientation.rst).

## Use

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts, Verilator,
Icarus Verilog, Python 3 with NumPy, the sky130A PDK with its SRAM macros,
and the `signoff` command, which is the project's sign-off tool.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, mutants and coverage (with the second bench of six fault runs), the flow through detailed placement, the early constraint check, the floorplan check, the reset and scan simulations, the gating rules, the count crossing test and the symbol latency test |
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
| `make symbol_latency` | the SYMBOL_REPORT latency of six symbols against the interval counted inside the design, from the scatter's first bin to the first prefix sample's FIFO write, in an RTL simulation |
| `make checks` | reset and scan simulations on the placed netlist |
| `make final_checks` | reset and scan simulations, floorplan check and the room for the rounding change on the final database |
| `signoff run signoff/urchin_otx.toml` | the full sign-off run on the final database and GDS (about 30 minutes) |
| `make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8` | both revisions from a clean checkout, their full sign-off runs and the checks on each final database, outside CI (3 hours 29 minutes in run V16 at eight threads, 3 hours 17 minutes in run V18 at twelve; the setting stays until the global route closes) |
| `make eco_rtl`, `make eco_test` | the rounding revision's patched sources and cases under build/eco/src, and its tests: the rounding rule against model and RTL, then the base's benches |
| `make eco_synth`, `make eco_route`, `make eco_size` | synthesis of the revision, the layout ECO on build/flow/final.odb with its route, and the sizing of its cells on that route's extracted parasitics with the changed nets routed again |
| `make eco`, `make eco_views`, `make eco_gds` | the revision's final database build/eco/final.odb, its views and GDS |
| `make eco_checks` | reset and scan simulations, floorplan check, slack at the changed registers and the room before and after, on the revision |
| `signoff run signoff/urchin_otx_eco.toml` | the revision's sign-off run, with its frozen comparison against the base |

Build results go to build/, which is not kept in the repository.
