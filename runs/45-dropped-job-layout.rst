Layout of the dropped-job repair
================================

This record holds the runs that laid out both levels again after the
fold bank's read refusal (design review P4), with the repairs of design
review P1 to P3, and the changes of ``make signoff`` and of the flow that
went with them. Threads were pinned as in the flow. Times are the
machine's clock.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 0681db6
     - ``make signoff`` removes every file that a verdict is read from before it starts, and a verdict whose file is not newer than the start stamp fails
   * - 761f43c, a34d121
     - the top's tree stage groups the loads of scan_en and scan_mode by halving their box and splitting at gaps over 500 um, with a sg13g2_buf_16 on groups over 1 mm across and at the port; the route stage's checksum lists flow/eco_routing.tcl
   * - ace572d
     - the jobs run's last phase: the reads of a job dropped at a swap, with a range NCO that steps one bin per output
   * - a80c796
     - rng_fold_bank refuses a read after a refused read, up to the next read of bin 0
   * - ef78c6f
     - the channel's ECO stage puts a repeater beside each weak driver on a failing setup path before it sizes cells
   * - eed3a44
     - the swap reads phase runs on channel 0 as well, and the channel's bench gets the jobs run
   * - df39067
     - the top's ECO rounds are make targets of their own, so that a stopped run starts again from the last round that changed (committed while the run below was in its functional round; that run used the single recipe)

Testbench
---------

On the RTL before a80c796 the jobs run fails in its last phase, and only
there; the other eleven runs pass:

.. code-block:: text

   BENCH FAIL: 808548.0 ns: swap reads: channel 1, interval 0x0001 (389 outputs), whose bank the job of interval 0 reached after its refused read at output 978: sum_i 764468/776444 ...

With a80c796 the top's bench passed 17 of 17 items, twelve runs, and the
channel's bench passed, before and after the phase was repeated on channel
0. The channel's CI mutant run of 702ddd9 left two rng_fold_bank mutants
alive (104, the refusal kept up for reads of bin 0 too, and 17, refused
reads accepted), because the channel's bench, which acts on channel 0, had
no jobs run. With eed3a44 ``signoff run signoff/rng_channel.toml --only
bench,mutants -j 3`` caught both in test=jobs (29 of 30, 19 of 20 control
mutants), and the twelve runs took 28.9 s together (30.6 s for the top's
bench). CI of eed3a44 then read 96.7% and 95.0% in the channel (survivors:
u_reset_sync_quarter.stage1 without reset, one carrier word strobe term)
and 90.0% and 75.0% at the top, with the survivors of CI of 702ddd9.

make signoff after a failed build
---------------------------------

The verdict script was run alone on a build folder that held a passing
log for each of its 16 verdicts, written by hand as stand-ins for an
earlier run, with the start stamp touched one second later. Every verdict
failed, and with the stamp set an hour back every one passed:

.. code-block:: text

   FAIL rng_channel sign-off   older than this run's start: .../build/signoff/rng_channel.log
   ...
   FAIL floorplan rng_top      older than this run's start: .../build/top/reports/check_floorplan.txt
   make signoff: FAIL

``make signoff RTL_DIR=/tmp/no_rtl`` then ran on a clean clone of a34d121
with the same stand-in files, so that both levels' synthesis failed at
once. The target removed the stand-ins, went on past the failed build and
ended:

.. code-block:: text

   make: [Makefile:215: signoff] Error 2 (ignored)
   FAIL rng_channel sign-off   no verdict in .../build/signoff/rng_channel.log
   FAIL rng_top sign-off       no verdict in .../build/signoff/rng_top.log
   FAIL flat func slow         FLAT FAIL: no top netlist at build/signoff/rng_top/layout/final.v
   FAIL scan shift rng_channel SCAN FAIL: no channel netlist at .../build/signoff/rng_channel/layout/final.v
   FAIL four-state             XPROP FAIL
   FAIL IR split               IR SPLIT FAIL
   FAIL floorplan rng_channel  no verdict in .../build/channel/reports/check_floorplan.txt
   make signoff: FAIL
   make: *** [Makefile:216: signoff] Error 1

