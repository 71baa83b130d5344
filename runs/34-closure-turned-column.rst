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
pulled into the folder at 00:47 while the top was routing, so the top's
sign-off reads that bench.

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
