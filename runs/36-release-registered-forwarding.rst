Release run with registered forwarding
======================================

This record holds the clean-checkout run of ``make signoff`` of this
session: both levels built from a clone of the repository into an empty
build folder, the sign-off command at each level, and the project's own
scripts on the netlists and parasitics that the command wrote. Threads
were pinned as in the flow: four for every stage, eight for detailed
routing and for the sign-off command.

The run
-------

The clone was made at 222dd00 (the fold bank's registered forwarding) and
``make signoff`` started at 04:06. It was stopped twice while the channel
was in global routing and at the start of its detailed routing, to take in
the make rules of cb49b35 and f82aee6 (the ECO stage added and taken out
again), and started again in the same folder; every finished stage was up
to date by content at each start. The later commits up to 1385a19, which
change only the top's scripts, were pulled into the folder before the top
reached the stages that read them (the top's tree stage started at 05:32,
its route stage at 05:39). The commits after 1385a19 change pending rows,
documents and records, and no stage's inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - rng_channel placement
     - 04:08
   * - rng_channel global route
     - 04:19
   * - rng_channel detailed route (eight passes)
     - 05:27
   * - rng_channel views
     - 05:29
   * - rng_top placement, tree, hold in shift
     - 05:32, 05:39, 05:39
   * - rng_channel sign-off
     - 05:50
   * - rng_top detailed route, 0 markers after 39 passes
     - 08:41
   * - rng_top antenna round (not kept), finishing, sign-off, project scripts
     - run to the end of make signoff

The channel's sign-off in the run read the pending rows of 1385a19 and
gave SIGNOFF FAIL with 22 checks passing: the electrical check failed only
because nothing failed any longer under its pending row. With the rows of
583ca21 the same databases give SIGNOFF OPEN with 23 checks passing
(signoff run signoff/rng_channel.toml -j 8 --record, in the same folder).

rng_channel
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record Closure on the turned column
     - This run (222dd00)
   * - setup, slow corner
     - -1.247 ns, 35 endpoints
     - -0.677 ns, 3 endpoints
   * - hold, func, fast corner
     - -0.354 ns, 72 endpoints
     - -0.168 ns, 47 endpoints
   * - hold, shift, fast corner
     - -0.206 ns
     - -0.127 ns, 46 endpoints
   * - global route overflow
     - 94 edges
     - 45 edges
   * - router markers after eight passes
     - 1,285
     - 1,134
   * - sign-off routing: rule markers, shorts in the net trace
     - 1,285, 612
     - 1,093, 568
   * - DRC
     - 188
     - 154
   * - LVS shorts
     - 35
     - 27
   * - antenna nets
     - 134
     - 125
   * - clock slew, typical
     - 271 ps on 8 pins
     - 165.7 ps on 8 pins
   * - port skew, clk_half
     - 0.533 ns
     - 0.445 ns (passes)
   * - capacitance
     - 333.7 fF
     - 294.8 fF (passes)
   * - IR drop VDD, VSS
     - 0.329%
     - 0.318%, 0.117%
   * - power on the workload
     - 36.39 mW
     - 35.94 mW
   * - cells after synthesis, standard cell area routed
     - 25,850, 500,290 um2
     - 25,496, 491,739 um2
   * - gate-level runs, coverage, mutants
     - 22 of 22, 100 and 98.6%, 93.3 and 95.0%
     - 22 of 22, 100 and 98.6%, 93.3 and 95.0%

The sign-off command's lines::

    OPEN  slack        37 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.67686 ns (at least 0), u_fold_bank/forward_select[0]$_DFF_PN1_/Q to u_channel_port/stat_saturated$_DFF_PN0_/D; 3 of 6920 endpoints miss, by 1.464 ns in all
      fail hold/func/fast_1p32V_m40C: -0.16768 ns (at least 0), scan_in[1] to u_halfband/outer_in_phase[2]$_DFF_PN0_/SCD; 47 of 6915 endpoints miss, by 2.3 ns in all
      fail hold/shift/fast_1p32V_m40C: -0.1273 ns (at least 0), u_halfband/pair_in_phase[6]$_DFF_PN0_/Q to u_halfband/odd_in_phase[76]$_DFF_PN0_/D; 46 of 6915 endpoints miss, by 2.197 ns in all
    PASS  electrical   19 of 19 items passed
    OPEN  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 165.72 ps (at most 150), u_channel_port/readout_address[2]$_DFF_PN0_/CLK; 8 of 3348 pins over
    SIGNOFF OPEN rng_channel (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks

The setup miss that is left starts at the registered select and runs
through the 33-bit adder, the saturation flag and the sticky and pending
logic into the channel port's stat_saturated. The routing spot stays where
it was (record Hold repair before routing, section Channel routing with
registered forwarding).

rng_top
-------

The top's global route left no overflow, and its antenna repair on the
global routes went from 147 nets to 5 with 107 diodes. The shift-mode hold
stage inserted 116 buffers on 120 endpoints, and each record port got its
delay cell (33). Detailed routing reached 0 markers after 39 passes
(record Closure on the turned column: 22), and 102 nets broke the antenna
rule (was 162). The antenna round inserted 124 diodes, its routing started
again from 10,312 markers although the fill no longer goes in before
routing, and it ended its 12 passes at 61 markers, so the route before it
stands (stage log: "antenna round not kept").

.. list-table::
   :header-rows: 1

   * - Figure
     - Record Closure on the turned column (33d79b8)
     - This run (1385a19)
   * - setup
     - passes
     - passes in every mode and corner
   * - hold
     - rec_data -0.102 ns (slow); shift ring segment -0.120 ns (fast); FIFO SRAM -0.008 ns
     - -0.014 ns, 6 endpoints, func and shift fast (epoch_count into estimator scan inputs)
   * - clocks
     - clock slew 201 ps on scan_lockup_0_0
     - pass (16 of 17 items; the 17th is the stale pending row)
   * - electrical
     - 309.2 fF on one register output
     - slew 2.718 ns on 2 pins, 317.3 and 304.8 fF on 2 pins
   * - antenna nets
     - 162
     - 102
   * - DRC
     - 752
     - 616
   * - IR drop VDD, VSS
     - 0.28%
     - 0.262%, 0.285%
   * - power
     - 155.06 mW
     - 153.19 mW
   * - gate-level
     - 3 of 22 (tool limit)
     - 3 of 22 (the same failures: channel 1's first record, one ring read)

The sign-off command's last line::

    SIGNOFF FAIL rng_top (not signed off): 22 passed; failed: clocks; open: gatesim, antenna, drc, lvs, slack, electrical, levels

The project's scripts, as make signoff ran them::

    FLAT func slow setup_wns -0.676 hold_wns 0.107      FLAT FAIL: setup
    FLAT func fast hold_wns -0.097                      FLAT FAIL: hold
    FLAT shift slow setup_wns 6.943 hold_wns 0.107      FLAT PASS
    FLAT shift fast hold_wns -0.093                     FLAT FAIL: hold
    CLOCKS FAIL: DOMAIN_SKEW, CROSSING_SKEW, SPREAD     (slow)
    CLOCKS PASS                                          (fast)
    SPREAD FAIL slow 1.086 ns, limit 0.700 ns
    SPREAD PASS fast 0.517 ns, limit 0.700 ns
    SCAN PASS: 4 chains (rng_channel), SCAN PASS: 20 chains (rng_top)
    XPROP PASS

Both floorplan checks pass. make handoff-check was not run on this build.
