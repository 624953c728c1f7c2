# Urchin-OTX

Urchin-OTX is the upstream OFDMA transmit modulator of a DOCSIS 3.1 cable
modem chip, one instance per upstream channel of up to 48 MHz. It maps coded
bits onto 960 subcarriers at 50 kHz spacing with QAM up to 4096 and pilots,
pre-equalizes each subcarrier, converts each symbol with a pipelined
1,024-point IFFT, and adds the cyclic prefix and the raised-cosine window
before it hands 12-bit I/Q samples at 51.2 Msps to the upconverter. The
block is one flat hard macro in sky130hd with ten SRAM macros, clocked at
75 MHz (core) and 51.2 MHz (samples).

![Routed layout, run V7](runs/routed.png)

The block is not signed off. Its global route still overflows, so both
revisions are routed as first passes, and their sign-off runs end with
every failure but one on a row of signoff/pending: 15 clock pins of the
IFFT's 64-word register line are over the clock slew limit at tt by up
to 10.6 ps (Status). Setup and hold are met in both modes at every
corner. The views serve the chip's floorplan and early timing, not its
sign-off. Release 1.0 (tag v1.0) is the build of run V1. The figures
below are those of run V7, whose route repair is that of commit e974849
(runs/v5_full_run.rst).

Since commit 7e3c752 the detailed route runs ten router passes in
place of two (runs D1 and D2, runs/v9_full_route.rst). Run V10 (commit
b1a39b9) took them through the route repair (2,585 violations) and
sign-off: SIGNOFF FAIL on hold (-0.683 ns at ss) and clock slew (1.39 ns
at tt) from a clock leaf split by the route repair into two far groups,
and setup -0.082 ns, with DRC 734 markers and LVS 32 shorts against V7's
6,303 and 1,385. Its build folder was lost before its record files were
copied, so the table below stays on V7 (runs/v11_full_run.rst). Runs A1
and A2 (runs/a2_pin_exit.rst, `scripts/pin_exit.sh`) traced the markers
at the turned macros' pins to their x position against the met4 tracks,
and commit c19eb42 places them on the best tracks: run V11 left 518
violations after ten passes (303 at those pins, 823 in D2), but its
global route overflows on 429 edges against 261, and it has not been
through sign-off. The route repair now splits a clock leaf by clusters
and the rounding ECO retries a DRT-1231 stop; neither has yet run.

Commit e0350df put the floorplan of run X11 into the flow: the IFFT's
three delay-line macros in one row along the south edge, and the
bit-loading macro turned with its data edge east, midway between the
coefficient macros. Its global route overflows on 262 edges (261 in run
V5), against 8,015 on the floorplan of run V3, and in sign-off's LVS no wire touches
a macro's inner met1 (9,954 places in V3). Commits fe38aa3 and e974849
closed setup after routing: the pre-equalizer's product registers clock
0.4 ns late, the route repair judges its own work on the extracted wires,
and the last short registers get a later clock in the route repair.

## Targets

The table gives each target of the specification against run V7. Run V5
was `make all ROUTE_WITH_VIOLATIONS=1 THREADS=8` of commit fe38aa3 in a
build folder whose synthesis, floorplan and placement (run V4, seven
threads) matched that commit's content stamps, so the clock trees,
global route and detailed route ran at eight threads. Run V7 took V5's
detailed route and ran the route repair, finish, views and GDS of commit
e974849 at six threads, then `make eco eco_views eco_gds` at three
threads, `signoff run --record` on each revision and the project's checks
on each final database. The rounding revision is the layout ECO of that
base. Runs are listed in runs/runs.rst.

