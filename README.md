# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V4](runs/routed.png)

The block is not signed off. Its global route still overflows, so both
revisions are routed as first passes, and their sign-off runs end with
every failure but one on a row of signoff/pending; the base's setup at ss
misses by 0.494 ns (Status). The views serve the chip's floorplan and
early timing, not its sign-off. Release 1.0 (tag v1.0) is the build of
run V1. The figures below are those of run V4, a full build of commit
e0350df.

Commit e0350df put the floorplan of run X11 into the flow: the IFFT's
three delay-line macros in one row along the south edge, and the
bit-loading macro turned with its data edge east, midway between the
coefficient macros. Its global route overflows on 262 edges, against
8,015 on the floorplan of run V3, and in sign-off's LVS no wire touches
a macro's inner met1 (9,954 places in V3).

## Targets

The table gives each target of the specification against run V4: `make
all ROUTE_WITH_VIOLATIONS=1 THREADS=7` of commit e0350df, then `make eco
eco_views eco_gds`, `signoff run --record` on each revision and the
project's checks on each final database (runs/v4_full_run.rst). V4 ran in
a build folder that X11 had started from the same content, not from an
empty one; every stage's content stamp matched commit e0350df. The
rounding revision is the layout ECO of that base. Runs are listed in
runs/runs.rst.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,085 | 2,085 | met |
| Bench runs | all pass | 15 of 15 on RTL, 22 of 22 gate-level | 15 of 15 on RTL, revision's tests pass | met |
| Coverage | 90% lines and branches | 97.2% lines, 94.5% branches | passed | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 25 of 30, 17 of 20 | same bench | open (tool row) |
| Cells | about 40,000, planned 80,000 in the limits | 54,788 synthesized, 51,395 logic cells, 65,640 placed | 54,967 synthesized | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 40.6% at start, 50.0% routed | 50.1% routed | met (floorplan check) |
| Global-route overflow | zero | 262 edges with the clock trees (8,015 in run V3) | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 15,502 router markers, 6,491 DRC markers, 1,306 shorts, 670 antenna nets | 15,576, 6,547, 1,345 and 672 | open |
| Setup at ss 1.60 V 100 C | met | -0.494 ns (func, 3 endpoints), +0.973 ns (shift) | -0.495 ns (3 endpoints), +0.972 ns | missed in func |
| Hold at ss, tt and ff | met | +0.244, +0.095, +0.041 ns | +0.244, +0.096, +0.041 ns | met |
| Slew and capacitance | Liberty and SDC limits | 47 pins over slew at ss, 2 at tt, 1 at ff, 1 over capacitance, 1 port without a buffer | 53 at ss, 2 at tt, 1 at ff, 2 over capacitance (one a new rounding cell), 1 port without a buffer | open |
| Clock pin slew | 150 ps at tt | none over | none over | met |
| SRAM capture lateness | at most 0.10 ns | 0.053 ns at the worst corner, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.96% (VSS, 17.2 mV) at 147.7 mW | 0.96% at 147.8 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +8.95 ns, 59.7%, every leaf | +2.53 ns, 61.1%, every leaf, after the change has used it | met on the base |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 0 moved, two sizing steps | met |

## Status

The RTL is frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um. No RTL change was made after the
freeze. The synthesis uses the project's own script, which maps for area
within a delay target: the frozen RTL gives 54,788 cells of 541,382 um2
where ORFS's scripts gave 87,781 of 615,922, and starts at 40.6% of the
frozen outline.

Closed in run V4: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, the gating-rule check,
equivalence of the final netlist to the synthesized one and to the RTL,
gate-level simulation, crossings, hold in both modes at every corner,
setup in shift mode and at tt and ff, clock trees with every SRAM clock
pin on its capture registers' gate and no clock pin over its slew limit,
pin access at every macro pin in use, the power grid with all seven
turned macros on their own grids and its static IR drop, the four-state
reset check, the scan shift through all nine chains, the floorplan check,
the clock report at three corners on extracted parasitics and the room
for the rounding change. The equivalence of the netlist to the RTL rests
on 20,000 random cycles for 794 of its 32,162 compare points (the twiddle
products; 675 in run V3), which its prover did not settle.

Failed in run V4, on no pending row, so that both `--record` runs ended
SIGNOFF FAIL (base 21 checks passed, revision 22): setup at ss in mode
func, -0.494 ns on 3 of 24,046 endpoints of the pre-equalizer's complex multiply
(runs/v4_worst_paths.rst). The route repair ended its own timing at
-0.002 ns, because it judges the nets whose drivers it resizes without
their wires until the next extraction; the flow's own extraction of the
final database reads the path at -0.493 ns, as sign-off does
(runs/v4_full_run.rst, section 3). The same repair run again on the
final database and its extraction took the miss to -0.228 ns (run X17),
and once more to -0.294 ns (X18), each time judging its result met, so
the repair needs parasitics for the nets it changes, or a margin of that
size; neither is in the flow yet.

Open, each on a row of signoff/pending with its figure, for both
revisions:

