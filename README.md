# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V15](runs/routed.png)

The block is not signed off. Its global route still overflows, so the
detailed route keeps violations, and the sign-off runs of both revisions
(run V15, commit 3ad6198, repeated exactly by run V16, `make signoff` of
commit b4643cc from an empty build folder) end SIGNOFF OPEN: every failure is on a row of
signoff/pending. Setup and hold are met in both modes at every corner
(setup +0.118 ns at ss, hold +0.049 ns at ff), and the clock pin slew at
tt is 119.0 ps against 150 ps. The views serve the chip's floorplan and
early timing, not its sign-off. Release 1.0 (tag v1.0) is
the build of run V1.

## Targets

The table gives each target of the specification against run V15. Run
V12 was `make all ROUTE_WITH_VIOLATIONS=1 THREADS=8` of commit d103d04 in
an empty build folder. Run V15 copied V12's build folder, whose stages up
to the detailed route matched the content stamps of commit 3ad6198, and
ran the two route repair passes, finish, views and GDS of that commit at
eight threads, then `signoff run --record` on the base, `make eco
eco_views eco_gds` and `signoff run --record` on the rounding revision,
the project's checks on each final database, and both sign-off runs
again once the two setup rows had left signoff/pending. The rounding
revision is the layout ECO of that base. Run V16 ran `make signoff
ROUTE_WITH_VIOLATIONS=1 THREADS=8` of commit b4643cc in a fresh checkout
with an empty build folder, and every figure below came out the same.
The flow files of the present commit are those of b4643cc. Runs are
listed in runs/runs.rst and recorded in runs/v14_route_sessions.rst and
runs/v16_clean_build.rst.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,085 | 2,085 | met |
| Bench runs | all pass | 15 of 15 on RTL, 22 of 22 gate-level | 15 of 15 on RTL, 22 of 22 gate-level | met |
| Coverage | 90% lines and branches | 97.2% lines, 94.5% branches | passed | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 25 of 30, 17 of 20 | same bench | open (tool row) |
| Cells | about 40,000, planned 80,000 in the limits | 54,788 synthesized, 51,395 logic cells, 65,531 placed | 54,967 synthesized, 65,730 placed | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 40.6% at start, 50.0% routed | 50.1% routed | met (floorplan check) |
| Global-route overflow | zero | 429 edges with the clock trees (best 261, run V5) | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 570 router markers, 124 DRC markers, 13 shorts and 5 wires on a macro's inner met1 to met3, 694 antenna nets | 546, 121, 13 shorts and the same 5 wires, 697 | open |
| Setup at ss 1.60 V 100 C | met | +0.118 ns (func), +1.263 ns (shift) | +0.090 ns (func), +1.060 ns (shift) | met |
| Hold at ss, tt and ff | met | +0.238, +0.084, +0.049 ns | +0.236, +0.083, +0.049 ns | met |
| Slew and capacitance | Liberty and SDC limits | 99 pins over slew at ss, 30 at tt, 12 at ff, one over capacitance at ss | 132 at ss, 30 at tt, 12 at ff, one over capacitance at ss | open |
| Clock pin slew | 150 ps at tt | 119.0 ps | 119.0 ps | met |
| SRAM capture lateness | at most 0.10 ns | 0.022 ns at the worst corner, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.96% (17.3 mV) at 148.0 mW | 0.96% at 148.1 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +8.88 ns, 56.1%, every leaf | +2.20 ns, 57.7%, every leaf, after the change has used it | met on the base |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 0 moved, 5 resized | met |

## Status

The RTL is frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um. No RTL change was made after the
freeze. The synthesis uses the project's own script, which maps for area
within a delay target: the frozen RTL gives 54,788 cells of 541,382 um2
where ORFS's scripts gave 87,781 of 615,922, and starts at 40.6% of the
frozen outline.

Closed in run V15: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, the gating-rule check,
equivalence of the final netlist to the synthesized one and to the RTL,
gate-level simulation, crossings, setup and hold in both modes at every
corner, the clock pin slew, every port with its own buffer,
the power grid with all seven turned macros on their own grids and its
static IR drop, the four-state reset check, the scan shift through all
nine chains, the floorplan check, the clock report at three corners on
extracted parasitics and the room for the rounding change. The
equivalence of the netlist to the RTL rests on 20,000 random cycles for
the twiddle products, which its prover did not settle.

Open, each on a row of signoff/pending with its figure and cause:

| Row | Figure (base) | Cause |
|---|---|---|
| global_route_overflow | 429 edges (256 in run V17, not kept; best kept 261, run V5) | six nets cross u_obuf_ram1 and u_obuf_ram3 because the 60 um channel between them, the only way into the gap between u_obuf_ram0 and u_obuf_ram1, is full; the parser's pocket under the control pins |
| routing | 570 markers, 54 shorts | ten router passes on the overflowing global route: the twiddle ROM cells south of the output-buffer channel (147), the output buffer's corner (46), the parser's pocket (29) and the turned macros' pin edges |
| drc | 124 markers | the same |
| lvs | 13 shorts, 5 wires on a macro's inner met1 to met3 | the same, and the global route's paths across u_obuf_ram1 and u_obuf_ram3 |
| antenna | 694 nets | no diode repair on a route that keeps violations |
| electrical | 99 pins over slew at ss, 30 at tt, 12 at ff, one over capacitance | the twiddle ROM nets in its routing hotspot, whose drivers are already the largest of their kind (2.777 ns at ss); no buffers after the route |
| mutants:all | 25 of 30 against 26 | 'tool:' four survivors change no port, which the tool cannot prove (tried again with signoff 1.6d, last in run M1 on commit afed89a: unchanged); one holds a clock gate open, which `make gate_rules` catches |

The rounding revision (eco/) ran on the base of run V15: 199 cells
added, 5 resized, none moved, 327 nets routed again in one router
session (589 violations). Its netlist is proved equal to the patched
RTL's, and its sign-off run checks its ports, pins, pin order, outline
and clock tree against the base ([frozen], 6 of 6). Its `--record` run failed only on the pending row of run
V13's setup miss, which no longer failed. With the row removed, its
sign-off run ended SIGNOFF OPEN with 24 checks passed, open on the rows
above. Its
changed registers meet setup by 0.642 ns and hold by 0.266 ns (`make
eco_checks`). `make eco_test` (the rounding rule against the model and
the patched RTL, then the base's benches) passed again in the run V15
folder, with a mean output error of -0.0012 LSB against -0.4931 LSB
truncated.

Since commit ff1a22f the route repair and the rounding ECO route their
changed nets in OpenROAD sessions of their own. Until then a router that
stopped on a pin without access point (DRT-1231) was retried in its
session, found no wires left and routed the whole design again in six
passes, which moved every path and gave run V13 its setup miss and
1,371 router markers (runs/v14_route_sessions.rst). Since commit 3ad6198
a final repair pass sizes and mends hold on the repaired route's own
extraction. Since commit 7e3c752 the detailed route runs ten router passes, and
since commit c19eb42 each turned SRAM stands on the met4 track where a
route test of its pin edges leaves the fewest markers (runs A1 to A3,
runs/a2_pin_exit.rst). Together with the route sessions they took the sign-off DRC count from
6,303 (run V7, two passes) to 124 and the LVS shorts from 1,385 to 13.
The route repair splits a clock leaf whose flops see more than 0.15 ns of
slew at ss between its buffer and a copy beside it (run V12's copies
stood at their far flops, were legalized 300 um away and missed hold by
2.07 ns). The overflow was attacked from the west column in runs X10 to
X18 (runs/x10_bitload_east.rst) and by three earlier attempts listed on
its pending row. Standing u_obuf_ram1 in the kit's orientation, so that
its data edge faces the window unit and only macro 0's data nets pass
the 60 um channel west of them, took it to 256 edges and every wire off
the macros' inner metal (runs X20 and V17). Run V17 then placed the
IFFT's 64-word delay line at the east edge, whose clock leaves reached
191.4 ps of pin slew at tt, so the flow keeps the mirrored macro until
that line is placed beside the IFFT (runs/v16_clean_build.rst). Density
limits over the parser pocket and the east area moved the overflow
elsewhere (runs X21 to X24, runs/x20_obuf_orientation.rst).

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
| `make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8` | both revisions from a clean checkout, their full sign-off runs and the checks on each final database, outside CI (3 hours 29 minutes in run V16; the setting stays until the global route closes) |
| `make eco_rtl`, `make eco_test` | the rounding revision's patched sources and cases under build/eco/src, and its tests: the rounding rule against model and RTL, then the base's benches |
| `make eco_synth`, `make eco`, `make eco_views`, `make eco_gds` | synthesis of the revision, the layout ECO on build/flow/final.odb to build/eco/final.odb, its views and GDS |
| `make eco_checks` | reset and scan simulations, floorplan check, slack at the changed registers and the room before and after, on the revision |
| `signoff run signoff/urchin_otx_eco.toml` | the revision's sign-off run, with its frozen comparison against the base |

Build results go to build/, which is not kept in the repository.
