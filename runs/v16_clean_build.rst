.. ============================================================================
.. v16_clean_build.rst    Runs V16 and V17: full builds from empty folders
.. ============================================================================

======================================================
Runs V16 and V17: full builds from empty build folders
======================================================

1 Run V16 (commit b4643cc)
==========================

Run V15 reused the detailed route of run V12, whose stages up to the
detailed route matched the content stamps of its commit. Run V16 is
``make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8`` of commit b4643cc in
a fresh checkout with an empty build folder. It ran from 03:45 to 07:14
(3 hours 29 minutes) and exited with 0, so both sign-off runs ended with
no check outside signoff/pending and ``make final_checks``,
``make clock_report_routed`` and ``make eco_checks`` passed.

Every figure repeats run V15 exactly. The table gives the stages' wall
times in seconds from build/flow/logs.

========================================  ==========
Stage                                     Seconds
========================================  ==========
Synthesis                                 88
Floorplan, scan, power grid               8
Global placement                          584
Detailed placement                        46
Clock trees                               350
Global route with repair                  670
Detailed route, ten passes                3,061
Route repair, first pass                  216
Its route, attempt 1 (DRT-1231)           528
Its route, attempt 2                      890
Route repair, final pass                  145
Its route                                 946
Finish                                    156
========================================  ==========

The global route overflows on 429 edges (met1 38, met2 220, met3 43,
met4 128) and ten router passes leave 518 violations, as in run V12. The
first repair pass stopped once on the two delay-line pins that stopped
run V14::

    [ERROR DRT-1231] Pin u_ifft/u_fft_d256_ram/u_sram/addr1[4] does not have access point
    [ERROR DRT-1231] Pin u_ifft/u_fft_d128_ram/u_sram/addr1[4] does not have access point

The repair reports read as in run V15::

    Routed         setup   -0.328 ns  hold    0.030 ns  slew  1101  capacitance    2
    Repaired       setup    0.208 ns  hold    0.050 ns  slew    42  capacitance    0
    Changed cells  331
    Routed again   732
    Routed         setup   -0.040 ns  hold    0.041 ns  slew   375  capacitance    3
    Repaired       setup    0.121 ns  hold    0.050 ns  slew   131  capacitance    1
    Changed cells  64
    Routed again   143

The sign-off runs (without ``--record``) read::

    SIGNOFF OPEN urchin_otx (not signed off): 23 passed; open: mutants, routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN urchin_otx_eco (not signed off): 24 passed; open: mutants, routing, antenna, drc, lvs, electrical; not applicable: lock, rebuilt, levels, faults

The table compares the sign-off figures of both revisions with run V15.

==============================  ==============  ==============  ==============  ==============
Figure                          V15 base        V16 base        V15 revision    V16 revision
==============================  ==============  ==============  ==============  ==============
Setup at ss, func (ns)          +0.118          +0.118          +0.090          +0.090
Setup at ss, shift (ns)         +1.263          +1.263          +1.060          +1.060
Hold at ss (ns)                 +0.238          +0.238          +0.236          +0.236
Hold at tt (ns)                 +0.084          +0.084          +0.083          +0.083
Hold at ff (ns)                 +0.049          +0.049          +0.049          +0.049
Router markers                  570             570             546             546
DRC markers                     124             124             121             121
LVS shorts                      13              13              13              13
Antenna nets                    694             694             697             697
Slew pins at ss                 99              99              132             132
Placed cells                    65,531          65,531          65,730          65,730
Power (mW)                      148.0           148.0           148.1           148.1
==============================  ==============  ==============  ==============  ==============

The rounding ECO added 199 cells and 4 registers, resized 5 cells, moved
none and routed 327 nets again in one router session, as in run V15.

The build is therefore repeatable at a fixed thread count, and run V15's
records stand for commit b4643cc. The runs of section 2 also show that
the stages up to the global route give the same result at four and at
seven threads.

2 Run V17 (commit 274af0b)
==========================

