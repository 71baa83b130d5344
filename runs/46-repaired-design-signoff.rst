Layout and sign-off of the repaired design
==========================================

This record holds the ``make signoff`` of af7cf08 that completed the
layout of the repaired design (design review P1 to P4) and signed off both
levels. It ran in the build folder of record Layout of the dropped-job
repair, whose stages are checked by the content of their inputs: the
channel's stages and the top's stages up to detailed routing were up to
date and were not run again, so the run started at the top's ECO stage.
Threads were pinned as in the flow (four for the layout stages, eight for
each sign-off run). Times are the machine's clock.

No design, constraint or flow file changed after af7cf08 for this record.

The run
-------

``make signoff`` of af7cf08 ran from 09:26:44 to 13:28:50 (241 min 47 s).
It removed the verdict files of the earlier run, touched its start stamp
and ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - rng_channel sign-off run
     - 09:27 to 09:43
     - SIGNOFF PASS rng_channel, 29 passed
   * - rng_top ECO functional round, detailed routing
     - 09:27 to 11:37
     - markers 9562 2901 2496 1468 1214 909 642 560 533 449 133 131 90 67 67 63 63 63 17 10 4 4 0; antenna nets 143 to 13
   * - rng_top ECO functional round, antenna passes
     - 11:38 to 12:04
     - pass 1: 13 diodes, 114 nets, markers 1156 181 168 42 29 29 0, antenna nets 13 to 1; pass 2: 1 diode, 1 net, markers 1 0, 1 antenna net left
   * - rng_top ECO shift round
     - 12:05 to 12:52
     - 7 cells, 18 nets, markers 237 112 84 63 63 2 2 0; antenna nets 1 to 0
   * - rng_top finishing (GDS, netlist, parasitics)
     - 12:53 to 12:54
     -
   * - rng_top sign-off run
     - to 13:17
     - SIGNOFF PASS rng_top, 30 passed
   * - the project's scripts and the verdicts
     - to 13:28
     - 14 of 16 verdicts pass; clocks slow and spread slow fail; make exited 2

