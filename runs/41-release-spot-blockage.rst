Release run with the estimator spot held to 55%
===============================================

This record holds three clean-checkout runs of ``make signoff``, the
placement probe that led to the second, and a scratch run of the top's ECO
stage. Threads were pinned as in the flow: four for every stage, eight for
the channel's detailed routing, ECO stage and sign-off command, twelve for
the top's route and ECO stages. Times are the machine's clock.

Release run of ed61523
----------------------

A clean clone of ed61523 (the top's detailed routing with its 64 passes,
then spot rounds) into an empty build folder, started at 13:21. Its
channel gave SIGNOFF PASS rng_channel, 29 passed, and its final database
is the same file, byte for byte, as that of the release run of adaa293
(record Release run with the channel's ECO stage). Its top's tree-stage
database is also the same file, so its detailed routing repeated that
run's passes to the marker (21,703, 9,039, 8,735, 2,057, 774, 636, 525,
435, 245). It was stopped by hand at 15:46 in its ninth pass, to give its
threads to the run of a9ba377 below. It has no result for the top.

The estimator spot
------------------

Every marker that the release runs of 62d13fd and adaa293 left lay in
(3038 to 3103, 607 to 650) um. The top's placed database of adaa293 has
4,404 um2 of standard cells in the 85 by 65 um box (3025 to 3110, 595 to
660) um, 80% of it, and its tree-stage database 5,255 um2, 95%: eight of
the tree's buf_16 leaf buffers went in there (record Release run with the
channel's ECO stage has the bins of the whole column). The cells are the
estimator's record, select and channel registers (sdfrbpq_1, 63.5 um2
each) and g_link[2]'s registers, with their multiplexer.

The column as a whole holds 353,940 um2 of cells in 526,218 um2 of rows
after placement (67%) and 409,053 um2 after the tree stage (78%), so a
lower density target for the whole top cannot thin one spot, as the probe
of record Release run with the channel's ECO stage showed. a9ba377 puts a
partial blockage over (3000 to 3140, 570 to 690) um that holds it to 55%
during global placement and goes again before repair, as the channel's
gap between its SRAM rows is held.

**Placement probe.** The top's place, tree and hold-shift stages of
a9ba377 at three threads on the power-grid database of the release run of
adaa293, with that run's channel, from 13:24 to 13:37:

.. list-table:: Cells in the box (3025 to 3110, 595 to 660) um
   :header-rows: 1

   * - Database
     - adaa293
     - Probe
   * - placed
     - 4,404 um2 (80%)
     - 2,283 um2 (41%)
   * - with the tree
     - 5,255 um2 (95%)
     - 2,682 um2 (49%)
   * - worst setup, placed
     - 0.000 ns
     - 0.000 ns
   * - clk_quarter setup, hold (slow) after the tree stage
     - +0.250, +0.138 ns
     - +0.330, +0.106 ns

Global routing of the probe left no overflow after its 26 extra
iterations, as before. Its detailed routing at three threads went 20,034,
7,818, 7,455, 921 in its first four passes against 21,703, 9,039, 8,735,
2,057, and was stopped at 14:49 to free its threads when the release run
of a9ba377 started.

Release run of a9ba377
----------------------

A clean clone of a9ba377 into an empty build folder, started at 14:49.

**rng_channel.** Placement 14:51, tree 14:54, detailed routing done
15:27, ECO stage 15:35. SIGNOFF PASS rng_channel, 29 passed: setup
+0.015 ns at the slow corner, hold +0.016 ns at the fast corner, cell area
493,696 um2, power 36.50 mW. The channel's files are unchanged from
adaa293, but its place stage ran again for the new placement script and
its database differs from that of adaa293.

**rng_top.** Placement 15:38, tree 15:44, hold in shift 15:45. Detailed
routing ran from about 16:05 and was clean in its twelfth pass, at 16:28:

.. code-block:: text

   20788 8036 7568 1487 410 147 97 84 84 9 9 0
   router markers after detailed routing 0
   router markers after the spot rounds 0