| Row | Figure | Cause |
|---|---|---|
| global_route_overflow | 262 edges (run V4; 8,015 in V3) | pins of turned macros whose met4 track falls in a gcell over the macro (53 gcells on u_obuf_ram3's west edge); the channel under the control pins |
| routing | 16,585 router violations, 15,502 markers, 4,166 shorts | first-pass detailed route (two passes) on the overflowing global route |
| drc | 6,491 markers (revision 6,547) | the same |
| lvs | 1,306 shorts (revision 1,345); no wire touches a macro's inner met1 | the same |
| antenna | 670 nets (revision 672) | no diode repair on a first-pass route |
| electrical | 47 pins over slew at ss, 2 at tt, 1 at ff, 1 over capacitance, 1 port without a buffer (revision 53, 2, 1, 2 and 1) | ctl_data[21]'s buffer placed 446 um from its pin; scan_in ports without a buffer; the sample clock's root 940 um from its pin; drivers with no larger size |
| mutants:all | 25 of 30 against 26 | 'tool:' four survivors change no port, which the tool cannot prove (tried again with signoff 1.6d: unchanged); one holds a clock gate open, which `make gate_rules` catches |

The rounding revision (eco/) ran on the base of run V4: 199 cells added,
2 sized, none moved, 328 nets routed again. Its tests pass (`make
eco_test`: mean output error -0.0012 LSB against -0.4931 LSB truncated),
its netlist is proved equal to the patched RTL's, and its sign-off run
checks its ports, pins, pin order, outline and clock tree against the
base ([frozen]). Its `--record` run in V4 ended SIGNOFF FAIL with 22
checks passed, on the same setup miss (-0.495 ns) and open on the rows
above; its rtl check passed. One of its new cells drives 50.3 fF against
45.8 fF (u_pre_eq/eco_g_round[1].g_bit[10].u_sum), although the change
sizes new cells on placement parasitics.

In run V3 the revision's `--record` run had failed its rtl check (1,985
registers reported, in units the change does not touch) while the same
check passed inside `make signoff`. The rtl check alone, run again on run
V3's files with signoff 1.6d at one thread, passed 7 of 7 items.

The overflow was attacked from the west column this time (runs X10 to
X18, runs/x10_bitload_east.rst). With the bit-loading macro facing north
(run X9) its data and the odd coefficients' shared one channel and its
readers had cells on both sides of it; lowering it (X10) doubled the
overflow, and turning it to face east (X11) cut the overflow to 262
edges. More congestion iterations (X12) took the first route from 271 to
215 edges at six times the time, a wider channel between the turned
output-buffer macros (X13) gave 1,242, and moving turned macros by less
than a gcell so that their data pins' gcells have tracks (X14) removed
the column on u_obuf_ram3's edge but moved global placement so that
other routes crossed macros (669). Moving each port's buffer to its pin
(X16) cured the port nets but left the control inputs 1.49 ns short of
setup at the global route. A full detailed route on V4's global route
(X15) was stopped in its third pass, unconcluded. Two more rounds of the
route repair on V4's final database (X17, X18) did not close setup.

## Use

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts, Verilator,
Icarus Verilog, Python 3 with NumPy, the sky130A PDK with its SRAM macros,
and the `signoff` command, which is the project's sign-off tool.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, mutants and coverage, the flow through detailed placement, the early constraint check, the floorplan check, the reset and scan simulations, and the gating rules |
| `make model` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage under build/flow |
| `make cts`, `make clock_report` | clock trees, and their skew and SRAM capture lateness at three corners on placement parasitics |
| `make clock_report_routed` | the same on the final database with each corner's extracted parasitics |
| `make global_route`, `make congestion_map` | the global route with repair, and its congestion map (build/flow/congestion.png) |
| `make detail_route` | detailed routing |
| `make route_repair` | slew, capacitance, setup and hold repair on the routed design's extracted parasitics, with the changed nets routed again |
| `make finish`, `make gds`, `make views` | the final database with parasitics, the GDS and the hand-off views |
| `make all ROUTE_WITH_VIOLATIONS=1` | the same through a global route that overflows, as in runs R1 to V4: the route keeps its overflow and violations |
| `make gate_rules` | every clock gate held to the gating rules in five bench runs, with five faults that must fail |
| `make checks` | reset and scan simulations on the placed netlist |
| `make final_checks` | reset and scan simulations, floorplan check and the room for the rounding change on the final database |
| `signoff run signoff/urchin_otx.toml` | the full sign-off run on the final database and GDS (about 30 minutes) |
| `make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8` | both revisions from a clean checkout, their full sign-off runs and the checks on each final database, outside CI (about 2 hours 37 minutes in run V2, from its stage times; run V3 shared the machine with other runs and took longer; the setting stays until the global route closes) |
| `make eco_rtl`, `make eco_test` | the rounding revision's patched sources and cases under build/eco/src, and its tests: the rounding rule against model and RTL, then the base's benches |
| `make eco_synth`, `make eco`, `make eco_views`, `make eco_gds` | synthesis of the revision, the layout ECO on build/flow/final.odb to build/eco/final.odb, its views and GDS |
| `make eco_checks` | reset and scan simulations, floorplan check, slack at the changed registers and the room before and after, on the revision |
| `signoff run signoff/urchin_otx_eco.toml` | the revision's sign-off run, with its frozen comparison against the base |

Build results go to build/, which is not kept in the repository.
