.. ============================================================================
.. integration.rst    Urchin-OTX views and rules for chip integration
.. ============================================================================

============================
Urchin-OTX integration notes
============================

1 Block
=======

``urchin_otx`` is the upstream OFDMA transmit modulator of one DOCSIS 3.1
upstream channel, and the chip holds two instances of it. Each is a flat hard
block in sky130hd of 2,514.36 x 1,797.92 um with ten SRAM macros inside. The
block routes its signals on met1 to met4, and its own power grid reaches met5.
Signal pins are on met2 (north edge) and met3 (west and east edges), and the
supply pins are on met5. The south-east corner is a keep-out for the transmit
DAC's PLL.

The functions of the ports, the control packets, the registers and the status
words are given in the interface specification. This document gives what the
chip needs to place, connect, power, time and test the block.

2 Revisions
===========

The block is delivered in two revisions, listed below. The rounding revision
is a layout change of the base's routed database, with its own sign-off
configuration.

========  ===============================================  ============  ==============
Revision  Pre-equalizer output (specification 2.5)         Views in      Make target
========  ===============================================  ============  ==============
Base      truncation to the IFFT word width                build/flow    ``views``
Rounding  rounding to the nearest value, halfway values    build/eco     ``eco_views``
          to even, then saturation
========  ===============================================  ============  ==============

The rounding revision adds four flip-flops in the pre-equalizer
(``u_pre_eq/sum_re_half``, ``sum_re_sticky``, ``sum_im_half`` and
``sum_im_sticky``), which hold each sum's half bit and whether any bit below it
is set. With their borrow and carry chains the change adds at most 200 cells
beside the coefficient macros in the west third of the block, and it may move
at most 300 of the base's cells. After its route, the revision's cells and
the base cells that drive their nets are sized on the route's extracted
parasitics, in two rounds. Each of the four flip-flops joins the existing
leaf of the pre-equalizer's gated clock whose buffer lies nearest to it.

Neither revision is signed off, in release 1.0 or since. Both are routed
on a global route that still overflows, and their routes keep the
router's last violations. Their open sign-off items are listed in
signoff/pending, so their views serve the chip's floorplan and early timing
only. Setup and hold of the block itself are met at every corner, and so is
the clock pin slew. Pins of the IFFT's twiddle ROM nets are over the slew
limit (signoff/pending, row electrical).

The two revisions have the same ports, pins, pin order, outline, clock tree
and power grid. The rounding revision's sign-off checks its ports, pins, pin
order, outline and clock tree against the base, so a chip floorplan made with
one revision takes the other unchanged. The Liberty models, the netlist, the
parasitics and the GDS differ, and they must be taken from the revision that
is built.

3 Hand-off views
================

Each revision's views are gathered in the ``views`` folder of its build folder.
The views are listed below, with ``<corner>`` for ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95.

==========================  =========================================================
File                        Content
==========================  =========================================================
urchin_otx.gds              layout with the kit's cell and SRAM layouts merged
urchin_otx.lef              abstract (LEF 5.8) with antenna figures on every signal
                            pin
urchin_otx_<corner>.lib     Liberty timing model of the block at one corner
urchin_otx.v                scan netlist of the routed block, without fill, decap
                            and tap cells
urchin_otx_<corner>.spef    extracted parasitics at one corner
func.sdc                    constraints of the functional mode
shift.sdc                   constraints of the scan shift mode
urchin_otx.pins             side, order, layer and position of every pin
==========================  =========================================================

The GDS is also kept as ``final.gds`` in the build folder. Sign-off timing is
flat timing of the netlist with its parasitics (specification 9.2), so the
netlist and the SPEF files are the views for chip-level sign-off, and the
Liberty models serve the chip's own implementation.

4 Pins
======

4.1 Pin order
-------------

The signal pins are grouped by edge in the order below. Pins are numbered
from south to north on the west and east edges and from west to east on the
north edge. No pin is on the south edge. The pin order view gives each pin's
number and position, and the budgets are the external delays of the
functional mode, counted from the mean clock arrival at the block's
registers.

