.. ============================================================================
.. v1_release.rst    Release 1.0 build from a clean checkout
.. ============================================================================

=================================================
Run V1: release 1.0 built from a clean checkout
=================================================

1 Result
========

Run V1 is one ``make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=8`` of commit
93258f4 in a fresh clone, with an empty build folder. It synthesized and
laid out the base, made its views and GDS, applied the rounding ECO and
made the revision's views and GDS, then ran both sign-off runs and the
project's own checks on both final databases. It reproduced runs R3 and
E3 exactly, and both revisions end open on the rows of signoff/pending.

The files compared are listed below. Each was equal to R3's or E3's byte
for byte.

=================================  ==========================================
Revision                           Files equal to the earlier run's
=================================  ==========================================
Base (R3)                          1_synth.v, 5_global_place.odb, 7_cts.odb,
                                   final.def, final.v, urchin_otx.lef,
                                   urchin_otx.pins
Rounding revision (E3)             final.def, urchin_otx.lef
=================================  ==========================================

R3's placement and global route had been made at four threads in a second
build folder and its detailed route at eight, and V1 made every stage at
eight. The detailed route found the same 27,568 violations and 794
antenna nets, and the ECO the same 199 added cells, none moved, 329 nets
rerouted and 27,713 route violations.

2 Stage times
=============

The stage times of the base at eight threads are listed below.

==============================  ===========
Stage                           Time (s)
==============================  ===========
Synthesis                       74
Floorplan, scan, power grid     6
Global placement                552
Detailed placement              52
Clock trees                     393
Global route and repair         878
Detailed route                  1,242
Final database and parasitics   152
GDS                             12
Timing models, three corners    98
Rounding ECO (four threads)     650
==============================  ===========

3 Sign-off
==========

Both sign-off runs ended open on the rows of signoff/pending, with the
figures of R3 and E3 (record 17 of 17 within 2% of runs/signoff.csv in
each). The lock check had no locked files to compare in the fresh clone,
so it did not apply there. The verdicts are listed below.

::

    SIGNOFF OPEN urchin_otx (not signed off): 21 passed; open: mutants,
      routing, antenna, drc, lvs, slack, clocks, electrical; not
      applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN urchin_otx_eco (not signed off): 22 passed; open: mutants,
      routing, antenna, drc, lvs, slack, clocks, electrical; not
      applicable: lock, rebuilt, levels, faults

The project's own checks in the same run all passed on the base: the
four-state reset check (three cases), the scan shift through all nine
chains (10,693 flops), the floorplan check (50.5%, capture registers at
most 29.7 um from their pins), the room for the rounding change (8.754 ns,
43.7%, every leaf with room for four) and the clock report on extracted
parasitics at ss, tt and ff (core clock spread 1.253, 0.583 and 0.392 ns,
every capture register within 0.10 ns of its macro pin). On the revision
the scan shift (chain 2 of 1,307 flops), the reset check and the
floorplan check passed, the changed registers had 0.469 ns of setup and
0.059 ns of hold slack, and the output stage kept 2.958 ns of setup
slack, which is recorded and not judged on the revision. The whole run
took 2 hours 8 minutes and ended with exit status 0.

4 Not checked
=============

V1 rebuilt both revisions from committed files, so it shows that make
rebuilds them, but it adds no new evidence on the open items. The
views of both revisions are in its build folder and were not compared
with R3's apart from the files listed above.