| Target | Limit | Base | Rounding revision | Status |
|---|---|---|---|---|
| Throughput, symbol_cycles | at most 1,024 | 1,024 | 1,024 | met |
| Latency, latency_cycles | at most 2,150 | 2,085 | 2,085 | met |
| Bench runs | all pass | 15 of 15 on RTL, 22 of 22 gate-level | 15 of 15 on RTL, 22 of 22 gate-level, revision tests pass | met |
| Coverage | 90% lines and branches | 97.2% lines, 94.5% branches | passed | met |
| Mutants | 26 of 30 ('all'), 14 of 20 (control) | 25 of 30, 17 of 20 | same bench | open (tool row) |
| Cells | about 40,000, planned 80,000 in the limits | 54,788 synthesized, 51,395 logic cells, 65,646 placed | 54,967 synthesized, 65,845 placed | met (size check) |
| Outline | 2,514.36 x 1,797.92 um frozen | 4,520,618 um2 | frozen equal to the base | met |
| Utilization | 46% at RTL freeze | 40.6% at start, 50.1% routed | 50.2% routed | met (floorplan check) |
| Global-route overflow | zero | 261 edges with the clock trees (262 in run V4, 8,015 in V3) | the base's route | open, three attempts missed |
| Routing, DRC, LVS, antennas | clean | 14,898 router markers, 6,303 DRC markers, 1,385 shorts, 697 antenna nets | 15,114, 6,342, 1,416 and 700 | open |
| Setup at ss 1.60 V 100 C | met | +0.096 ns (func), +0.485 ns (shift) | +0.096 ns, +0.485 ns | met |
| Hold at ss, tt and ff | met | +0.150, +0.055, +0.045 ns | +0.150, +0.055, +0.045 ns | met |
| Slew and capacitance | Liberty and SDC limits | 374 pins over slew at ss, 99 at tt, 27 at ff, 6 over capacitance at ss; every port buffered | 381 at ss, 99 at tt, 27 at ff, 6 over capacitance; every port buffered | open |
| Clock pin slew | 150 ps at tt | 160.6 ps, 15 pins over | 160.6 ps, 15 pins over | missed |
| SRAM capture lateness | at most 0.10 ns | 0.057 ns at the worst corner, extracted | clock tree frozen equal to the base | met |
| Static IR drop | 3% per rail | 0.96% (VSS, 17.3 mV) at 148.1 mW | 0.96% at 148.3 mW | met |
| Rounding-change room | 3 ns slack, 60% density, 4 sinks a leaf | +8.50 ns, 60.0%, every leaf | +2.21 ns, 61.3%, every leaf, after the change has used it | met on the base |
| Rounding revision | 200 cells added, 300 moved | | 199 added, 0 moved, two sizing steps | met |

## Status

The RTL is frozen with the content of commit dd76ba7 (specification 9.1)
on an outline of 2,514.36 x 1,797.92 um. No RTL change was made after the
freeze. The synthesis uses the project's own script, which maps for area
within a delay target: the frozen RTL gives 54,788 cells of 541,382 um2
where ORFS's scripts gave 87,781 of 615,922, and starts at 40.6% of the
frozen outline.

Closed in run V7: the specification, the reference model and its cases,
the RTL, the self-checking testbench, coverage, the gating-rule check,
equivalence of the final netlist to the synthesized one and to the RTL,
gate-level simulation, crossings, setup and hold in both modes at every
corner, every port with its own buffer, the power grid with all seven
turned macros on their own grids and its static IR drop, the four-state
reset check, the scan shift through all nine chains, the floorplan check,
the clock report at three corners on extracted parasitics (every SRAM
capture register at most 0.057 ns after its macro pin) and the room for
the rounding change (60.0% density against 60% at most).
The equivalence of the netlist to the RTL rests on 20,000 random cycles
for the twiddle products, which its prover did not settle.

Failed in run V7, on no pending row, so that both `--record` runs ended
SIGNOFF FAIL (base 21 checks passed, revision 22): the clock pin
slew at tt, 160.6 ps against 150 ps on 15 clock pins of the IFFT's
64-word register line, in mode func and shift. The leaves beside the
keep-out that the route repair split (runs/v5_full_run.rst, section 2.5)
came out under the limit. The 15 pins over are the 15 flops of leaf
clknet_leaf_309_u_ifft, 110 um across, which was under 0.15 ns at ss
before the repair and whose wire the repair's reroute took to 127 fF.
The route keeps violations, so every reroute reworks markers across the
die and lengthens nets that the repair never touched.

