.. ============================================================================
.. x19_repair_judgement.rst    Route repair's own slack against its wires
.. ============================================================================

=========================================================
Run X19: what the route repair judges and what it gets
=========================================================

1 Question
==========

Run V4's route repair ended its setup repair at -0.002 ns, and the flow's
own extraction of the result read -0.493 ns at ss (runs/v4_full_run.rst,
section 3). Two more rounds of the same repair on extracted parasitics
(runs X17 and X18) each judged their result met and read -0.228 and
-0.294 ns. Run X19 finds which part of the repair judges wrongly, without
placement or routing in between.

2 Method
========

Each trial reads V4's 10_route_extract.odb and its two routed SPEF files,
runs the steps of flow/route_repair.tcl up to and including
``repair_timing -setup`` in one OpenROAD session at four threads, prints
the worst slack that the session sees, then reads the same SPEF files
again and prints it once more. No cell moves and no wire changes in
between, so the second figure is the true one for the first's netlist.

3 Results
=========

The trials are listed below, all at ss, mode func, on the same start
(-0.495 ns).

========================================================  ==============  ===============
Trial                                                     Repair judged   SPEF read again
========================================================  ==============  ===============
Flow as in V4 (resize and swap pins)                      -0.002 ns       -0.324 ns
``est::set_parasitics_src placement`` after the SPEF      -0.002 ns       -0.324 ns
``estimate_parasitics -placement`` before the SPEF        EST-0104        not reached
Flow with ``-skip_pin_swap`` (resize only)                -0.232 ns       -0.232 ns
Flow as in V4, repaired and read again, rounds 2 to 4     +0.032 ns       -0.047 ns each
========================================================  ==============  ===============

Reading the SPEF again after the pin swaps gave 840 warnings of this kind,
one for each pin that now sits on the other net::

    [WARNING STA-1651] build/flow/routed_ss_100C_1v60.spef line 330754, u_ctl_parser/_0734_ not connected to net u_ctl_parser/_0241_.

Placement estimates alone read the same start at -0.109 ns against
-0.495 ns extracted, so they cannot judge a repair of this design either.

4 Diagnosis and fix
===================

A resized cell keeps its nets' extracted parasitics, and the repair judges
it correctly. A swapped pin leaves the extracted network on the old pin,
so the net reaches the new pin with no wire, and the repair credits the
swap with time it never gives. All of the difference between the repair's
figure and the true one came from pin swaps. flow/route_repair.tcl now
repairs setup with ``-skip_pin_swap``, so that its own figure is the
figure of its netlist on the wires it had. Cells that the legalizer moves
and nets that are routed again still change after the repair, and only the
next extraction shows that (run V5).

5 Not checked
=============

The trials did not cover hold repair, whose new buffers' nets have no wire
until the next extraction, nor the placement and routing that follow the
repair.