make exited 2. The four-state check failed there because it reads the
same empty RTL folder.

rng_channel
-----------

The channel was built from synthesis by ``make channel-views top-synth``
from 03:03 (working tree with the fold bank's change, which is a80c796's
RTL), to views at 03:48. ``make signoff`` of a80c796 started at 03:48.
Its channel sign-off run failed one check:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 400 s

At the slow corner clk_fast read -0.062 ns on the carrier NCO's rate paths
(rate_rate[31] into rate_tap[30] through sg13g2_nand3_1 and sg13g2_xnor2_1
cells on long nets) and clk_half -0.213 ns into the SRAM's A_MEN:

.. code-block:: text

   7   0.0751   1.0348   0.8879   11.1500 v u_fold_bank/_2390_/Y (sg13g2_nand3_1)
   2   0.0400   0.0858   0.4126   11.5626 v u_fold_bank/wire1447/X (sg13g2_buf_8)
   3   0.0618   0.9759   0.8025   12.3651 ^ u_fold_bank/_2392_/Y (sg13g2_o21ai_1)
   2   0.1139   0.1402   0.4343   12.7994 ^ u_fold_bank/u_pong_i/wire1444/X (sg13g2_buf_8)
                                  -0.2132   slack (VIOLATED)

The ECO stage had sized eight cells and read -0.054 ns in the resizer's
view, and -0.350 ns (clk_half) and -0.093 ns (clk_fast) on its own
extraction after routing. The kit has no larger sg13g2_nand3, sg13g2_nand4,
sg13g2_o21ai or sg13g2_xnor2. The run was stopped at 03:58, with the top
in its tree stage, and the ECO stage was tried on copies of the routed
channel at four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup repair
     - Stage's extraction after routing
   * - a
     - the route stage's sequence (unbuffer, sizeup, swap, clone, split) in place of sizing and pin swaps
     - same moves as the flow (8 resized, 11 pin swaps); clk_half -0.350, clk_fast -0.093 ns
   * - b
     - sizing, then a second pass with buffering at a 0.1 ns margin
     - stopped with RSZ-0074 (no tree from the global routes for u_interval_control/_0889_/Y)
   * - c
     - repeaters after sizing
     - 4 repeaters, on the A_MEN path only; stopped, since sizing had hidden the carrier NCO's paths
   * - d
     - repeaters (sg13g2_buf_4 beside each driver whose edge is over 0.5 ns on a path short of the margin), then sizing
     - 22 repeaters, 0 markers; clk_fast +0.121, clk_half +0.039, path delay +0.004, hold +0.029 ns

ef78c6f puts trial d into the flow. ``make signoff`` of ef78c6f started at
04:27 in the same folder, so the channel ran again from its ECO stage (22
repeaters, 89 cells new, resized or moved, 203 nets, 0 markers, as in
trial d) and gave:

.. code-block:: text

   SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.141 ns (slow), hold +0.005 ns (fast, both modes), DRC 0, LVS
clean, gate-level runs 22 of 22, bench 16 of 16, mutants 93.3% and 90.0%,
lines and branches 100% and 98.6%, IR drop 0.169%, power 36.91 mW, cell
area 497,893 um2, clock slew 86 ps, port skew 0.343 ns.

rng_top
-------

The top ran from its scan stage in ``make signoff`` of ef78c6f, on the
new channel views: scan stage at 04:37, placed at 04:40 (its synthesis,
of the same RTL, had run at 03:04), clock tree and hold-in-shift stages by
04:47, route stage to 06:12.

The tree stage's new grouping gave scan_en and scan_mode 562 sg13g2_buf_4
and 3 sg13g2_buf_16. The longest nets are the two that cross from the
port to both clusters, each driven by a sg13g2_buf_16 beside its port
(scan_mode 4.2 mm and scan_en 3.7 mm across their boxes, three and two
loads); every other group is at most 1.5 mm across. On the placed
database of the previous build, grouping along bands had left groups of
3.4 to 4.2 mm at three levels.