The 147 markers of the sixth pass lay north of the blockage, at (3064 to
3075, 670 to 707) um, and over the FIFO SRAM's halo at (3290 to 3303, 680
to 686) um; none was left in the old spot. The ECO stage ran from 16:29 to
17:07:

.. code-block:: text

   eco func: worst hold -0.009 ns, 6 nets over the slew and capacitance margin, 95 antenna nets
   eco electrical: 3 drivers resized, 3 buffers
   [INFO GRT-0015] Inserted 149 diodes.
   eco func: antenna nets after the round 4
   eco func: antenna nets after antenna pass 2: 0
   eco func: worst hold after 0.027 ns, 0 nets over a slew or capacitance limit, 4 over the margin
   eco shift: worst hold after 0.051 ns, 0 nets over a slew or capacitance limit, 4 over the margin

Sign-off of the top:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 65 s
         fail slew/func/slow_1p08V_125C: 6 pins over; worst scan_en_fanout_3_1_buffer/A 2.646 ns (at most 2.507), ANTENNA_212/A 2.64 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_register_file/g_channel[0].aid_ratio_value[13]$_DFFE_PN0P_/Q 321.8 fF (at most 300)
   PASS  slack        42 of 42 items passed, 66 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  gatesim      22 of 22 items passed, 474 s
   PASS  drc          3 of 3 items passed, 515 s
   PASS  lvs          12 of 12 items passed, 519 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=4.3585e+05 wire_length_um=2.2995e+06 power_mw=155.35
     setup_slack_ns=0 hold_slack_ns=0.038539 timed_endpoints=24350
   SIGNOFF FAIL rng_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The same six pins and one pin fail in the shift mode. The func round
repaired its six nets over the margin before it put in its diodes, and
the 157 diodes of its three antenna passes and the wires routed again
loaded four more nets past the margin. The shift round did not look at
slew or capacitance, so they went to sign-off as they were. Sign-off
notes that diodes count as capacitance and that its slow extraction is
the rule file's capacitance times 1.12.

The project's scripts after sign-off:

.. code-block:: text

   FLAT PASS  (func slow: setup 0.0, hold +0.171; func fast and shift fast: hold +0.016 ns)
   CLOCKS FAIL: DOMAIN_SKEW, CROSSING_SKEW, SPREAD   (slow)
   CLOCKS PASS                                       (fast)
   SPREAD FAIL: slow 0.870 ns, limit 0.700 ns: (b) setup, (b) hold, (d) hold
   SPREAD PASS fast 0.461 ns, limit 0.700 ns
   SCAN PASS: 4 chains, lengths 837 837 837 835
   SCAN PASS: 20 chains, lengths 928 928 928 925 837 837 837 835 ...
   XPROP PASS
   PASS utilization 0.553 over 597141 um2 of spine and column rows, target 0.56

.. list-table:: Clock report (scripts/clock_report.tcl)
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - skew within a domain
     - 0.7 ns
     - 0.920 ns
     - 0.513 ns
   * - skew at crossing registers, spread
     - 0.7 ns
     - 0.838 ns
     - 0.461 ns
   * - insertion after the root gates
     - 3.0 ns
     - 3.297 ns
     - 1.513 ns
   * - mismatch at crossing registers
     - 0.35 ns
     - 0.520 ns
     - 0.325 ns

The slow corner misses as in the three builds behind design review F3;
this build is a little worse than the best of them (0.813 ns spread in
the release run of 24ca586). The spread report reads 0.870 ns at the slow
corner, on the cross-ratio classes (b) and (d).

`make signoff` time: 157 min to the end of the floorplan checks (the
run's ``time`` line is missing: the wrapper shell was stopped at 15:46
with that of the run of ed61523, and make went on).

The ECO's electrical repair after the diodes
---------------------------------------------

ad6171b has the shift round read slew and capacitance against the same
15% margin and repair them as the func round does, after the func round's
diodes and wires are in.

