.. ============================================================================
.. v18_fault_repair.rst    Runs F1, F2 and V18: fault repair and new base
.. ============================================================================

=================================================================
Runs F1, F2 and V18: repair of seven faults and a new base layout
=================================================================

1 Faults and repair
===================

Seven faults were found at the ports against the interface and the
specification, each confirmed in the RTL of commit b16f6a5. Their repair
(commits ca316e3 and 3c2a4bb, design review S7) is summarized below.

====  ==========================================  ==============================================
No.   Fault                                       Repair
====  ==========================================  ==============================================
1     A symbol whose output-buffer half is still  The walker releases a symbol only while a half
      held is lost without report                 will be free when it leaves the IFFT (a half
                                                  counts from 640 samples left to read); a symbol
                                                  that still finds its half held is reported by
                                                  OUTPUT_DROP
2     A symbol dropped late at the FIFO head      A toggle from the sample domain makes the window
      makes every later symbol of its burst late  unit give the dropped symbol up at once
3     A symbol sent whole is reported as an       The last sample is marked last unless the next
      underrun before an abutting late symbol     symbol is read with it
4     A core reset loses bit-loading words        Parser writes go before the total pass's reads,
      taken during the walker's total pass        so a word is written within 4 cycles
5     A COUNT_SET reaches the walker as a mixed   The crossed count is used only after a step of
      Gray value                                  exactly one
6     A core reset while a COUNT_SET crosses      The load value has no reset, and a new load
      loads the counter with 0                    waits for the previous acknowledge
7     A COUNT_SET sent during a sample reset is   The COUNT_SET header waits while the sample
      taken and lost                              domain is in reset
====  ==========================================  ==============================================

2 Run F1: the new runs against the old and the new RTL
======================================================

Six bench runs (the second bench of the sign-off configuration) and one
unit test were written from the specification's rules, apart from the RTL.
Run F1 is ``signoff run signoff/urchin_otx.toml --only design,bench`` with
those runs in design.json, once with the RTL of b16f6a5 and once on
commit 3c2a4bb, and ``make count_crossing`` on both. The old RTL fails
every one of them for its own fault:

.. code-block:: text

   fail run/test=lead_max: BENCH FAIL run=lead_max time=141688.000 ns count=7244: sample 2144:
        expected valid=1 sym=1 i=482 q=091 frac=00, got valid=1 sym=0 i=483 q=091 frac=00
   fail run/test=late_head: BENCH FAIL run=late_head time=110984.000 ns count=5672: sample 0:
        expected valid=1 sym=1 i=000 q=fff frac=00, got valid=0 sym=0 i=000 q=000 frac=00
   fail run/test=abutting: BENCH FAIL run=abutting time=111032.000 ns count=5674: status word 4:
        got 400111f8, expected 40001628 (mask f001ffff)
   fail run/test=bitload_reset: BENCH FAIL run=bitload_reset time=97938.000 ns count=5004:
        status word 6: got 51e317e5, expected none
   fail run/test=count_set_core_reset: BENCH FAIL ... count=3005312: first symbol after
        COUNT_SET not sent by count 3005314 (start 3005307)
   fail run/test=count_set_sample_reset: BENCH FAIL ... count=5001806: first symbol after
        COUNT_SET not sent by count 5001805 (start 5001798)
   count_crossing: FAIL: SYMBOL_REPORT at core count 1000929, so the symbol was released
        before 1000205; FAIL: LATE_START for a symbol on time

On commit 3c2a4bb all six runs pass (bench 10 of 10 items), the unit test
passes its 14 trials, and the 11 runs of design.json still pass with a
latency of 2,085 cycles and 1,024 symbol cycles. With the second bench the
mutants check catches 26 of 30 in the 'all' draw and 18 of 20 in control
logic (334 s), so its pending row was removed. Coverage is 96.3% of lines
and 93.6% of branches. The six runs are not simulated on the netlists,
because the sign-off command's gate-level check takes the bench of
design.json, which holds twelve runs at most.

3 Run F2: review of the change
==============================

The changed documents were given to a reader who had no part in the
change, with the requirements, to work cases through. The reader found
that a hold from 512 samples left, the first figure, acts inside the lead
window: a grant with N\ :sub:`cp` 128 and N\ :sub:`rp` 128 followed at the
least start steps by single-symbol grants 64 samples earlier each holds the
third symbol 88 samples at lead 1,448, so it reaches the FIFO 61 to 70
samples late and the symbol before it underruns. At 640 samples the margin
is 1,696 + N\ :sub:`cp` - N\ :sub:`rp` - 64 k - lead, at least 32 samples in
the lead window, and 79 samples remain before the next symbol leaves the
IFFT. The reader also showed that a waiver of the due check across grants
lets a late grant after a held symbol overlap and spoil that symbol's tail,
so the waiver holds within a grant only. Both changes are in commit
3c2a4bb. The other findings were wording, now in the documents: the drop
when a half is not yet read completely, the COUNT_SET outcomes around a
reset, and the margin at the reset values (264 samples with 640).