The column is full. Cell area over row area in 50 um bins of the column,
on the placed database and with the tree in (5_cts_shift.odb):

.. code-block:: text

   x (um)         2950  3000  3050  3100  3150      (placed, then with the tree)
   y 1200 um        91    76    78    90    71       103   101    93   102    82
   y 1150 um        87    83    74    74    74        93    98    99    91    85
   y 1000 um        80    77    78    68    71        93    92    96    82    74
   y  950 um        87    82    83    84    82        98   103    96    94    87

East of x 2,900 um the cells take 69.0% of the rows once placed and 80.0%
with the tree and the shift-mode hold buffers in. The estimator's spot at
(3050 to 3100, 600 to 650) um, held to 55% during global placement,
holds 52 to 61%.

Global routing left no overflow. The route stage's repair read clk_fast
-0.356 ns (u_estimator/component_running[7] to scan_out[3], a scan path
in the functional mode) and clk_quarter -0.508 ns (the lockup latch
scan_lockup_0_0 into u_estimator/g_channel[3].component_value[9]), paths
of the kind that passed after detailed routing in records 43 and 44.
Detailed routing, markers after each pass:

.. code-block:: text

   23176 10057 9236 1994 1069 633 480 424 301 293 110 42 16 16 1 1 0

It was clean in its 17th pass (22 in record 43). The flow's extraction
then read clk_fast +0.520, clk_quarter +0.527 and hold -0.278 ns
(clk_quarter, fast), with 143 antenna nets for the ECO stage.

The ECO stage's functional round found 6 nets over the slew and
capacitance margin (17 in record 44), resized their drivers, kept four
that would move 45 to 353 um in their cells with a buffer for their far
loads, inserted 87 hold buffers and 203 diodes: 296 cells new, resized or
moved and 354 nets to route.

Its detailed routing, markers after each pass:

.. code-block:: text

   9562 2901 2496 1468 1214 909 642 560 533 449 133 131 90 67 67 63 63 63 17 10 4 4 0

In record 44 the same round (332 cells, 425 nets) read 10128 2745 2396 1473
1131 998 826 759 656 397 and reached 0 in its 28th pass. Here the ninth
pass alone took 18 minutes. After it the markers lay at (2950 to 3050,
1,200 to 1,300) um and at (3000 to 3050, 950 to 1,050) um, 351 of 533 on
Metal2, on the nets of the register file's and the range loop's registers,
the links' dump registers whose drivers the round resized, and a
balancing buffer of the clock tree. The round edits a column whose rows
are full almost everywhere (above), so it is not the register file's spot
alone that slows it. The round's detailed routing was clean in its 23rd
pass, at 08:32 (from 06:22), with 13 antenna nets left of 143. Its first
antenna pass placed 13 diodes and routed 114 nets again (markers 1156,
181, 168 in its first passes); it stood at 42, 29 and 29 markers in its next passes when make signoff was stopped at 08:47 so that the work could land. The round had not written its database, so the top has no GDS, sign-off run or run of the project's scripts in this record.

What was not run
----------------

- The top's ECO stage did not end, so the top has no GDS, no sign-off run
  and no run of the project's scripts in this record; ``make signoff`` of
  ef78c6f did not reach its verdict lines.
- No clean-checkout release run was started: the top's ECO stage alone
  takes longer than the time left in the session.
- The gate-level runs of the top's repaired RTL were not run in this
  record, and the channel's gate-level runs of the jobs run were not run
  (its sign-off ran before eed3a44).
- Soft reset of a channel drops its job too. The channel answers every
  read with the error bit while its core is in reset and zeroes both banks
  after it, so the job's reads still in flight leave no sums behind; this
  follows from the Interface and the RTL, and no bench run drives a soft
  reset during a job's reads.