Open, each on a row of signoff/pending with its figure, for both
revisions:

| Row | Figure | Cause |
|---|---|---|
| global_route_overflow | 261 edges (run V5; 262 in V4, 8,015 in V3) | pins of turned macros whose met4 track falls in a gcell over the macro (53 gcells on u_obuf_ram3's west edge); the channel under the control pins |
| routing | 15,914 router violations, 14,898 markers, 3,867 shorts | first-pass detailed route (two passes) on the overflowing global route; ten passes leave 1,087 on the same global route (run D2), not yet through sign-off |
| drc | 6,303 markers (revision 6,342) | the same |
| lvs | 1,385 shorts (revision 1,416); no wire touches a macro's inner met1 | the same |
| antenna | 697 nets (revision 700) | no diode repair on a first-pass route |
| electrical | 374 pins over slew at ss, 99 at tt, 27 at ff, 6 over capacitance (revision 381, 99, 27 and 6) | nets that the route repair's reroute took on detours (u_ifft/u_d64_line/words[641] drives 514.6 fF against 194.1 fF); the sample clock's root 940 um from its pin; drivers with no larger size |
| mutants:all | 25 of 30 against 26 | 'tool:' four survivors change no port, which the tool cannot prove (tried again with signoff 1.6d, last in run M1 on commit afed89a: unchanged); one holds a clock gate open, which `make gate_rules` catches |

The rounding revision (eco/) ran on the base of run V7: 199 cells added,
2 sized, none moved, 328 nets routed again. Its tests pass (`make
eco_test`: mean output error -0.0012 LSB against -0.4931 LSB truncated),
its netlist is proved equal to the patched RTL's, and its sign-off run
checks its ports, pins, pin order, outline and clock tree against the
base ([frozen], 6 of 6). Its `--record` run ended SIGNOFF FAIL with 22
checks passed, on the same clock pin slew as the base, and open on the
rows above. Its changed registers meet setup by 1.41 ns and hold by
0.29 ns (`make eco_checks`). Seven of its pins over slew at ss are on
new rounding cells (up to 1.49 ns), which the change sizes on placement
parasitics.

Setup after routing (runs V5 to V8, runs/v5_full_run.rst). Run X19
showed that the route repair's own figure was off only because of pin
swaps, which leave a swapped pin without its extracted wire; the repair
now resizes only, and its figure agrees with the next extraction to
0.01 ns. In V5 the product registers' late clock took the pre-equalizer
off the list of misses, and the ripple carry of the IFFT's twiddle sums
missed by 0.239 ns. V6 and V7 give the registers still short after sizing
a later clock, and V7 met setup in sign-off. V8 asked the repair for
0.15 ns of margin and gained nothing (the parser's clock-gate enable read
-0.009 ns in the flow's extraction against -0.004 ns), so it was not kept.
A trial synthesis at tighter ABC delay targets (4.0 to 5.0 ns against
5.5 ns) mapped the same 54,788 cells and is not a lever for those sums.

The overflow was attacked from the west column in runs X10 to X18
(runs/x10_bitload_east.rst): turning the bit-loading macro to face east
(X11) cut the overflow to 262 edges, and neither more congestion
iterations (X12), a wider output-buffer channel (X13) nor macro moves of
less than a gcell (X14) went further.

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
| `make detail_route` | detailed routing, ten router passes |
| `make route_repair` | slew, capacitance, setup and hold repair on the routed design's extracted parasitics, with the changed nets routed again |
| `make finish`, `make gds`, `make views` | the final database with parasitics, the GDS and the hand-off views |
| `make all ROUTE_WITH_VIOLATIONS=1` | the same through a global route that overflows, as in runs R1 to V9: the route keeps its overflow and the router's violations |
| `scripts/pin_exit.sh MASTER ORIENT YMOD JOBS` | route test of one turned SRAM's pin edges at 46 x positions (runs A1, A2); needs build/flow/sram |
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