The review's case has no bench run. The reference model requires that a
grant's pilot order match the burst's, which single-symbol grants in one
burst break, so the case rests on the review's arithmetic.

4 Run V18: the repaired base from an empty build folder
=======================================================

Run V18 is ``make signoff ROUTE_WITH_VIOLATIONS=1 THREADS=12`` of commit
3c2a4bb in a fresh clone with an empty build folder. The first attempt of
the same run on commit ca316e3 was stopped in its global route when the
review above changed the RTL. Synthesis gives 55,075 cells (55,016 in the
flow's unit table against 54,788 before the repair). The stages' wall
times in seconds are given below.

========================================  ==========
Stage                                     Seconds
========================================  ==========
Synthesis                                 74
Floorplan, scan, power grid               7
Global placement                          543
Detailed placement                        44
Clock trees                               389
Global route with repair                  686
Detailed route, ten passes                2,725
Route repair, first pass                  133
Its route, attempts 1 to 3 (DRT-1231)     874
Its route, attempt 4                      782
Route repair, final pass                  79
Its route                                 929
========================================  ==========

The three attempts of the first pass's route stopped on pins without an
access point, each in turn routed again in the next attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_minislot_walker/symbol_index\[5\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_bitload_ram/u_sram/din0[31] does not have access point
   [ERROR DRT-1231] Pin u_ifft/u_fft_d128_ram/u_sram/addr1[4] does not have access point

The fourth attempt is the last that the flow allows, so one more such pin
would have stopped the build.

The global route overflows on 357 edges (429 in run V16). The detailed
route went from 16,666 violations after its first pass to 623 after its
tenth (518 in V16), 611 after the first repair pass's route and 606 after
the final pass's. The base's sign-off run ends SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.69056 ns (at least 0), ctl_valid to
           u_ctl_parser/ctl_ready$_DFF_PN0_/D; 2 of 24221 endpoints miss, by 0.8249 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 266.74 ps (at most 150), u_pre_eq/product_ii[30]$_DFF_P_/CLK;
           15 of 10755 pins over
   SIGNOFF FAIL urchin_otx (not signed off): 22 passed; failed: slack, clocks, record;
           open: routing, antenna, drc, lvs, electrical

The record check failed because the figures of run V15 were still the
recorded ones, so the base was run again with ``--record``.

4.1 Setup on ctl_valid
----------------------

The parser was placed south of its pocket, so the ctl_* port buffers stood
360 to 580 um inland under a north-edge pin row. The port net of ctl_valid
(driven by the specification's buf_4 at the pin) read 0.61 ns of slew at
the first repair pass, below the 0.9 ns at which that pass buffers a port
at its pin, and 1.37 ns (0.322 pF) after the pass's reroute. The path
ctl_valid, payload acceptance, the bit-loading write buffer's room and
ctl_ready then misses by 0.764 ns on the repair's own extraction and by
0.691 ns at sign-off. The parser's clock gate enable misses by 0.100 ns on
the same net. At tt the path has 2.647 ns to spare.

Run X25 is the first repair pass of commit 02b2e28, which also buffers at
its pin every input port whose buffer stands more than 200 um away, on
V18's detailed route, with its route and extraction at three threads. It
put 40 buffers at their pins (ctl_valid, 30 ctl_data bits, core_rst_n,
sample_rst_n, test_mode, eight scan inputs and three west-edge cb ports at
about 230 um). Its route took four attempts (947 nets, 520 violations),
and the setup of the control inputs got worse, because the new buffers
now drive the 500 um nets to the inland buffers:

.. code-block:: text

   ctl_data[31] (in)                  0.048   11.623
   port_buffer15769/X (buf_8)  0.528 pF  0.419   12.042
   input570/X (buf_4)                 2.601   14.642
   ...
   u_ctl_parser/ctl_ready$_DFF_PN0_/D         17.974   slack -1.205 (VIOLATED)
   u_ctl_parser/in_packet$_DFF_PN0_/D                  slack -0.655 (VIOLATED)
   u_ctl_parser/write_ok$_DFFE_PN0N_/D                 slack -0.586 (VIOLATED)

Commit 3030020 takes the rule back out. The cause to mend is the parser's
placement 500 um from its pins, which is the next step for this miss.

4.2 Clock pin slew in the pre-equalizer
---------------------------------------

The 15 pins hang on late-clock buffers that the first repair pass puts in
front of pre-equalizer product registers to win setup (the route before
that pass read -0.116 ns). The worst, u_pre_eq/product_ii[30], is one of
three sinks within 76 um of u_pre_eq/clkbuf_late15749, a clkbuf_1. Run V16
had 119.0 ps at worst. The cause of the slow edge was not traced further.

4.3 Figures of the base
-----------------------

The table compares the base of run V18 with that of run V16 (the RTL
before the repair, the same flow).

==================================  ==================  ==================
Figure                              V16                 V18
==================================  ==================  ==================
Overflowed global-route edges       429                 357
Router violations, tenth pass       518                 623
Sign-off router markers, shorts     570, 54             566, 47
DRC markers                         124                 121
LVS shorts, wires on macro metal    13, 5               21, 1
Antenna nets                        694                 754
Setup at ss, func                   +0.118 ns           -0.691 ns
Hold at ss, tt, ff                  +0.238, +0.084,     +0.192, +0.080,
                                    +0.049 ns           +0.051 ns
Slew pins at ss, tt, ff             99, 30, 12          122, 28, 0
Clock pin slew at tt                119.0 ps            266.7 ps
Static IR drop, power               0.96%, 148.0 mW     0.97%, 150.1 mW
==================================  ==================  ==================

5 Faults found and left open
============================

Directed simulations of the RTL before the repair, made to check the
interface's statements, found three weaknesses that the repair does not
touch. They are listed here and in the README, and no test covers them
yet.

- A sample reset that reaches the walker in the cycle in which it queues a
  RESET_DONE that a FLUSH follows is lost: no RESET_DONE, no FLUSH, and the
  queued grants are not flushed (the FLUSH step clears the flag that the
  reset set one cycle earlier).
- The SYMBOL_REPORT latency field reads 2,082 where the latency that it
  defines, from the scatter's first bin to the first prefix sample's FIFO
  write, was measured as 2,085 cycles.
- A third OUTPUT_DROP event of the sample domain that arrives while the
  crossing is busy and one event waits is lost without a LOST count. This
  was seen only with a forced event stream.

6 Run V18: the rounding revision
================================

The same make signoff made the rounding revision on V18's base: 199
cells added, none removed or moved, 26 registers changed and 4 added, 329
nets routed again in one router session with 499 violations. Its sign-off
run proves the netlist equal to the patched RTL's, passes its frozen
comparison against the base (ports, pins, pin order, outline, clock tree)
and its goals, and ends SIGNOFF FAIL:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -5.0194 ns (at least 0), u_pre_eq/sum_im[25]$_DFF_PN0_/Q to
        u_pre_eq/fft_in_q[12]$_DFF_PN0_/D; 8 of 24229 endpoints miss, by 11.92 ns in all
   fail slew/func/ss_100C_1v60: 290 pins over; worst u_pre_eq/fft_in_i[11]$_DFF_PN0_/D 4.352 ns,
        u_pre_eq/eco_g_round[0].g_bit[11].u_sum/X 4.351 ns
   fail capacitance/func/ss_100C_1v60: 25 pins over; worst
        u_pre_eq/eco_g_round[0].g_bit[11].u_sum/X 140.8 fF (at most 45.79)

``make eco_checks`` then fails on the room at the output stage (-5.019 ns
against 3 ns, 55.8% density, every leaf with room), where the base had
+8.233 ns and 54.4%. The added cells drive nets far longer than in run
V15, whose revision met setup by 0.642 ns at the changed registers. The
placement of the added cells on the new base was not examined, so the
cause is open. The table below compares the revision with the base.

==================================  ==================  ==================
Figure                              Base                Revision
==================================  ==================  ==================
Setup at ss, func                   -0.691 ns           -5.019 ns
Slew pins at ss, tt, ff             122, 28, 0          290, 81, 17
Capacitance pins at ss              1                   25
Clock pins over 150 ps at tt        15                  31
Router markers, DRC, LVS shorts     566, 121, 21        464, 85, 12
Antenna nets                        754                 768
==================================  ==================  ==================

Run V18 ran 3 hours 17 minutes, and make signoff exited with 2 because
both sign-off runs and make eco_checks failed. Both configurations were
then run again with ``--record``, so the recorded figures in
runs/signoff.csv are V18's.
