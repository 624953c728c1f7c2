.. ============================================================================
.. a2_pin_exit.rst    Route test of the turned macros' pin edges
.. ============================================================================

=====================================================================
Runs A1 to A3: where a turned SRAM's pins can be reached
=====================================================================

1 Result
========

After ten router passes on run V5's global route, 823 of the 1,087
markers lay at the pin edges of the seven turned macros (run D2,
runs/v9_full_route.rst). Their cause is the macro's x position against
the met4 track grid. Commit c19eb42 stands each turned macro at the
position, within one met4 pitch, where a small route test of its pin
edges leaves the fewest markers. That floorplan has not yet been routed
in full: the run started on it (X20) was lost when the machine was
replaced, and its repeat (V11) had reached placement when this record
was written.

2 Diagnosis (A1)
================

A1 took D2's route of u_fft_d128_ram and u_fft_d256_ram apart in its DEF.
A turned SRAM's data pins are horizontal met4 stubs of 1.06 x 0.38 um,
which end 0.62 um outside the macro's met4 obstruction fingers; the
fingers stand 0.6 um above and below each pin, and a met3 obstruction
strip 0.14 um wide runs 0.62 to 0.76 um inside the edge. The router found
no via access (no via up to met5, which carries the grid), so it reached
each pin with a vertical met4 wire on a track or half-track of the 0.92 um
met4 pitch. Where that wire fell within about 0.17 um of the edge it
overlapped the stub too little (a non-sufficient-metal marker: d256's
wire at x = 1360.68 against its edge at 1360.70); where it fell 0.2 um or
more inside it came too near the obstruction (spacing and short markers:
d128's half-track 0.28 um inside). The track offset of the stubs in y,
which run D1's record looked at, is not the cause.

A1 then ran scripts/pin_exit.tcl, one macro alone on a die with the
flow's tracks and its edge pins tied to ports beyond the edge, at 46 x
positions, and weighted each edge's count by the pins that the design
connects on it. At the positions of run V5 the test predicted 790
markers against the 823 that D2 had (per macro 162, 105, 64, 131, 112,
97 and 119 against 173, 111, 68, 129, 113, 105 and 124 for d128, d256,
bitload, obuf3, coef_even, d512 and obuf2), so the test stands for the
full route. At the chosen positions it predicted about 180. The sweep
files of A1 did not survive the machine's replacement.

3 The sweep (A2)
================

A2 is ``scripts/pin_exit.sh MASTER ORIENT YMOD 6`` for each master and
orientation of the floorplan, at the y offset that the floorplan gives it,
on this machine. Each took 1 to 5 minutes at six jobs. The counts are
markers after six passes with every signal pin of both long edges
connected; the choice of commit c19eb42 weighted the edges by the pins
that the design connects (the data edge carries 72 to 74, the other 2 to
35), which is why coef_even stands at 0.76 and not at the test's minimum.

=====================================  ======  ========  ========  =============  =========
Master, orientation (instances)        y mod   x chosen  Markers   East / west    Range
=====================================  ======  ========  ========  =============  =========
1kbyte R270 (d128, d256)               0.03    0.82      50        48 / 2         50 to 175
2kbyte R270 (d512)                     0.115   0.34      0         0 / 0          0 to 175
2kbyte R90 (obuf2)                     0.29    0.34      50        19 / 31        50 to 191
2kbyte MXR90 (obuf3)                   0.29    0.80      49        33 / 16        49 to 188
1kbyte R90 (bitload)                   0.30    0.04      54        1 / 53         54 to 197
2kbyte MYR90 (coef_even)               0.00    0.76      86        33 / 53        69 to 197
=====================================  ======  ========  ========  =============  =========

The windows are narrow: the 2kbyte R270 macro gives 79 markers at 0.32,
0 at 0.34 and 42 at 0.36. The 1kbyte R270 macro has no position where
both edges are clean (its best leaves 48 at the east edge); a move in y
by the strap pitch (27.995 um) would change its y offset by 0.115 um and
has not been tried.

4 Floorplan
===========

flow/macros.tcl keeps a table of these offsets per master and orientation
and snaps each turned macro onto them, up or down from the position that
the channels give, and the floorplan's channel checks passed with them.
The x positions in the floorplan log of commit c19eb42: bitload 10.16,
coef_even 10.88, d512 487.94, obuf2 866.98, d256 964.98, obuf3 1344.00,
d128 1423.14 um.

5 Run A3: the 1kbyte R270 delay lines moved in y
=================================================

A3 ran ``scripts/pin_exit.sh sky130_sram_1kbyte_1rw1r_32x256_8 R270 YMOD 6``
at y offsets of 0.145 and 0.26 um, the offsets that a move by one and by two
strap pitches gives from the floorplan's 0.03 um. The best positions of the
three offsets are given in the table below (markers after six passes, all
edge pins connected).

=======  ========  ========  =============  ===================================
y mod    x best    Markers   East / west    Fewest at the east edge (x, total)
=======  ========  ========  =============  ===================================
0.03     0.82      50        48 / 2         not read (A2)
0.145    0.80      40        40 / 0         13 at 0.46 (66 in all)
0.26     0.80      51        50 / 1         6 at 0.46 (77 in all)
=======  ========  ========  =============  ===================================

No offset makes both edges clean. The west edge, which carries the data pins
and 74 of the 108 edge pins, is clean at x = 0.80 to 0.82 at every offset,
and the east edge then keeps 40 to 50 markers. A move by one strap pitch
would save about ten markers per macro in this test, which does not justify
a new floorplan on its own, so the floorplan keeps its y positions. The
cause of the east edge's markers at x = 0.80 was not traced.

The first attempt of A3 ran both offsets at once and was stopped, because
the script's log and report names did not hold the y offset and the two
sweeps wrote the same files. The script now names them by offset as well.
