.. ============================================================================
.. k1_sample_root.rst    Buffer at the sample clock pin
.. ============================================================================

==========================================
Run K1: a buffer at the sample clock pin
==========================================

1 Result
========

In run V2 the worst pin over slew was the sample clock's port net: 356.5
fF against its limit of 353.4 fF, and 1.54 ns at the input of the sample
tree's root buffer at ss. flow/cts.tcl inserts that buffer, sample_clk_root,
beside the pin on the east edge, but the tree builder moves each clock
net's driver to the centre of its sinks, which put it at (1575, 979) um,
940 um from the pin. The core clock's heads are moved the same way and
get spokes with repeaters afterwards; the sample root got none, so the
port drove the whole wire.

The change tried inserts a second buffer, sample_clk_pin, beside the pin
once the trees are built, and the same wire with repeaters as the spokes
from it to the root. Run K1 took commit b6f48d4 with that change to
flow/cts.tcl from the clock trees through the final database, with the
route repair of run Q3, at eight threads in a second build folder, and
sign-off's slack, electrical and clocks checks then ran on its final
database. The sample clock's port net left the list of pins over their
limits, but one setup endpoint missed, so the change is not kept yet.
The lines tried followed the spokes' repeaters in flow/cts.tcl:

::

    set sample_pin [insert_buffer -net sample_clk -buffer_cell $root_buffer -buffer_name sample_clk_pin \
        -net_name sample_clk_wire -location [inside_core [$block findBTerm sample_clk]]]
    set sample_pin [rename_buffer $sample_pin sample_clk_pin sample_clk_wire]
    clock_wire [[$sample_pin getFirstOutput] getNet] [$sample_root findITerm A]

The table compares K1 with run V2 and with run Q3, which is V2's route
with the present route repair.

=========================================  ===========  ===========  ===========
Figure                                     V2           Q3           K1
=========================================  ===========  ===========  ===========
Overflow after repair and reroute          8,015        8,015        7,765
Router violations after two passes         27,056       27,056       26,433
Router violations after route repair       27,468       27,551       27,068
Setup at ss, sign-off (ns)                 +0.047       +0.048       -0.066
Setup endpoints missed at ss               0            0            1
Hold, sign-off (ns)                        +0.034 (ff)  +0.033 (ff)  +0.037 (ff)
Pins over slew at ss, sign-off             118          58           29
Pins over capacitance at ss, sign-off      1            1            1
Worst pin over capacitance                 sample_clk   sample_clk   tx_window
=========================================  ===========  ===========  ===========

2 Diagnosis and notes
=====================

The one setup miss is the MAC's ctl_valid into the parser's clock gate
enable, -0.066 ns at ss, the path that was G1's worst before the route
repair. It does not pass through the sample clock. The new clock tree
changed the global and detailed routes, the input's wire among them, and
the route repair does not buffer or move the port's path. The worst pin
over capacitance is now u_tx_window/_5495_/Y (141 fF against 132.8 fF).
The clocks check passed.
Neither was traced further, and the change waits for a run that also
meets this path.

The new wire's nets carry the SIGNAL type, because insert_buffer gives the
net it creates that type and the tree builder has already run. Timing and
sign-off's clock checks follow the clock through them all the same. The
global route changed with the clock tree, so K1's overflow and routing
figures differ from V2's for that reason too. GDS, views and the other
sign-off checks were not made for K1.
