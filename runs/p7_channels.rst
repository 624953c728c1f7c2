.. ============================================================================
.. p7_channels.rst    Floorplan changes at the crossed macros
.. ============================================================================

===================================================
Runs P7a to P7e: crossed macros and full channels
===================================================

1 Result
========

Runs P7a to P7e changed the floorplan of P6 at the causes of its
global-route overflow, each judged by the same estimate on the detailed
placement: signals on met1 to met4, adjustments 0.45, 0.35, 0.10 and 0.10,
ten congestion iterations, all nets routed. On that estimate P6 reads
19,837 edges, against 19,250 with nets over 1,000 pins left out (run P6's
own figure). Each run includes the changes of the one before it, and each
was placed from the stage whose inputs changed, at four threads, from the
files of commit f98d376 plus the change. The changes of P7b are kept in
commit b2c4f50.

=====  ==========================================  =====  ======  =====  =====  ======  =========  ==========
Run    Change                                      met1   met2    met3   met4   Total   In macros  Setup (ns)
=====  ==========================================  =====  ======  =====  =====  ======  =========  ==========
P6     as built                                    7,352  9,497   1,624  1,364  19,837  15,406     -0.34
P7a    turned buffer pair one strap pitch lower,   5,060  10,416  1,132  1,543  18,151  13,564     +0.18
       29.25 um band above it
P7b    P7a, gaps up to 90 um held at 30% density   5,431  8,007   1,201  1,700  16,339  12,123     +0.02
P7c    P7b, buffer macros 0 and 1 mirrored;        n/a    n/a     n/a    n/a    n/a     n/a        -0.20
       router stopped (GRT-0228)
P7d    P7c, 20.7 um margin at the east edge        5,448  9,053   1,155  1,925  17,581  13,444     +0.38
P7e    P7b, parser column held at 50%              4,849  8,061   1,089  1,497  15,496  11,923     -1.34
=====  ==========================================  =====  ======  =====  =====  ======  =========  ==========

Utilization stayed between 48.3% and 48.8% in every run.

2 Diagnosis
===========

Of P6's overflow, 78% lay inside macros, and only about 2,400 edges of that
in the first two gcells at a macro's edge, where pins are reached. The rest
belongs to nets that run through a macro. Almost every such net connects a
unit to itself.

===============  ============  =====================================================
Macro            Through nets  Units at both ends
===============  ============  =====================================================
u_obuf_ram3      81            u_tx_window 51, u_tx_window to the write pins 15
u_obuf_ram1      73            u_tx_window 36, u_ifft 18, u_tx_sample 7
u_fft_d512_ram   54            u_ifft 51
u_fft_d128_ram   52            u_ifft 49
u_obuf_ram2      43            u_tx_window 10, u_ctl_parser 9, u_ifft 6
===============  ============  =====================================================

Four causes were found. When the outline grew in run P4, the strap pitch
put the turned output-buffer pair 1.26 um under the north edge, so the
band above it that P3c had opened was gone, and the window unit, placed in
the channels on both sides of u_obuf_ram3, crossed it at full width. The
channel between u_obuf_ram0 and u_obuf_ram1 opens only to the west, and
the window unit's last stages and the output FIFO lie south of u_obuf_ram1
by the transmit pins. Each delay-line macro is written on one edge and read
on the opposite one, so the IFFT's stage pairs straddle it. And every
channel of up to 90 um held logic on 28% to 44% of its area. The largest
overflow outside the macros lies in the parser's status queue under the
control pins.

3 Changes
=========

P7a places the turned pair on the strap pitch at least 20 um below the
north edge, which leaves a 29.25 um band without rows. The window unit's
nets with pins on both sides of u_obuf_ram3 fell from 53 to 17. P7b holds
every gap of up to 90 um between facing macros at 30% density from the
timing-driven placement on. The channels then held cells on 2% to 19% of
their area, and the total fell by a further 1,812 edges, although
u_fft_d128_ram, around which the IFFT logic then settled, rose by 870.

P7c mirrored output-buffer macros 0 and 1 so that their channel opens at
both ends. The router stopped on a usage overflow in the channel between
the delay lines, and P7d, with the stack on its former gcell offsets,
routed but overflowed more than P7b, because the address pins then lay on
the far side of the two macros. P7e also held the parser column at 50%.
It gave the lowest overflow, but setup fell to -1.34 ns on an IFFT path
that the change does not touch, and one run cannot tell the change from the
new placement's scatter, so it was not kept.

4 Clock trees and global route on P7b
=====================================

Run P8-GR took the files of commit 7b6f204 (the P7b floorplan and the
scan_out port buffers) through the clock trees and the global route stage
with ROUTE_WITH_VIOLATIONS=1, in a separate build at eight threads. After
the tree, setup was +0.02 ns and hold +0.05 ns on placement parasitics.
The stage (1,056 s) ended as below, against R1's 25,405 edges.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            224890        156718           69.69%             6 /  1 / 7377
   met2            267914        190384           71.06%             1 / 10 / 8991
   met3            280456        138780           49.48%             5 /  1 / 2995
   met4            188057         73264           38.96%             1 /  5 / 2569
   Total           961317        559146           58.16%            13 / 17 / 21932

Setup after repair on global-route parasitics was -0.49 ns (TNS -1.10),
against -0.61 ns in R1. Hold was -0.59 ns, against -0.05 ns in R1: repair
found 543 endpoints and could not mend them all (RSZ-0064), and the worst
are scan inputs of u_obuf_ram3's capture registers, which are fixed beside
the macro on its own clock leaf. That cause was not traced further. No
detailed route was run on P8.

5 Not checked
=============

No clock trees, global-route stage or detailed route were run on any P7
placement. The cause of GRT-0228 in P7c was not found beyond the gcell
offset. Overflow moves of up to 750 edges at macros that a change did not
touch were seen between runs and are taken as placement scatter.