======  =====  ========================================================  ==========  ======
Edge    Layer  Pins, in order                                            Clock       Budget
======  =====  ========================================================  ==========  ======
West    met3   cb_ready, cb_valid, cb_data[0] to cb_data[63]             core_clk    5.3 ns
North   met2   ctl_valid, ctl_ready, ctl_data[0] to ctl_data[31],        core_clk    6.7 ns
               sts_valid, sts_ready, sts_data[0] to sts_data[31]
North   met2   core_clk, core_rst_n, scan_en, test_mode, scan_in[0] to
               scan_in[8], scan_out[0] to scan_out[8]
East    met3   sample_clk, sample_rst_n, tx_valid, tx_sym, tx_frac[0]    sample_clk  6.8 ns
               to tx_frac[7], tx_i[0] to tx_i[11], tx_q[0] to tx_q[11]
======  =====  ========================================================  ==========  ======

The coded-bit pins take the widest span of the west edge that no macro closes
off. The control and status pins sit over the channel east of the west macro
column, and the clock, reset and scan pins over the channel between the
turned output-buffer macros, near the middle of the north edge. The sample
pins start at least 20 um above the keep-out.

4.2 Antenna figures
-------------------

Every signal pin of the abstract carries the antenna figures that the chip's
router needs for the block side of the net. Every port is buffered inside the
block, so the figures are those of the first cells on the port's net, taken
from the kit's cell LEF.

==========  =========================================================================
Pin         Statements after the pin's PORT
==========  =========================================================================
Input       ANTENNAMODEL OXIDE1, then ANTENNAGATEAREA with the sum of the gate
            areas of the cell inputs on the port's net
Output      ANTENNADIFFAREA with the diffusion area of the driving cell's output
==========  =========================================================================

Each statement names the pin's own layer (LAYER met2 or met3). An input whose
net also reaches a cell output or a diode gets its diffusion area as well.
The abstract gives no partial metal areas, so the block's own wire between
pin and cell is not in the chip's antenna ratios.

5 Power
=======

The supply pins are VDD and VSS. They are the ends of the block's met5 straps
on the west and east die edges, where the chip's power ring joins them. The
grid is fed at these ends only, in the block's own IR analysis as well as on
the chip. The strap figures are listed below.

======================  ===================================================
Item                    Value
======================  ===================================================
met5 straps             horizontal, 1.6 um wide, in VDD and VSS pairs across
                        the whole die, over the macros and the keep-out
Strap pitch             27.995 um per pair, offset 5.63 um
Gap in a pair           1.8 um, VDD below VSS
met4 straps             vertical, 1.6 um wide at a pitch of 54.28 um, inside
                        the block only
Static drop             3% per rail at the typical corner, the block's share
======================  ===================================================

The block's IR analysis feeds the grid at every strap end on both edges, so
the ring must join every strap end on both edges to keep the block within its
share. A chip-level
analysis must add the ring's and the package's drop to the block's 3%. The
position of every strap end is in the pin order view, where the supply pin
shapes are numbered after the signal pins.

6 Keep-out
==========

The keep-out is the south-east corner of the block, a quarter of its width by
a third of its height, from (1,885.54, 0) to (2,514.36, 598.40) um. It holds no
cells, no macros, no rows and no routing on met1 to met4, so the transmit
DAC's PLL can be placed against it. The met5 power straps cross it.

7 Clocks
========

The clocks are listed below. Each has a tree of its own from its pin, with a
clkbuf_16 root just inside the pin, so a clock pin presents a single buffer
input to the chip.

==========  ==========  ==========  ===============  ============================
Pin         Functional  Shift       Uncertainty      Domain
                                    (setup, hold)
==========  ==========  ==========  ===============  ============================
core_clk    13.333 ns   40 ns       0.40, 0.05 ns    every unit and all ten macros
sample_clk  19.531 ns   40 ns       0.59, 0.05 ns    output FIFO read side,
                                                     symbol-time counter, tx pins
==========  ==========  ==========  ===============  ============================

The two clocks are asynchronous, and the chip must not time paths between
them. Inside the block every crossing ends in a synchronizer or is held behind
one, and each is bounded to one core period (13.333 ns) with no hold check.

8 Resets
========

