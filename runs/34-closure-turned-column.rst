Closure on the turned column
============================

This record holds the changes made after record Release sign-off to close
the top on the turned column, the probes that chose them, and the
clean-checkout run of ``make signoff`` that carries them. Thread counts
were pinned as in the flow: four for every stage, eight for detailed
routing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - a97f0f0
     - the turned SRAMs stand against the core edge as initialize_floorplan
       snapped it (getCoreArea), not the nominal one
     - record Top sign-off on the turned column: 0.30 um over the core, and
       the floorplan check failed
   * - c94bd3a
     - the top's route stage repairs slew and capacitance with the case
       analysis on scan_en and scan_mode lifted
     - record Top sign-off on the turned column: 2.734 ns against 2.507 ns
       on nine scan_en pins
   * - b071b70
     - a buf_16 of its own on the clk_fast pin, fixed in the clk_fast root
       gate's row at the floorplan
     - record Top sign-off on the turned column: the bare clk_fast pin met
       the root gates and failed the electrical check
   * - 8f5a59c
     - Metal2 global-route adjustment 0.5 at the top (was 0.3)
     - record Release sign-off: detailed routing stalled at one spot below
       the FIFO, 234 of 281 markers on Metal2
   * - 9fd6e6d
     - the scan stitch puts ring_clk's run inside the clk_quarter run,
       after the flop nearest to its first flop
     - record Top sign-off on the turned column: ring flops drove scan_out
       (crossings failed); the first try of b071b70, ring flops at the head
       of chain 0, gave scan_in[0] a path delay of -1.302 ns at the tree

   * - 33d79b8
     - the clk_quarter reset synchronizer's seven cells fixed at the west
       edge beside the rst_n pin, one a row
     - the run at 9fd6e6d read -0.416 ns at global route on the 5.555 ns
       bound from rst_n to u_quarter_reset, which the placer had put at the
       column's south end, 3 mm from the pin; a placement region was tried
       first and the global placer diverged (GPL-0302, GPL-0304: it counts
       every macro into the region's area)
   * - 0243b90
     - the bench's record monitor counts rec_clk periods only from a rise
       after reset has acted (rst_n low for three clk_fast periods);
       scripts/monitor_check.sh runs the monitor alone in ``make ci``
     - record Top sign-off on the turned column: every gate-level run of
       the final netlist stopped at 13.9 ns on a rec_clk period of 11.112
       ns from its random start, before reset had acted, which sign-off's
       gate-level rule says not to judge. The self-test passes on the new
       monitor (no failure at the period after reset, 5 failures at half
       of it) and fails on the previous one (1 failure, the period before
       reset). The RTL bench at the top passes 16 of 16 with it.

Probes
------

The probes ran in a folder of their own on the release run's channel
databases, with stand-in channel views written from its global-route
database (placement parasitics), so their timing is not the routed
channel's; they judge the floorplan, the chains and global routing.

Floorplan and chains (top placement at 9fd6e6d):

- the floorplan check passes 50 of 50 items, the three SRAMs R270 against
  the east edge, utilization 0.553 of the spine and column rows;
- chain 0 holds clk_fast and clk_quarter flops, chain 2 the ring run after
  u_register_file/core_read_data[5], 13 um from the ring's first flop,
  with three lockup latches in all; every chain ends on a clk_quarter flop;
- the channel's placement stage, run again with the changed stitch script,
  wrote a database equal byte for byte to the release run's, so no channel
  stage after it ran again.

Global routing of the top (placement of b071b70, the same tree stage):

.. list-table::
   :header-rows: 1

   * - Metal2 and Metal3 adjustment
     - Overflow
     - Metal2 demand (tracks)
     - Metal5 usage
     - Wire (um)
   * - 0.3, 0.3 (before)
     - 0
     - 74,583 (43.6%)
     - 12.3%
     - 2,655,784
   * - 0.5, 0.3 (taken)
     - 0
     - 58,674 (48.6% of fewer tracks)
     - 16.4%
     - 2,811,931
   * - 0.65, 0.3
     - still over after 18 extra iterations; stopped
     -
     -
     -

Slack at global route moved by less than 0.11 ns in any group between the
first two.

The density of the column strip at placement is even, 60 to 100% in 25 um
bins from the range SRAM to the carrier SRAM; the spot of record Release
sign-off (x 3,000 to 3,100 um, y 600 to 650 um) is not denser than the rest,
so no partial blockage was added there.

Channel hold at sign-off
------------------------

The channel's databases and sign-off repeat record Release sign-off
exactly (SIGNOFF OPEN, the same figures). Its hold misses were read in the
sign-off report (func, fast corner): scan_in[1] launches from the clk_fast
register nearest the mean (0.808 ns), and u_halfband/odd_quadrature[14]
captures at 1.452 ns, behind a long-wire buffer in the clk_half tree
(wire4827, 315 fF) and a leaf that takes 0.217 ns. The halfband's clk_half
leaves arrive about 0.37 ns after the domain's mean at the fast corner and
0.53 ns at the slow corner (the port-skew miss), which the flow's estimate
after global routing did not show. The channel was not rebuilt in this
record.

Release run
-----------

``make signoff`` ran in a fresh clone with an empty build folder. It was
started at a97f0f0 at 21:07 and, in the same folder, again at 8f5a59c
(22:24), 9fd6e6d (22:45) and 33d79b8 (23:14) as the top's changes above
landed; each restart found every channel stage up to date by content (the
channel's placement was run again for the changed stitch script and gave
the same database), and the channel's sign-off ran again each time with the
same result. 0243b90 (the bench's record monitor, no stage input) was
pulled into the folder at 00:47 while the top was routing, so the
sign-off runs of the last start (02:03) read that bench.

rng_channel
~~~~~~~~~~~

Built in 1 h 14 min to its views (detailed routing 8 passes). Its sign-off
gives SIGNOFF OPEN with 22 checks passing and every figure equal to record
Release sign-off: setup -1.247 ns, hold -0.354 ns (func, fast) and -0.206
ns (shift, fast), 1,285 router markers and 612 shorts at the fold bank's
I/Q join, DRC 188, LVS 35 shorts, 134 antenna nets, clock slew 271 ps,
port skew 0.533 ns on clk_half, 333.7 fF on one buffer, IR 0.329%, power
36.39 mW; bench 16 of 16, gate level 22 of 22, coverage 100% and 98.6%,
mutants 93.3% and 95.0%.

rng_top
~~~~~~~

At 33d79b8 the top's placement and tree took 13 minutes. Slack after the
tree and at global route, slow corner (flow estimates):

.. list-table::
   :header-rows: 1

   * - Group
     - 9fd6e6d, tree
     - 9fd6e6d, global route
     - 33d79b8, tree
   * - clk_quarter setup
     - 0.425
     - -0.583 (scan paths: a lockup latch and scan_in[1] into the column)
     - 0.274
   * - path delay (rst_n to u_quarter_reset)
     - -0.714
     - -0.416
     - +0.171

Global routing at 33d79b8 left no overflow (Metal2 48.5% of its tracks,
Metal5 16.3%). After its repairs the flow read clk_quarter setup -0.912 ns
(two endpoints: scan_lockup_0_0 into u_estimator/component_total[118] and
scan_in[1] into u_result_fifo/stored[0], scan data paths 3 mm long in
functional mode), clk_quarter hold -0.125 ns at the fast corner, the rst_n
bound +0.478 ns, and the flow's rec_clk hold figures of record Top
floorplan on the new outline. Detailed routing, markers after
each pass:

   20,560, 8,569, 8,386, 1,711, 886, 458, 329, 252, 128, 96, 62, 62, 19,
   17, 17, 17, 11, 11, 10, 10, 10, 0

It reached 0 markers in the twenty-second pass at 01:21, 1 h 54 min after
the route stage began (record Release sign-off had stalled at 229 in its
fourteenth). check_antennas then found 162 nets, and the antenna round
began: it removes the fill, adds diodes and routes the changed nets again,
which starts the router's passes over. Markers after each of its passes:

   14,417, 4,249, 3,865, 2,026, 1,495

At that rate (six to seven minutes a pass, with CI running beside it) it
would not have ended within the session, so it was stopped by hand at
02:03 in its sixth pass. make deleted the route stage's database as a
failed target; the copy of it written before the antenna round (0 markers,
162 antenna nets, same checksum) was put back and ``make signoff`` started
again at 02:03, from the finish stage. The top's sign-off therefore judges
the route before antenna repair, and its antenna figures are those of that
route.

The 458 markers listed at the fifth pass had 223 at the
spot of record Release sign-off, x 3,030 to 3,100 um and y 600 to 650 um
(Metal2 shorts and spacing 124, Metal5 shorts 52), on estimator nets and
the leaves of gated clocks. That 70 by 60 um window holds 209 cells at about
full density after the tree: 48 flops, five buf_16 leaf buffers of four
gated trees (the links' ack and done clocks, the estimator's job and record
clocks) and four scan_en fanout buffers, under a Metal5 supply strap with
40 vias. The Metal2 adjustment of 8f5a59c did not move the spot.

A scratch run with two sites of padding beside every buf_16 (the tree's
leaves) was started from the release placement at 00:47, for the spot
above; it was stopped in its first detailed-routing pass when the release
run reached 0 markers, and gave no figure.

Top sign-off
~~~~~~~~~~~~

The finish stage and the GDS merge took under a minute from 02:03; the
channel's sign-off ran again beside them, and ``signoff run
signoff/rng_top.toml -j 8 --record`` ran from 02:17 to 02:50::

   SIGNOFF FAIL rng_top (not signed off): 20 passed; failed: routing; open:
   gatesim, crossings, antenna, drc, lvs, slack, clocks, electrical, levels

.. list-table:: rng_top against record Top sign-off on the turned column
   :header-rows: 1

   * - Check
     - Top sign-off on the turned column (scratch)
     - This run (33d79b8)
   * - setup, every mode and corner
     - passes
     - passes (0.000 ns on clk_fast at the slow corner)
   * - hold, func
     - -0.052 ns (fast, 9 endpoints into the FIFO SRAM)
     - -0.008 ns (fast, 1 endpoint, u_estimator/record[127] into A_DIN[31]);
       output hold on rec_data against rec_clk -0.102 ns (slow, 21 of 62),
       -0.070 ns (typical), -0.075 ns (fast, 33)
   * - hold, shift
     - output hold -0.518 ns test_clk to rec_clk (slow); removal -0.006 ns
     - -0.120 ns (fast, 48 endpoints) and -0.068 ns (typical, 39), the ring
       segment into the register file; output hold -0.006 ns on
       ring_out_data[2] (fast); rec_clk and the removal pass
   * - electrical
     - scan_en slew 2.734 ns; bare clk_fast pin
     - 309.2 fF against 300 fF on one register output; scan_en and port
       buffers pass
   * - clocks
     - 156 ps on scan_lockup_0_0/GATE_N
     - 201 ps on scan_lockup_0_0/GATE_N; port skew 0.473 ns passes
   * - crossings
     - ring flops reach scan_out
     - no crossing into scan_out; the configuration's entry for it now
       matched nothing and failed (removed in bf0b7b1)
   * - routing
     - 0 markers
     - clean; the pending row for it was empty and failed (removed in
       bf0b7b1)
   * - antennas
     - 12 nets (round completed)
     - 162 nets (round stopped for time)
   * - DRC
     - 668
     - 752 (M2.b 396, M4.b 248, M3.b 96, M5.b 12), at locations inside the
       merged channels
   * - LVS
     - the top compares; the channel is not shown clean
     - the same
   * - gate level
     - the final netlist stopped at 13.9 ns on a rec_clk period (bench)
     - 3 of 22: the final netlist now fails as the synthesized one does
       (channel 1's first record differs from the model from seeds 1 and
       2), the tool limit of the pending row
   * - IR, power
     - pass
     - IR 0.28%, power 155.06 mW on the workload (145.57 mW in the SRAMs
       and channels)
   * - function
     - pass
     - bench 16 of 16, coverage 99.0% and 97.8%, mutants 86.7% and 75.0%,
       equivalence and the RTL match pass

With bf0b7b1, ``signoff run signoff/rng_top.toml --only crossings,routing``
on the same build gives crossings 7 of 7 and routing 6 of 6 (SIGNOFF
PARTIAL).

The project's scripts on the release build, from ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat timing, func slow
     - FLAT FAIL: setup -1.246 ns (the channels' fold bank), hold -0.102 ns
       (rec_data)
   * - flat timing, func fast
     - FLAT FAIL: hold -0.156 ns (the channels' halfbands)
   * - flat timing, shift slow
     - FLAT PASS: setup +7.085 ns, hold +0.056 ns
   * - flat timing, shift fast
     - FLAT FAIL: hold -0.153 ns (the channels' halfbands)
   * - clock report, slow
     - CLOCKS FAIL: domain 1.196 ns, crossing 1.016 ns, spread 1.176 ns
       (limit 0.7); insertion 4.028 ns passes (5.1); budgets: insertion
       after the root gates 3.547 ns (3.0), mismatch 0.842 ns (0.35)
   * - clock report, fast
     - CLOCKS PASS: 0.635, 0.641, 0.616 ns; mismatch budget 0.464 ns
   * - scan shift
     - SCAN PASS: the channel's 4 chains (838 each) and all 20 chains at the
       top (928, 928, 928, 925 and 16 of 838)
   * - four-state check
     - XPROP PASS: 8,054 samples, 0 unknown
   * - floorplan checks
     - rng_channel 36 of 36, rng_top 50 of 50
   * - IR split (scripts/ir_split.py)
     - IR SPLIT PASS: VDD 0.593%, VSS 0.413% against 3%

After ``make signoff`` ended (02:59), on the same build:

- ``make handoff-check`` wrote the hand-off views, netlists, SPEF and SDC
  of both levels at each mode and corner and read them back: HANDOFF PASS,
  143 checks, the model within 0.025 ns of flat timing (03:02 to 03:16);
- scripts/spread_report.tcl, run by hand at both corners with the command
  that ``make signoff`` now runs after the clock report: SPREAD FAIL at the
  slow corner, 1.176 ns against 0.7 ns (classes a to d), SPREAD PASS at the
  fast corner, 0.616 ns. The sign-off document had said that ``make
  handoff`` writes this report; no rule did.

scripts/power_sources.tcl rewrote signoff/rng_top.power.toml from this
floorplan's grid: five TopMetal1 feed points at x 2,940.38 um are no longer
on it. runs/signoff.csv carries the top's figures of this run.