The functional round read the same figures as in record Layout of the
dropped-job repair (worst hold -0.278 ns, 6 nets over the slew and
capacitance margin, 143 antenna nets; 296 cells new, resized or moved and
354 nets to route) and its detailed routing repeated that record's
markers pass for pass, as the pinned thread count gives. The net left
after the second antenna pass, net471 into
u_if_fanout/pin_data[11] (cumulative Metal2 ratio 435.67 against 200 in
OpenROAD's check), was taken by the shift round's antenna repair. The
functional round's own extraction read hold +0.045 ns at the fast corner
(clk_quarter), setup +0.403 ns (clk_fast) and +0.474 ns (clk_quarter) at
the slow corner, no net over a limit and one over the margin; the shift
round started at hold +0.001 ns in shift and ended at +0.004 ns with no
net over the margin.

Verdicts
--------

.. code-block:: text

   PASS rng_channel sign-off   SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS rng_top sign-off       SIGNOFF PASS rng_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat func slow         FLAT PASS
   PASS flat func fast         FLAT PASS
   PASS flat shift slow        FLAT PASS
   PASS flat shift fast        FLAT PASS
   FAIL clocks slow            CLOCKS FAIL: DOMAIN_SKEW, CROSSING_SKEW, SPREAD
   FAIL spread slow            SPREAD FAIL: slow 0.982 ns, limit 0.700 ns: (b) setup, (b) hold, (c) setup, (d) hold, (e) setup
   PASS clocks fast            CLOCKS PASS
   PASS spread fast            SPREAD PASS fast 0.526 ns, limit 0.700 ns
   PASS scan shift rng_channel SCAN PASS: 4 chains, lengths 837 837 837 836
   PASS scan shift rng_top     SCAN PASS: 20 chains, lengths 964 964 964 961 837 837 837 836 837 837 837 836 837 837 837 836 837 837 837 836
   PASS four-state             XPROP PASS
   PASS IR split               IR SPLIT PASS
   PASS floorplan rng_channel  4_place.odb: 0 failed
   PASS floorplan rng_top      4_place.odb: 0 failed
   make signoff: FAIL

The two failures are the slow-corner clock and spread reports that
release 1.0 missed as well (signoff/pending).

rng_channel
-----------

The channel's database is that of record Layout of the dropped-job repair
(ECO stage of ef78c6f). Its sign-off run in this record ran the benches of
eed3a44, which give the channel the jobs run:

SIGNOFF PASS rng_channel, 29 passed: setup +0.141 ns at the slow corner,
hold +0.005 ns at the fast corner in both modes, DRC 0, LVS clean,
antennas 0, bench 17 of 17, gate-level runs 24 of 24, lines and branches
100% and 99.1%, mutants 96.7% and 95.0% (survivors: u_reset_sync_quarter.stage1
without reset; control mutant 101, the carrier word strobe's phase term
inverted), IR drop 0.169%, power 36.91 mW, clock slew 86 ps, port skew
0.343 ns, cell area 497,893 um2, utilization 58.6% of rows at placement.

rng_top
-------

SIGNOFF PASS rng_top, 30 passed: grid, antenna, electrical (19 of 19),
slack (42 of 42), routing, DRC and LVS (12 of 12) pass on the layout
whose sign-off run in record ECO of the repaired top in the full column
had failed grid, routing and LVS (drivers taken back with a wrong
orientation) and electrical (a 3 mm scan-enable net); the fixes of
58f4dce and a34d121 are in this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - rng_top
   * - Setup, slow corner
     - +0.369 ns
   * - Hold, fast corner
     - +0.042 ns func, +0.042 ns shift
   * - Bench, gate-level runs
     - 17 of 17, 24 of 24
   * - Lines and branches
     - 99.2%, 98.3%
   * - Mutants, all and control
     - 90.0%, 75.0% (survivors as in CI of eed3a44: a stuck done_pending in rng_fold_bank, the booth multiplier's product without reset, rst_ring_n stuck at 1 into the register file, the carrier NCO's second_commit and the range NCO's late_ready without reset, a reset synchronizer's scan_mode select, the clock divider's half_enable stuck at 1, a dump_valid stuck at 0 in the estimator's component sum)
   * - Clock slew, port skew
     - 99 ps, 0.431 ns
   * - Router, DRC (main rules), LVS, antennas
     - 0, 0, clean, 0
   * - IR drop
     - 0.272% (sum with the channel 0.441% VDD, 0.396% VSS)
   * - Power on the workload
     - 157.17 mW
   * - Cell area, placed cells, registers
     - 449,968 um2, 22,697, 3,853
   * - Utilization at placement (floorplan check)
     - 57.2% of spine and column rows
   * - Die area
     - 5,761,111 um2

Flat timing across the hierarchy (both netlists and parasitics linked)
passes in both modes at both corners. Functional, slow corner: clk_fast
+0.150, clk_half +0.141, clk_quarter +0.114, path delay +0.088 ns;
hold at the fast corner +0.005 ns (clk_half, inside the channels) in
both modes, clk_quarter +0.042 ns. Each flat log also holds 970 lines
``Warning 101: flat_timing.tcl line 110, object 'NULL' not found``,
from pins that drive no net (3,542 are counted as such in the same log);
they do not enter the verdict.

Clock and spread reports
------------------------

Slow corner, functional mode:

.. code-block:: text

   DOMAIN_SKEW FAIL slow 1.059 ns, limit 0.7 ns
   INSERTION PASS slow 3.987 ns, limit 5.1 ns
   clk_fast and clk_quarter  at top          0.882 ns
   CROSSING_SKEW FAIL slow 0.882 ns, limit 0.7 ns
   BUDGET FAIL insertion after the root gates 3.511 ns at u_channel2/u_reset_sync_quarter/stage2$_DFF_PN0_/CLK, budget 3.0 ns
   BUDGET FAIL mismatch at crossing registers 0.650 ns at u_range_loop/g_channel[0].rate_value[19]$_DFF_PN0_/CLK u_channel0/u_channel_port/loop_rate_captured[19]$_DFF_PN0_/CLK, budget 0.35 ns
   clk_quarter -> clk_half    setup  0.982 ns    724 pairs, worst u_range_loop/g_channel[0].rate_value[19]$_DFF_PN0_/CLK -> u_channel0/u_channel_port/loop_rate_captured[19]$_DFF_PN0_/CLK
   SPREAD FAIL slow 0.982 ns, limit 0.7 ns

The spread report's classes at the slow corner:

.. code-block:: text

   (a) clk_fast -> clk_half inside u_channelN    setup 0.594 PASS   hold 0.361 PASS
   (b) u_channelN -> top                         setup 0.973 FAIL   hold 0.722 FAIL
   (c) top -> u_channelN                         setup 0.982 FAIL   hold 0.428 PASS
   (d) crossings inside rng_top                  setup -0.063 PASS  hold 0.882 FAIL
   (e) soft reset to the reset synchronizers     setup 0.778 FAIL   hold 0.064 PASS

At the fast corner the clock report passes (skew within a domain 0.614 ns,
crossing skew 0.526 ns, spread 0.526 ns; insertion after the root gates
1.620 ns), with the mismatch at crossing registers 0.382 ns against the
plan's budget of 0.35 ns (u_station_time/epoch_held to epoch_count[12]),
and the spread report passes at 0.526 ns.

Against release 1.0 (record Release 1.0: clean-checkout sign-off of
c578d35: 0.932, 0.674, 0.642 and 0.990 ns, mismatch 0.310 ns) the slow
corner reads worse on the skew within a domain and at crossing registers
and on the mismatch, and the same on the spread report. The largest new
term is inside the top: u_station_time's clk_fast register epoch_held
reaches its clk_quarter loads 0.9 ns apart in arrival (launch 2.874 ns,
capture 3.771 ns), and u_range_loop's clk_quarter registers launch about
1 ns after the channel's clk_half capture clock arrives. The repaired
estimator's job slots (P3) grew the east column, whose tree now carries
the ECO stage's hold buffers and diodes as well (design review F7). The
cause was read from these reports; no run here tried a fix, since each
change of the top's tree needs the top's layout again from its tree
stage: 1 h 25 min from the tree to detailed routing in record Layout of
the dropped-job repair, and 3 h 26 min for the ECO stage here.

Hand-off
--------

``make handoff`` ran after ``make signoff`` in the same folder, from
13:29 to 13:37 (8 min 43 s): both levels' hand-off parasitics, the
channel's views in six sessions (func and shift, slow, fast and typical)
and the top's. ``make handoff-check`` then read them back in 5 min 49 s:

.. code-block:: text

   HANDOFF PASS

143 items passed. The largest difference between the top's timing model
and flat timing was 0.028 ns (func slow, record_in setup: flat 2.301,
model 2.329 ns).

CI
--

``.ci/run`` on a clean clone of af7cf08 with an empty HOME passed
(13:28:58 to 13:51:12, exit 0), beside the hand-off run: mutants 96.7%
and 95.0% in the channel and 90.0% and 75.0% at the top, with the
survivors listed above.

What was not run
----------------

- No clean-checkout build: the run used the build folder of record Layout
  of the dropped-job repair, whose stages are redone only when their
  inputs' content changes. From an empty folder the top alone needs its
  stages up to detailed routing (1 h 35 min from the scan stage in record
  Layout of the dropped-job repair) and its ECO stage (3 h 26 min here),
  after the channel's build: longer than the time left for this record.
- No fix of the slow-corner clock and spread reports was tried.
- The floorplan's capacity in the east column (design review F7) was not
  changed; the ECO stage took 3 h 26 min of this run (09:27 to 12:52).