core_rst_n and sample_rst_n are asynchronous and active low. Each is
synchronized in its own domain by two registers, asserted asynchronously and
released synchronously, and each is also synchronized into the other domain.
The chip therefore needs no timing relation between a reset pin and either
clock. The constraints bound each reset to one core period from its pin and
leave it without a removal check.

The ports during and after a reset are given in section 1 of the interface,
and what a reset of one domain alone does in section 4.3 of the
specification. The chip must therefore reset the encoder's coded-bit stream
and the MAC's control stream together with core_rst_n, and the MAC must send
its grants again after a sample_rst_n pulse alone.

9 Scan and test_mode
====================

Scan uses mux-D flip-flops in nine chains, each within one clock domain. The
chains are listed below.

==========  =====================  =====================  ==========
Chain       Input                  Output                 Clock
==========  =====================  =====================  ==========
0 to 7      scan_in[0] to [7]      scan_out[0] to [7]     core_clk
8           scan_in[8]             scan_out[8]            sample_clk
==========  =====================  =====================  ==========

test_mode opens every clock gate and makes each reset come straight from its
pin, past the synchronizers, so that shifting a pattern through a
synchronizer never resets the design. Both reset pins must be held inactive
while a pattern is shifted. Each chain end reaches its scan_out pin through
an AND gate that test_mode opens, so every scan_out is low in functional
operation.

The mode settings are listed below.

=======  =======  =========  ====================  ==================================
Mode     scan_en  test_mode  Clocks                Scan pin budget
=======  =======  =========  ====================  ==================================
func     0        0          13.333 and 19.531 ns  half a period of the chain's clock
shift    1        1          40 ns (25 MHz) each   16 ns
=======  =======  =========  ====================  ==================================

The functional budgets of section 4.1 also apply in the shift mode, because
the port registers shift and their pins still toggle.

10 Timing models
================

The three Liberty models are written from the functional constraints, one
corner per session, with the routed block's parasitics at that corner. The
corners are listed below.

=============  ================  =====================  ==============
Corner         Cells             Parasitics             Sign-off
=============  ================  =====================  ==============
ss_100C_1v60   ss, 1.60 V, 100C  maximum RC             setup and hold
tt_025C_1v80   tt, 1.80 V, 25C   nominal RC             none
ff_n40C_1v95   ff, 1.95 V, -40C  minimum RC             setup and hold
=============  ================  =====================  ==============

Note the following when the models are used.

- The SRAM macros have a typical view only, read at every corner with a
  derate of 10% each way. Every figure that rests on a macro path is an
  estimate, in the models, in the block's sign-off and in a chip-level run on
  the netlist and SPEF. No port arc passes through a macro, since every macro
  input comes straight from a register and every read is captured in a
  register with no logic between (specification 3).
- The models hold the functional mode with scan_en and test_mode at 0. The
  scan_out pins have no arcs in them. Shift timing at chip level is taken from
  the netlist, the SPEF and the shift mode's constraints.
- The clock ports' driving cell is left out when a model is written, since the
  model would otherwise count it into every arc. The chip's own clock drive
  applies instead. Clocks are propagated with no source latency.
- The tt model is not signed off, because sign-off times both modes at the ss
  and ff corners only.
- A model is only as final as the database it was written from. Views of a
  run that has not passed sign-off serve floorplanning and early timing only.

11 Rebuilding the views
=======================

``make views`` builds every view of the base, the GDS included, and
``make eco_views`` those of the rounding revision. Each script reruns only
when the content of its inputs changes. The views are written as listed
below.

======================  =============================================================
View                    Written by
======================  =============================================================
GDS                     KLayout stream of the final DEF with the kit's layouts
                        (``make gds``, ``make eco_gds``), then copied
Abstract                OpenROAD abstract of the final database, then the antenna
                        figures from the final database and the kit's cell LEF
Liberty                 OpenROAD timing model, one corner per session
Netlist and SPEF        final stage (``make finish``, ``make eco``), then copied
Constraints             copies of the two modes' constraint files
Pin order               pins of the final database
======================  =============================================================

The rounding revision's final stage, models and GDS run the base's scripts in
a folder whose build folder is that of the revision. The abstract's antenna
figures and the pin order are written by the same scripts for both
revisions, each given its revision's database. The full run of both
revisions from a clean checkout, with sign-off, is ``make signoff``.
