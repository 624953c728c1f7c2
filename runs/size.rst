.. ============================================================================
.. size.rst    Cell counts by unit and the IFFT word width
.. ============================================================================

===========================
Urchin-OTX size by unit
===========================

1 IFFT word width
=================

The IFFT's internal word width is the block's sizing parameter, and 13 to
15 bits are accepted. The trial synthesis of the IFFT alone (Yosys with
Booth multipliers, sky130hd typical mapping) gave the counts below.

=====  ======  ==========
Width  Cells   Flip-flops
=====  ======  ==========
13     23,274  4,855
14     24,552  5,167
15     25,646  5,479
=====  ======  ==========

The first synthesis of the whole block at 14 bits came to about 55,000
cells with that mapping, above the planned 40,000 at every width, so the
width is set to 13 bits, the one nearest the plan.

2 Counts in the flow
====================

The flow's synthesis (ORFS, ABC_AREA = 1, no adder map, hierarchical)
maps adders and multipliers from plain gates for speed, which raises the
count. The counts of run P2 at 13 bits are listed below.

====================  ======  ==========  ==========
Unit                  Cells   Area (um2)  Estimate
====================  ======  ==========  ==========
u_ifft                48,057  314,583     19,000
u_pre_eq              11,285  59,719      5,500
u_tx_window           9,431   65,130      4,000
u_ctl_parser          6,098   57,067      3,000
u_minislot_walker     4,173   31,032      2,500
u_scatter             4,080   29,969      4,500
u_out_fifo            3,142   43,302      1,500 (with tx_sample)
u_tx_sample           986     8,346
Wrappers and resets   529     7,074
Total                 87,781  615,922     40,000
====================  ======  ==========  ==========

The IFFT holds more than half of the block. Its sixteen 13 x 16 twiddle
products are built as two byte products each, and its register delay lines
of 64 words and less hold 3,302 flip-flops at 13 bits. The count is an
estimate in the specification and no function is cut or added to move it.

3 Counts with the project's mapping
===================================

ORFS's ABC scripts mapped every cone for the least delay, which the record
of runs S2a to S2e traces. The project's own synthesis script (Booth
multipliers, ABC for area within a 5.5 ns target at the typical corner)
gave the counts below in run S2c, from the same RTL.

====================  ======  ==========
Unit                  Cells   Area (um2)
====================  ======  ==========
u_ifft                30,136  274,434
u_pre_eq              4,655   39,455
u_tx_window           6,133   60,382
u_ctl_parser          4,411   54,291
u_minislot_walker     3,073   29,078
u_scatter             2,815   27,043
u_out_fifo            2,369   42,210
u_tx_sample           684     7,734
Wrappers and resets   512     6,755
Total                 54,788  541,382
====================  ======  ==========

The word width stays at 13 bits, the accepted width nearest the plan. The
limits plan 80,000 cells and the sign-off size check allows 1.5 times
that.
