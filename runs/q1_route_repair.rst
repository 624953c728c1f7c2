.. ============================================================================
.. q1_route_repair.rst    Repair on the routed database
.. ============================================================================

==========================================
Run Q1: repair on the routed database
==========================================

1 Result
========

Run G1 left 1,128 pins over the 1.0 ns slew limit at ss, 5 over
capacitance and setup at -0.466 ns on its extracted route. The repair at
the global route had met the slew limit on the route's estimates, so the
misses come from wires that the detailed router lengthened round full
channels. flow/route_repair.tcl is a stage between detailed routing and
the final database. It extracts the routed design for ss and ff
(flow/route_extract.tcl), repairs on those parasitics, legalizes only the
new and changed cells, and routes their nets again.

Run Q1 ran the first version of the stage (commit bbaf453) on G1's
routed database, at four threads in a second build folder, and sign-off's
slack, electrical and clocks checks then ran on its final database. That
version called repair_design first. The table gives OpenROAD's own
figures in the stage (both modes together, scan controls free) and
sign-off's afterwards.

===============================================  ===========  ===========
Figure                                           G1           Q1
===============================================  ===========  ===========
Setup in the stage, extracted (ns)               -0.685       -0.116
Hold in the stage, extracted (ns)                -0.004       +0.052
Pins over slew at ss in the stage                1,127        47
Pins over capacitance at ss in the stage         5            1
Cells changed, nets routed again                              277, 609
Router violations after the reroute              27,056       26,728
Setup at ss, sign-off (ns)                       -0.466       -4.273
Setup endpoints missed at ss, sign-off           21           14
Hold at ss, tt and ff, sign-off                  -0.022 (ff)  met
Pins over slew at ss, sign-off                   1,128        515
Pins over capacitance at ss, sign-off            5            14
Clock pins over slew at tt, sign-off             0            0
===============================================  ===========  ===========

Hold was met at every corner and the clock check passed, but the slew and
setup figures got worse in sign-off than the stage had predicted.

2 Diagnosis
===========

repair_design had inserted 11 buffers for 1,127 pins over slew. With
extracted parasitics it has no estimate for a changed net (EST-0027), and
the router then took two of the buffers' new nets round full channels.
The worst, u_tx_window/wire15371 (a clkbuf_1), lies 290 um from its one
load and drove 370 fF at 6.8 ns of slew, which made the new worst setup
path:

::

    fail setup/func/ss_100C_1v60: -4.2725 ns (at least 0),
      u_tx_window/stage4_weight[2][7]$_SDFF_PN0_/Q to
      u_tx_window/stage5_high[2][12]$_DFF_P_/D

Another, u_ifft/u_d64_line/wire15381, was placed at y = 1,547 um in the
channel between u_obuf_ram2 and u_obuf_ram3 for a load at y = 65 um,
along the detour that the global route had given the net before repair.

The drivers of the pins over their limits were mostly weak cells on the
twiddle tables of stage pairs 2 and 3 (worst 3.27 ns at ss behind a
clkbuf_1). Taking each such driver one size up, in up to four rounds on the
extracted parasitics, left 47 pins in the stage's own count. The rest are
driven by cells that have no larger size (five buf_16, two sdfxtp_4).

3 Change
========

The stage no longer calls repair_design. It sizes drivers up as above,
and its setup repair only resizes and swaps pins. A second trial without
repair_design stopped in repair_timing's buffer removal (signal 11 in
UnbufferMove, in rsz::Resizer::stitchTrees), so buffer removal, buffering
and gate cloning are left out of the setup repair too. Hold repair still
inserts its delay buffers. The stage's figures are in the record of the
full run that followed.

A variant of the stage that also called repair_antennas on the extracted
route found 817 antenna nets on the global route's guides and stopped
when one of its diodes could not be legalized:

::

    [INFO DPL-0035]  ANTENNA_568
    [ERROR DPL-0036] Detailed placement failed.

Diode repair was not pursued on the overflowing route.

4 Slew margin (run Q3)
======================

In run V2 the stage left 54 pins over slew by OpenROAD's own extraction
(drivers that have no larger size), but sign-off read 118, the added
ones between 1.00 and 1.37 ns. The sizing now aims at 0.9 ns, 0.1 ns
under the SDC's limit, and the limit is restored for the setup and hold
repair. Run Q3 ran that version on the same routed database as V2 (G1's,
equal byte for byte) in the second build folder at five threads, and
sign-off's slack, electrical and clocks checks ran on its final database.

===============================================  ================  ================
Figure                                           V2                Q3
===============================================  ================  ================
Drivers sized up, rounds 1 to 4                  159, 39, 12, 0    243, 55, 13, 1
Cells changed, nets routed again                 229, 467          321, 664
Router violations after the reroute              27,468            27,551
Setup at ss, sign-off (ns)                       +0.047            +0.048
Hold, sign-off (ns)                              +0.034 (ff)       +0.033 (ff)
Pins over slew at ss, sign-off                   118               58
Pins over capacitance at ss, sign-off            1                 1
Clock pins over slew at tt, sign-off             0                 0
===============================================  ================  ================

Of the 58 pins left, 19 are the inputs of leaf buffers on one branch of
the IFFT's clock tree, whose driver the stage does not resize, and two
are the sample clock's port net (section 3 of the V2 record). The change
is kept. Its figures are Q3's, not those of a full run.