Run V17 is ``make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=7`` of commit
274af0b, which stands u_obuf_ram1 in the kit's orientation (run X20,
runs/x20_obuf_orientation.rst), in a fresh checkout with an empty build
folder, beside run V16. Once the final database and GDS were written,
the base sign-off run (``--record``, six jobs) and ``make final_checks
clock_report_routed`` were started beside the make, which went on to the
rounding ECO. The make was stopped in the revision's sign-off run once
the base had failed, so the revision was not signed off.

The global route gives exactly run X20's figures at seven threads: 256
overflowed edges (met1 19, met2 79, met3 83, met4 75). The ten router
passes end at 599 violations (V16: 518). The first repair pass stopped
twice on pins without access points, the delay lines' addr1[4] and a new
one on the turned bit-loading macro::

    [ERROR DRT-1231] Pin u_bitload_ram/u_sram/din0[31] does not have access point

The repair reports::

    Routed         setup   -0.035 ns  hold   -0.392 ns  slew  1122  capacitance    5
    Repaired       setup    0.212 ns  hold    0.050 ns  slew    30  capacitance    1
    Changed cells  368
    Routed again   815
    Routed         setup    0.216 ns  hold    0.037 ns  slew   488  capacitance    7
    Repaired       setup    0.216 ns  hold    0.051 ns  slew   199  capacitance    4
    Changed cells  87
    Routed again   210

The base sign-off run ended::

    SIGNOFF FAIL urchin_otx (not signed off): 20 passed; failed: crossings, clocks; open: mutants, routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Two checks failed outside signoff/pending:

- clocks: ``slew/func/tt_025C_1v80: 191.37 ps (at most 150),
  u_ifft/u_d64_line/words[776]$_DFF_P_/CLK; 15 of 10693 pins over``. As
  in run X20, the IFFT's 64-word delay line lies at the east edge between
  the keep-out and u_obuf_ram1, far from the rest of the IFFT. Its leaves
  are long: the route repair split clknet_leaf_334 (0.248 ns of slew at
  ss, flops spanning 255.8 um) and clknet_leaf_335 (149.0 um), and the
  routed hold miss of -0.392 ns before the repair lies on the same line.
- crossings: ``u_out_fifo.header_read_pointer[2] (sample_clk) to
  u_out_fifo.u_header_read_pointer_sync.stage1[2] (core_clk)`` was not
  listed. Synthesis keeps one register for the header read pointer's top
  binary and Gray bit. Up to run V16 the net that it drives kept the Gray
  name, which the crossing list names, and in V17 the repair gave it
  another. The register is now named in the list, and the crossings check
  passes on the base databases of V16 and V17 and on V16's revision.

The table compares the base sign-off figures.

==============================  ==============  ==============
Figure                          V16             V17
==============================  ==============  ==============
Global-route overflow (edges)   429             256
Router violations after DR      518             599
Router markers in sign-off      570             540
DRC markers                     124             141
LVS shorts                      13              16
Wires on macro inner metal      5               0
Antenna nets                    694             737
Slew pins at ss, tt             99, 30          152, 79
Capacitance pins at ss          1               3
Clock pin slew at tt (ps)       119.0           191.4
Setup at ss, func (ns)          +0.118          +0.169
Setup at ss, shift (ns)         +1.263          +1.017
Hold at ss, tt, ff (ns)         +0.238          +0.123
                                +0.084          +0.074
                                +0.049          +0.046
Placed cells                    65,531          65,748
Power (mW)                      148.0           148.1
==============================  ==============  ==============

``make final_checks`` and ``make clock_report_routed`` passed on V17's
final database (SRAM capture lateness within 0.10 ns at every corner).
The rounding ECO on it added 199 cells and 4 registers, resized 1 and
moved none, and routed 329 nets again (453 router violations); it was
not signed off.

V17 halves the overflow and takes every wire off the macros' inner
metal, but fails the clock pin slew, and its slew, antenna and DRC
counts are higher. Commit 6a95ec3 therefore returns the flow to the
floorplan of run V16, and the figures of record stay those of runs V15
and V16. Orientation and a placement of the 64-word delay line beside
the IFFT are to be combined in a later run.
