# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V3](runs/routed.png)

The block is not signed off. Its global route still overflows, so both
revisions are routed as first passes, and their sign-off runs end open
with every failure on a row of signoff/pending. The views serve the chip's
floorplan and early timing, not its sign-off. Release 1.0 (tag v1.0) is
the build of run V1. The figures below are those of run V3, a full build
from a clean checkout of commit f12f008 on a new machine.

A floorplan with the IFFT's three delay-line macros in one row along the
south edge cut the overflow to 4,596 edges (run X7), and to 1,790 with the
bit-loading macro facing north as well (run X9). It is not in the flow,
because its first full pass missed setup, as described under Status.

## Targets

The table gives each target of the specification against run V3: a
`make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8` of commit f12f008 in a
clean checkout with build/ empty, followed by `signoff run --record` on
each revision (runs/v3_full_run.rst). The rounding revision is the layout
ECO of that base. Runs are listed in runs/runs.rst.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,085 | 2,085 | met |
| Bench runs | all pass | 15 of 15 on RTL, 22 of 22 gate-level | 15 of 15 on RTL, revision's tests pass | met |
| Coverage | 90% lines and branches | 97.2% lines, 94.5% branches | passed | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 25 of 30, 17 of 20 | same bench | open (tool row) |
| Cells | about 40,000, planned 80,000 in the limits | 54,788 synthesized, 51,395 logic cells | 54,967 synthesized | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 40.6% at start, 50.1% routed | 50.2% routed | met (floorplan check) |
| Global-route overflow | zero | 8,015 edges with the clock trees (1,790 on a floorplan not in the flow, run X9) | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 17,118 router markers, 9,621 DRC markers, 1,329 shorts, 793 antenna nets | 17,183, 9,654, 1,358 and 794 | open |
| Setup at ss 1.60 V 100 C | met | +0.048 ns (func), +0.339 ns (shift) | +0.043 ns, +0.255 ns | met |
| Hold at ss, tt and ff | met | +0.209, +0.098, +0.033 ns | +0.210, +0.098, +0.033 ns | met |
| Slew and capacitance | Liberty and SDC limits | 58 pins over slew at ss, none at tt or ff, 1 over capacitance | 63 at ss, none at tt, 1 over capacitance | open |
| Clock pin slew | 150 ps at tt | none over | none over | met |
| SRAM capture lateness | at most 0.10 ns | 0.015 ns at the worst corner, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.92% (VSS, 16.6 mV) at 148.8 mW | 0.93% at 148.9 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +9.20 ns, 43.6%, every leaf | +4.14 ns, 44.8%, every leaf | met |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 0 moved, two sizing steps | met |

## Status

The RTL is frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um. No RTL change was made after the
freeze. The synthesis uses the project's own script, which maps for area
within a delay target: the frozen RTL gives 54,788 cells of 541,382 um2
where ORFS's scripts gave 87,781 of 615,922, and starts at 40.6% of the
frozen outline.

Closed in run V3: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, the gating-rule check,
equivalence of the final netlist to the synthesized one and to the RTL,
gate-level simulation, crossings, setup and hold in both modes at every
corner, clock trees with every SRAM clock pin on its capture registers'
gate and no clock pin over its slew limit, pin access at every macro pin
in use, the power grid and its static IR drop, the four-state reset
check, the scan shift through all nine chains, the floorplan check, the
clock report at three corners on extracted parasitics and the room for
the rounding change. The equivalence of the netlist to the RTL rests on
20,000 random cycles for 675 of its 32,162 compare points (the twiddle
products), which its prover did not settle.

Open, each on a row of signoff/pending with its figure, for both
revisions:

| Row | Figure | Cause |
|---|---|---|
| global_route_overflow | 8,015 edges (run V3); 4,596 and 1,790 on the delay-line row floorplan (runs X7 and X9), not in the flow | IFFT buses that cross the delay-line macros, which the row floorplan removes; on that floorplan, the channel between the odd coefficients and the bit-loading macro |
| routing | 27,551 router violations, 17,118 markers, 5,553 shorts | first-pass detailed route on the overflowing global route |
| drc | 9,621 markers (revision 9,654) | the same |
| lvs | 1,329 shorts (1,358), 9,954 wires touching a macro's inner met1 | the same |
| antenna | 793 nets (794) | no diode repair on a route that crosses macros |
| electrical | 58 pins over slew at ss, 1 over capacitance (revision 63 and 1) | the tree builder moved the sample clock's root buffer 940 um from its pin, and no repeaters drive the wire to it; leaf buffers of one IFFT clock branch; drivers with no larger size |
| mutants:all | 25 of 30 against 26 | 'tool:' four survivors change no port, which the tool cannot prove; one holds a clock gate open, which `make gate_rules` catches |

The rounding revision (eco/) ran on the base of run V3. Its tests pass
(`make eco_test`: mean output error -0.0012 LSB against -0.4931 LSB
truncated), its netlist is proved equal to the patched RTL's, and its
sign-off run checks its ports, pins, pin order, outline and clock tree
against the base ([frozen]). Its new cells are now sized up where they
were over their limits on placement parasitics (two sizing steps in run
V3, which eco_figures.txt lists as cells resized).

In run V3 the base's `--record` run ended SIGNOFF OPEN with 22 checks
passed, open on the rows above only. The revision's `--record` run ended
SIGNOFF FAIL: its rtl check reported 1,985 registers whose next states
differ from the patched RTL, all in units that the change does not touch,
while the revision's sign-off run inside `make signoff`, on the same files,
passed that check and ended SIGNOFF OPEN with 24 checks passed, open on
the rows above only. The failing run was made while the machine carried
more threads than it has cores, and its cause in the tool was not traced
(runs/v3_full_run.rst). The base's run inside `make signoff` ended OPEN
with 23 passed. The project's own checks passed on both final databases.

The global-route overflow was attacked again from the placement of the
IFFT, which holds half of the cell area. Seeding its stage pairs in
data-flow order (run X4) and fencing them (run X6) did not hold them. A
floorplan with the three delay-line macros in a row along the south edge
and every strip beside a macro held at 5% (run X7) gave the IFFT one area
and cut the overflow to 4,596 edges, and turning the bit-loading macro to
face north on it (run X9) to 1,790 edges, with setup at -0.23 ns after
repair at the global route. X7's full pass, with two detailed-routing
passes, then missed setup at ss by 0.582 ns on the pre-equalizer's
multiply (9 endpoints), had 71 pins over slew at ss and 11 at tt, a port
skew of 0.71 ns against 0.5 ns and 15 clock pins at 162 ps against
150 ps at tt, so the floorplan was taken out of the flow again until those
are traced (runs/x5_line_row.rst). The flow rebuilds run V3's design.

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
| `make all ROUTE_WITH_VIOLATIONS=1` | the same through a global route that overflows, as in runs R1 to V3: the route keeps its overflow and violations |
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