**Scratch run of ad6171b's ECO stage.** ``make top-final`` with the ECO
stage of ad6171b (six threads in place of twelve) on the routed top of
the release run of a9ba377, its database copied aside first, from 17:26
to 18:14, then the sign-off command with its own output folder. The func
round repeated the release's to the marker. The shift round found the
four nets over its margin and resized three drivers and put a buffer on
scan_en beside its driver, the input pin on the west edge:

.. code-block:: text

   eco electrical: buffer on scan_en beside its driver
   eco shift: worst hold after 0.051 ns, 1 nets over a slew or capacitance limit, 2 over the margin
   FAIL  electrical   15 of 19 items passed, 59 s
         fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_en_fanout_3_1_buffer/A 3.29 ns (at most 2.507), ANTENNA_212/A 3.288 ns (at most 2.507)
         fail slew/func/typ_1p20V_25C: 7 pins over; worst scan_en_fanout_3_1_buffer/A 2.798 ns (at most 2.507), ANTENNA_212/A 2.796 ns (at most 2.507)

The capacitance miss was gone and the slew miss was worse. scan_en has no
port buffer: its pin is at (0, 1,494) um and its loads are the eight
fanout buffers of the tree stage and four diodes, all in the east column
between y = 248 and 1,604 um, so the net is about 3 mm of wire to the
column and 1.4 mm along it. A buf_8 beside the pin drives that wire worse
than the pin's own drive. The sign-off run was stopped after its
electrical check.

**Centroid buffer.** The next change puts the buffer of an input port's
net at the centroid of the loads more than 100 um from the pin, and
moves only those loads to it, so that the pin drives one wire to one
input and the diodes beside the pin stay on its net. On the same scratch
database the shift round gave:

.. code-block:: text

   eco electrical: buffer on scan_en at its 12 far loads' centroid (3015.2, 853.6)
   eco electrical: 3 drivers resized, 1 buffers
   eco shift: 6 cells new, resized or moved, 24 nets to route, 21 wires removed
   eco shift: worst hold after 0.051 ns, 0 nets over a slew or capacitance limit, 0 over the margin

The finishing stage and the GDS were then run by hand with the
Makefile's commands, and the sign-off command with its own output folder,
from 18:34 to 18:48:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 64 s
   PASS  slack        42 of 42 items passed, 71 s
   PASS  routing      6 of 6 items passed, 468 s
   PASS  gatesim      22 of 22 items passed, 503 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  lvs          12 of 12 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 839 s
   figures: ... cell_area_um2=4.3588e+05 wire_length_um=2.3025e+06 power_mw=155.35
     setup_slack_ns=0 hold_slack_ns=0.039275 timed_endpoints=24350
   SIGNOFF PASS rng_top: 31 passed; not applicable: frozen, rebuilt, faults

This is a scratch run on one release build's routed top, with the channel
of that build and a hand-run finishing stage; it is not a clean-checkout
build, and the project's scripts (flat timing, clock and spread reports,
scan shift, four-state check) were not run on it.

Runs stopped before their end
-----------------------------

**Release run of ad6171b.** A clean clone of ad6171b into an empty build
folder, started at 17:26. Its channel gave SIGNOFF PASS rng_channel, 29
passed. It was stopped by hand at 18:21 in the top's route stage, after
the scratch run above had shown that its ECO stage leaves scan_en over
the slew limit. It has no result for the top.

**Release run of ed61523**, stopped at 15:46 (above), and the placement
probe's detailed routing, stopped at 14:49 (above).

**Scratch route stage of ed61523.** The route stage at three threads on
the tree-stage database of the top of adaa293, started at 13:21 beside the
release run of ed61523, was stopped after about four minutes in pin
access: that release run repeats the same route at twelve threads, so the
scratch could not give its passes any sooner.

What was not run
----------------

`make handoff-check` was not run on any build of this record. No
clean-checkout build has run 6ae2ba1.
