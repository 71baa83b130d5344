Release run with the channel's ECO stage
========================================

This record holds the clean-checkout runs of ``make signoff`` of this
session, the scratch builds of the top's route stage beside them, and a
flat probe. Threads were pinned as in the flow: four for every stage,
eight for the channel's detailed routing, ECO stage and sign-off command,
twelve for the top's route and ECO stages. Scratch builds ran the flow's
stage scripts by hand with only the thread count changed, as each section
says. Times are the machine's clock. Detailed routing gave the same marker
counts, pass for pass, at six threads as at twelve (first scratch build
below against the run of 62d13fd), so the scratch builds stand for what
make runs.

What went into the runs
-----------------------

The pending file lost three rows before the first run (481c92d): the
channel's slack, the top's levels and flat timing, each expected to pass
with the channel's ECO stage of 1e77142, which had given SIGNOFF PASS on a
scratch channel (record Release run with the top's pin skew in the
channel's constraints). The run of 481c92d started at 06:28 and was
stopped at 06:31, in the channel's placement, to put in the top's route
change of adaa293.

**The top's route stage (adaa293).** The top of the release run of 62d13fd
had stayed at 97 markers from its tenth pass to its twelfth when it was
stopped. Every marker lay within 25 um of (3060, 635) um: 78 shorts and 19
spacing errors, on Metal2 and Metal3, on the nets of the estimator's
record multiplexer and on the links' wires through it
(ack_data_q_r[44], loop_rate[64], g_link[1].u_link/net3282). The placed
database has 63 cells in the 40 um square around that point, 23 scan flops
among a22oi_1 and nand2_1 cells, at about 90% of the rows; the column's
west strip is at 88 to 101% in 40 um bins. The release run of 24ca586 had
markers at the same spot after five passes and cleared them in its tenth.
adaa293 ended the first detailed route after 16 passes and added up to
three spot rounds: every standard cell within 5 um of a marker gets two
sites of padding on each side, the legalizer moves those cells alone, and
their nets are routed again (flow/eco_routing.tcl).

Release run of adaa293
----------------------

A clean clone of adaa293 into an empty build folder, started at 06:31.

**rng_channel.** Placement 06:33, tree 06:35, global route 06:39,
detailed routing clean at 07:07 (12,290 markers to 0 in seven passes, then
three antenna rounds: 53 nets, 9, 1, 0), ECO stage 07:16, final 07:18.

.. list-table:: The channel's ECO stage (its own extraction, scaled)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup, slow
     - -0.096 ns
     - -0.039 ns
   * - worst hold, fast
     - -0.007 ns
     - +0.032 ns
   * - delay cells
     -
     - 8, among them u_range_nco/aid_rate[20]/SCD (0.075 ns)
   * - router markers
     -
     - 0 (16 cells changed, 34 nets), then one antenna pass, 0

Sign-off of the channel, from the run's own pending file:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 95 s
   PASS  lvs          10 of 10 items passed, 262 s
   PASS  routing      6 of 6 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 333 s
   PASS  gatesim      22 of 22 items passed, 429 s
   PASS  ir           2 of 2 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 643 s
   PASS  drc          3 of 3 items passed, 815 s
   figures: ... cell_area_um2=4.9353e+05 wire_length_um=1.7438e+06 power_mw=36.493
     period_ns=5.555 setup_slack_ns=0.004846 hold_slack_ns=0.004824 timed_endpoints=20871
   SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the first release build of the channel that passes sign-off.

The run's project scripts come after the top, so they did not run. After
the run was stopped, scripts/scan_shift.sh rng_channel on this build's
final netlist gave ``SCAN PASS: 4 chains, lengths 837 837 837 835``.

**rng_top.** Placement 07:21, tree 07:27, hold in shift 07:28. Detailed
routing then ran its 16 passes, slowed by the scratch builds and the
second release run beside it, until 09:01:

.. code-block:: text

   21703 9039 8735 2057 774 636 525 435 245 235 77 77 40 40 20 20
   router markers after detailed routing 19

The markers sat at the same spot of the estimator. The spot rounds made
it worse:

.. code-block:: text

   spot 1: 19 markers, 113 cells within 5 um padded by two sites
   eco spot_1: 111 cells new, resized or moved, 285 nets to route, 285 wires removed
   (passes) 9400 2441 2042 841 629 504 423 376 304 ... 65 46 46 46
   eco spot_1: router markers 46
   spot 2: 46 markers, 54 cells within 5 um padded by two sites
   eco spot_2: 0 cells new, resized or moved, 0 nets to route, 0 wires removed
   (passes) 73 73 73 73 72 72 72

A round starts the router's schedule again: 285 nets routed anew in a spot
that was already full went from 9,400 markers to 46 in sixteen passes,
where the first route had been at 19 and falling. The second round had
nothing to move, since the first had already spread those cells, and its
router, with no net to route again, left 72. The run was stopped by hand
at 09:43 during that round, to free its twelve threads; the top has no
sign-off run.

Scratch builds of the top's route stage
---------------------------------------

**The stalled top of 62d13fd again.** The route stage of adaa293 at six
threads on the tree stage's database of the release run of 62d13fd, with
that run's channel, from 06:31 to 07:44. Its passes match that run's to
the marker (20,697, 8,189, ..., 98, 97, 97) and then reach 0 in the
thirteenth pass, so the spot rounds did not run. The stall of that run
was three passes long, not a stall for good.

**Spot rounds on a given report.** On that routed top, the spot rounds
read the stalled run's report of its tenth pass (97 markers) in a session
of their own, at six threads, then three:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Round 1
     - Round 2
     - Round 3
   * - cells only (adaa293)
     - 82 cells padded, 80 moved, 205 nets; 6,557 to 4 markers, all four on Metal5 over the FIFO SRAM
     - no cell within 5 um; 4 to 6
     - no cell; 6 to 8
   * - cells and the markers' nets (020bfa8)
     - 82 cells, 35 nets; 211 nets; 6,663 to 0 in 15 passes
     -
     -

These rounds start from a route that is already clean, with markers that
are no longer there, so they test the code and the effect of the moves,
not a real stall.

Flat probe
----------

scripts/flat_timing.tcl at two threads on the top of the release run of
24ca586 (record Release run with the top's pin skew in the channel's
constraints) with the channel of the release run of adaa293 inside: FLAT
PASS in both modes at both corners. Setup at the slow corner reads 0.000
ns on the top's own worst path and +0.005 ns inside each channel
(rate_rate[31] into rate_tap[26]), as the channel's own run does; hold
reads +0.007 ns at the fast corner (u_estimator record into the FIFO
SRAM's A_DIN) and +0.152 ns at the slow one. This is a probe, not a
build: that top was built against the channel of 24ca586.

Placement probe on the column's density
---------------------------------------

The top's place stage of 430f3be at two threads on the floorplan of the
release run of adaa293, with the global placement density target at the
starting utilization plus 0.10 (0.624) in place of plus 0.19 (0.714).
Standard cells whose centres lie in the east column, in 40 um bins:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cell area in the column
     - Fullest bins
     - Worst setup, placed
   * - release run of adaa293 (0.714)
     - 353,940 um2
     - 1.01 at (2960, 840), 0.99, 0.97, 0.94 um
     - 0.000 ns
   * - probe (0.624)
     - 351,604 um2
     - 1.01 at (3040, 240), 1.01, 0.96, 0.95 um
     - -0.048 ns

A lower target does not thin the column: its rows near the channels' east
pins fill as before and setup loses 0.048 ns. The probe was not taken
further. The placed database of the release run of adaa293 gives the
same cell area in the column, to the last digit, as that of 62d13fd.

Runs stopped before their end
-----------------------------

**Release run of 020bfa8.** A clean clone of 020bfa8 (spot rounds with the
markers' nets, after 16 passes) into an empty build folder, started at
08:48 beside the run of adaa293. Its channel gave SIGNOFF PASS
rng_channel, 29 passed, with the same figures as the run of adaa293
(setup 0.004846 ns, hold 0.004824 ns, cell area 4.9353e+05 um2). Its top's
detailed routing repeated that run's passes to the marker (21,703, 9,039,
..., 40, 40, 20, 20) and left 19 markers after its 16 passes. Its first
spot round padded 113 cells and routed 291 nets again, the markers' 16
nets among them; the router went 9,475, 2,363, 1,987, 837, 670, 545, 466,
427, 396 in its first nine passes. The run was stopped by hand at 12:43,
in that round, so that the session could end with no run going. It has
no result for the top.

**Scratch route stage of ff6fd99.** The route stage of ff6fd99 (64 passes,
then spot rounds) at four threads on the tree stage's database of the
top of the run of adaa293, with that run's channel, started at 09:43. Its
passes repeat that run's to the marker: 20 markers after its sixteenth
pass, where that run's detailed routing ended. It was stopped by hand at
12:43, in its seventeenth pass, for the same reason. Whether 64 passes
clear the spot on this top is therefore not known.

Both runs' late passes use about one thread each: the markers lie in one
region, so the 15-core machine ran at a load of about 2 while they ran.
