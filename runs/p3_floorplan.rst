.. ============================================================================
.. p3_floorplan.rst    Floorplan changes against global-route overflow
.. ============================================================================

=================================================
Runs P3 to P5: floorplan against routing overflow
=================================================

1 Result
========

Run P2-GR showed that most of the global-route overflow lay on edges inside
macros, where nets crossed a macro because the channels and bands around it
were full. Runs P3 to P5 changed the floorplan at the causes found there,
one step at a time, each judged by the same global route (met1 to met4,
adjustments 0.45, 0.35, 0.1 and 0.1, ten congestion iterations) on the
detailed placement. The RTL and netlist are those of run P2.

========  ================================================  ==========  =========  ============
Run       Change                                            Overflow    WNS (ns)   Utilization
========  ================================================  ==========  =========  ============
P2        as recorded in p2_pipelined_placement.rst         45,485      +0.39      54.2%
P3a       odd coefficients flush north, facing south;       54,035      -0.22      54.2%
          control pins over the channel east of them;
          output buffer 1 facing south
P3c       P3a with output buffer 1 as in P2, the            41,276      -0.48      53.9%
          turned output buffers raised to the north
          band, and no rows in the band left above them
P4        P3c with the outline sized for the scan           26,171      -0.26      48.6%
          flip-flops
P5        P4 with the pre-equalizer room held only          19,608      -0.97      48.3%
          around its registers
========  ================================================  ==========  =========  ============

2 Diagnosis and fixes
=====================

P3a removed the crossings of the odd coefficient macro, but the parser then
spread into the 53 um band above the turned output-buffer macros, and with
output buffer 1 facing south the window unit crossed that macro to reach
the band above the keep-out. P3c kept output buffer 1 as in P2 and moved the
turned pair up to the last strap-pitch position under the north edge, which
leaves a 25 um band. That band keeps no rows and has a hard placement
blockage, so it stays a routing corridor. The clock and scan pins moved over
the channel between the turned pair, at the middle of the edge.

The global placer's own figures then showed why every channel filled. The
placer counted 65% of its free area taken at the first placement and 79% at
the timing-driven one, and raised the target density of 0.5 to those
values:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    78.598 %
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.7900

Rows cut around the macros, the soft blockages at the channel mouths and
the partial blockage around the pre-equalizer's output registers take area
that the utilization of the specification still counts as free. The outline
had been sized from the synthesized cell area, before the scan flip-flops
(67,000 um2 more) replace the plain ones at the floorplan. P4 sizes it from
the netlist that placement starts from, at the same 46%, which gave a die of
2,514.4 x 1,797.9 um in place of 2,469.3 x 1,765.3 um. The second placement
then ran at 0.69.

The pre-equalizer's output registers lie along a column about 1 mm long,
and the blockage that holds 50% density around them covered their bounding
box, 0.34 mm2. P5 holds 50% only within 60 um of each register, merging the
squares where they overlap.

3 Not checked
=============

No detailed routing was run on these placements. P3a, P3c and P4 were run
in separate work trees at four threads, P5 in the project's build.
