.. ============================================================================
.. x20_obuf_orientation.rst    Runs X20 to X24: output buffer and pockets
.. ============================================================================

==================================================================
Runs X20 to X24: output buffer orientation and pocket densities
==================================================================

1 Cause
=======

The global route of runs V11 to V16 overflows on 429 edges. Its last
congestion report (run V15's folder, report congestion_repair_timing)
holds 328 markers. Counted in squares of 100 um, two clusters hold most
of the overflow:

========================================  ==========  =================
Area                                      Markers     Overflow units
========================================  ==========  =================
Channel west of u_obuf_ram0 and 1         about 150   about 160
(x 1,600 to 1,900 um, y 1,000 to 1,300)
Parser pocket under the control pins      about 100   about 100
(x 600 to 900 um, y 1,500 to 1,700)
========================================  ==========  =================

The floorplan stage's table of signal pins per macro edge gives the first
cluster's cause::

    macro            orient         x         y   signal pins N S E W
    u_obuf_ram0      R0       1821.14   1370.50     0  58   0  10
    u_obuf_ram1      MX       1821.14    888.36    58   0   0  10

Macro 1 was mirrored, so both data edges faced the 65 um gap between the
two macros. The macros stand flush with the east core edge, so all 116
data nets left the gap to the west and ran down the 60 um channel between
u_obuf_ram3 and the two macros to the window unit, with the 20 address
and control nets of the west edges. The routes that did not fit crossed
u_obuf_ram3 and u_obuf_ram1 (net9840 and net14799 in run V15's LVS).

The second cluster lies where the parser sits, in the 175 um pocket
between u_coef_ram_odd and u_obuf_ram2 under the control and status
pins. That pocket is wider than the 90 um up to which gaps are held at
5% placement density, so the parser fills it at the design's density.

2 Runs
======

Each run starts from the synthesized netlist of commit b4643cc and goes
through global placement, clock tree synthesis and the global route with
its repairs (make global_route ROUTE_WITH_VIOLATIONS=1). The overflow is
the router's last congestion report after the timing repair. Run V16 is
the clean build of commit b4643cc at eight threads.

- X20: u_obuf_ram1 in the kit's orientation (R0), so that its data edge
  faces south towards the window unit and only macro 0's data nets pass
  the channel. Four threads.
- X21: the parser pocket held at 30% placement density during the
  timing-driven placement. Three threads.
- X22: X20 and X21 together. Four threads.
- X23: X22 and the area between the keep-out and u_obuf_ram1 held at 35%,
  where the output FIFO and the IFFT's 64-word delay line lay in X20 and
  X21. Three threads.
- X24: X20 and that east area at 35%, without the parser pocket. Four
  threads.

The table gives the overflowed edges per layer, the wire length, and the
stage's worst setup and hold slack on the global route's parasitics.

=====  =====  =====  =====  =====  =====  ===========  ========  ========
Run    met1   met2   met3   met4   Total  Wire (um)    Setup     Hold
=====  =====  =====  =====  =====  =====  ===========  ========  ========
V16    38     220    43     128    429    4,268,271    -0.38     +0.01
X20    19     79     83     75     256    4,280,159    -0.28     -0.25
X21    35     110    134    91     370    4,321,428    -0.10     +0.01
X22    103    310    309    207    929    4,422,003    -0.18     -0.02
X23    166    500    205    186    1,057  4,276,185    -0.05     -0.01
X24    130    462    94     255    941    4,304,737    -0.21     +0.01
=====  =====  =====  =====  =====  =====  ===========  ========  ========

In X20 the channel west of macros 0 and 1 holds no more overflow than its
surroundings (runs/x20_congestion.png). Of its 161 overflow units, 57 lie
in gcells with no capacity, about 40 in the parser pocket, and about 50
at the east edge between the keep-out and u_obuf_ram1, among the output
FIFO's cells. The hold figure is one path of the IFFT's 64-word delay
line (words[720] to words[746], -0.25 ns at ss), whose registers X20
placed at the east edge, 1.6 ns apart in clock arrival. The route repair
mends hold after the detailed route.

Every density limit moved the overflow instead of removing it. In X21
the pocket cleared, and the east edge took 153 units. In X22 the parser's
cells piled up below the pocket's south edge (x 600 to 900 um, y 1,300 to
1,500, about 210 units; runs/x22_congestion.png). In X23 and X24 the
cells pushed out of the east area filled the 5% strip between
u_fft_d128_ram and the keep-out and the channel mouths beside the
delay-line macros (X23: 349 units at x 900 um, y 500 um; X24: 225 units
at x 1,700 to 1,900 um, y 400 to 600 um).

3 Result
========

Commit 274af0b took X20's orientation into the flow, and its full build,
run V17 (runs/v16_clean_build.rst), failed the clock pin slew on the
64-word delay line's leaves at the east edge. Commit 6a95ec3 returns to
the mirrored macro. The density limits are not taken.

Not run: a density limit at the parser pocket's south edge, and padding of
the output FIFO's cells in place of a density limit over the east area.
