Runs
====

Each row is one build or experiment. Slack is at the slow corner in ns.
Rows up to placement use ideal clocks and placement parasitics; later rows
say which parasitics and which channel views they rest on. Area is
standard-cell area unless marked.

runs/signoff.csv is written by ``signoff run CONFIG --record``: the
channel's rows by record 48-diodes-and-clock-branches (make signoff of
9470d0b), the top's by record 46-repaired-design-signoff (make signoff of
af7cf08).

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 01-channel-first-placement
     - rng_channel
     - placement
     - -3.642
     - -275.9
     - -0.325
     - not run
     - not run
     - 828,976 with SRAMs
   * - 02-setup-repair
     - rng_channel
     - placement
     - -0.646
     - -9.83
     - not recorded
     - not run
     - not run
     - 796,406 with SRAMs
   * - 03-synthesis-script (ABC speed script)
     - rng_channel
     - placement
     - -0.617
     - -7.12
     - -0.447
     - not run
     - not run
     - 436,276 after scan
   * - 04-top-power-grid
     - rng_top
     - power grid (failed, then fixed)
     -
     -
     -
     - not run
     - not run
     -
   * - 05-placement-padding
     - rng_channel
     - placement
     - -0.139
     - -1.52
     - -0.342
     - not run
     - not run
     -
   * - 06-floorplan-check-negative
     - rng_channel
     - checks on altered inputs
     -
     -
     -
     -
     -
     -
   * - 07-placed-both-levels
     - rng_channel
     - placement
     - -0.254
     - -3.718
     - -0.343
     - not run
     - not run
     - 411,096
   * - 07-placed-both-levels
     - rng_top
     - placement
     - -0.243
     - -0.785
     - -0.303
     - not run
     - not run
     - 347,378
   * - 08-top-clock-trunks (first run)
     - rng_top
     - clock tree
     - not recorded
     - not recorded
     - -2.237 before repair (rec_data)
     - not run
     - not run
     -
   * - 08-top-clock-trunks (last run)
     - rng_top
     - clock tree
     - -0.625
     - -5.492
     - 0.063
     - not run
     - not run
     -
   * - 09-top-global-route-fifo (FIFO level with u_channel1)
     - rng_top
     - global route, five iterations
     -
     -
     -
     - 6,309
     - not run
     -
   * - 09-top-global-route-fifo (FIFO at the south end)
     - rng_top
     - global route, five iterations
     - -0.587
     - -3.298
     - 0.067
     - 1,293
     - not run
     - 393,507
   * - 13-top-route (global route, repaired)
     - rng_top
     - global route
     - -0.654
     - -2.432
     - -0.512
     - 0
     - not run
     -
   * - 13-top-route (routed, extracted)
     - rng_top
     - detailed route
     - -0.053
     - -0.128
     - -0.010
     - 0
     - 0
     - 409,579
   * - 10-channel-clock-tree
     - rng_channel
     - clock tree (propagated clocks, hold at the fast corner)
     - -0.088
     - -0.188
     - 0.059
     - not run
     - not run
     - 471,385
   * - 11-channel-global-route (0.65, 0.5, 0.15 reserved)
     - rng_channel
     - global route, stopped
     -
     -
     -
     - 12,190
     - not run
     -
   * - 11-channel-global-route (0.2, 0.05, 0.05, 0 reserved)
     - rng_channel
     - global route, repaired (hold at the fast corner)
     - -0.523
     - -13.3
     - -0.222
     - 0
     - 16,452 after pass 0 (stopped)
     - 475,845
   * - 11-channel-global-route (0.5, 0.05, 0.05, 0 reserved)
     - rng_channel
     - global route, repaired (hold at the fast corner); detailed route running
     - -0.506
     - -12.6
     - -0.197
     - 0
     - 53 after pass 7
     - 475,585
   * - 12-channel-detailed-route
     - rng_channel
     - detailed route, cut in pass 8 by the end of the session; no final database
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 53 after pass 7
     - 475,585
   * - 14-channel-bounded-route
     - rng_channel
     - detailed route, seven passes and one antenna round; finish stage (written SPEF, both corners)
     - -1.693
     - -54.5
     - 0.029 (fast)
     - 0
     - 91 (router), 9 antenna nets
     - 476,353
   * - 15-channel-signoff (sign-off run 2)
     - rng_channel
     - sign-off, every mode and corner
     - -2.515
     - see record
     - -0.033 (slow)
     - 0
     - 36 (router check), 5 (DRC deck)
     - 476,353
   * - 16-channel-port-fence (trial, rejected)
     - rng_channel
     - placement
     - -4.711
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - 17-top-route-routed-views
     - rng_top
     - detailed route, finish stage (written SPEF, both corners)
     - +0.235 (clk_fast)
     - 0
     - 0.002 (fast)
     - 2 gcells
     - 0 (router), 165 antenna nets
     - not recorded
   * - 18-top-signoff (sign-off, and flat timing on its netlists)
     - rng_top
     - sign-off, every mode and corner; flat timing
     - top passes; flat -2.785
     - flat -505.6 (clk_half)
     - -1.748 (shift), -0.020 (func)
     - 0
     - 0 markers, 1 short; DRC 7 of 10 items fail (TM1.a 552, TV1.a 183, TV1.b 1, channel spacing 20)
     - 403,111 (sign-off)
   * - 19-top-antenna-rounds (trial on the top of record 13)
     - rng_top
     - antenna repair after detailed routing, two rounds
     - not timed
     - not timed
     - not timed
     - not run
     - 125, then 16, then 4 antenna nets
     - not recorded
   * - 20-top-gatesim-trace
     - rng_top
     - gate-level runs repeated and traced
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - 21-flow-parasitics-calibrated
     - rng_channel
     - wire capacitance of the routed channel, four sources
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - 22-channel-second-pass (placement, clock tree, global route)
     - rng_channel
     - global route, repaired
     - -0.532 (clk_half)
     - -3.294
     - 0.051 (fast)
     - 4 edges
     - not run
     - 506,662
   * - 22-channel-second-pass (sign-off run 3)
     - rng_channel
     - sign-off, every mode and corner
     - -0.357 (clk_half)
     - -0.599
     - -0.040 (fast)
     - 4 edges
     - 554 markers, 265 shorts; DRC 90
     - 506,662
   * - 23-top-second-channel (checks without DRC; flat timing)
     - rng_top
     - sign-off checks without DRC, function and IR; flat timing
     - top passes; flat -0.626
     - flat -6.587 (clk_half)
     - -0.070 (shift), -0.020 (func)
     - 0
     - passes; DRC not run
     - not recorded
   * - 24-mutant-survivors (function checks, both levels)
     - both
     - bench, coverage, mutants, equivalence on the RTL of 0f466a3
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded

   * - 25-channel-new-outline-trials (scratch, new outline)
     - rng_channel
     - global route (kept build: gap 55%, margin 30%, tree 300 um)
     - -0.179 (clk_half, after repair)
     - -0.546
     - not timed
     - 14 gcell edges
     - not run
     - 488,674
   * - 26-channel-constraints-flat (analysis of records 22 and 23)
     - both
     - routed databases of the previous outline
     - -0.355 flat with the platform Liberty
     - not recorded
     - -0.040 (fast)
     - not run
     - not run
     - not recorded
   * - 27-clean-checkout-signoff, rng_channel (819d8a6)
     - rng_channel
     - sign-off, SIGNOFF FAIL then OPEN
     - -0.849
     - -10.77
     - +0.013 (fast)
     - 22 edges; 1,308 router markers
     - 167
     - 490,151
   * - 27-clean-checkout-signoff, rng_top (79bc587)
     - rng_top
     - first detailed pass, stopped
     - -1.843 (clk_quarter, global route)
     - -8.375
     - -3.110 (rec_clk, fast)
     - 18,180 edges; 108,013 markers
     - not run
     - not recorded
   * - 28-clock-structure-trials (scratch, previous outline)
     - both
     - clock tree, global-route parasitics
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - 29-handoff-readback (previous outline's databases)
     - both
     - hand-off views read back, HANDOFF FAIL (31)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - 30-top-floorplan-new-outline (scratch, new outline)
     - both
     - top detailed route on the turned column, channel global route
     - -0.119 (top, global route)
     - -0.119
     - -1.581 (rec_clk, fast, flow only)
     - 0 (top, turned column); 77,628 and 18,180 flat
     - not run
     - 362,651 (top, placed)
   * - 31-handoff-model (previous outline's databases)
     - both
     - hand-off views read back, HANDOFF PASS (143 checks)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - 32-release-signoff (clean checkout, a3ad279 and f7e5c6e)
     - both
     - channel signed off as OPEN; top stopped in detailed routing (229 markers)
     - -1.247 (channel)
     - -14.37 (channel)
     - -0.354 (channel, fast); top -0.120 (shift, fast)
     - 123 (channel), 0 (top)
     - 188 (channel), 752 (top, inside the channels)
     - 500,290 (channel, routed), 433,600 (top)
   * - 33-top-signoff-turned-column (scratch, a3ad279 floorplan, previous trees)
     - rng_top
     - sign-off run, SIGNOFF FAIL (crossings, clocks)
     - passes
     - 0
     - -0.052 (fast)
     - 0
     - 668 (inside the merged channels)
     - not recorded
   * - 34-closure-turned-column (clean checkout, channel at a97f0f0, top at 33d79b8)
     - both
     - channel as record 32 (SIGNOFF OPEN, same figures); top routed clean in 22 passes, antenna round stopped for time, SIGNOFF FAIL on an empty pending row (removed), setup passes
     - -1.247 (channel); top passes (-0.912 at global route)
     - -14.37 (channel)
     - -0.354 (channel, fast); top -0.120 (shift, fast)
     - 123 (channel), 0 (top)
     - 188 (channel), 752 (top, inside the channels)
     - 500,290 (channel, routed), 433,600 (top)
   * - 35-hold-repair-before-routing (probes on record 34's databases)
     - both
     - ECO stopped by DRT-1010; shift hold scope; lockup latch on a leaf; antenna repair on global routes (172 to 8 nets)
     - not recorded
     - not recorded
     - -0.138 (top shift, fast, extracted)
     - 0 (top)
     - not run
     - not recorded
   * - 36-release-registered-forwarding (clean checkout, 222dd00 to 1385a19)
     - both
     - channel SIGNOFF OPEN (23 pass); top routed clean in 39 passes, SIGNOFF FAIL (22 pass) on a stale pending row, setup passes
     - -0.677 (channel)
     - -1.464 (channel)
     - -0.168 (channel, fast); top -0.014 (fast)
     - 45 (channel), 0 (top)
     - 154 (channel), 616 (top)
     - 491,739 (channel, routed)
   * - 37-eco-and-west-cluster: DRT-1010 probes on record 36's routed top
     - rng_top
     - detailed route after read_db: no error, 0 violations; after extraction in the same session: 21 DRT-1010
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - 37-eco-and-west-cluster: ECO probes on record 36's routed top (repair_design; by driver; antenna pass)
     - rng_top
     - all three routed clean (7, 8 and 7 passes); repair_design broke a maximum delay (-0.889), not taken
     - path delay -0.889 (first), +1.162 (second)
     - not recorded
     - +0.050, +0.051, +0.051 (in the session)
     - 0
     - not run
     - not recorded
   * - 37-eco-and-west-cluster: release build with the top's ECO stage (make signoff at 144da36)
     - both
     - top: ECO routed clean; setup, hold, electrical, antennas pass at sign-off (23 pass, the rest on stale rows and the channel); channel: SIGNOFF OPEN, 23 pass (record 36's databases)
     - top 0.000; channel -0.677
     - not recorded
     - top +0.021 (fast); channel -0.168 (fast)
     - 0 (top), 45 (channel)
     - 616 (top, record 36's channel inside), 154 (channel)
     - 435,514 (top)
   * - 37-eco-and-west-cluster: continuation of record 36's channel routing (stopped)
     - rng_channel
     - detailed routing from the routed database: 1,134 to 1,095 markers in five passes
     - not recorded
     - not recorded
     - not recorded
     - 45
     - not run
     - not recorded
   * - 37-eco-and-west-cluster: scratch channel, SRAM cluster at the west end (5e38b36)
     - rng_channel
     - routed clean in five passes; sign-off: routing, DRC, LVS, clocks, setup pass; hold and 6 antenna nets open
     - +0.076
     - not recorded
     - -0.073 (fast)
     - 0
     - 0
     - 484,536 (routed)
   * - 37-eco-and-west-cluster: scratch channel, 0.1 ns east-input hold margin
     - rng_channel
     - routed clean in five passes; sign-off hold and 4 antenna nets open
     - not recorded
     - not recorded
     - -0.052 (fast)
     - 0
     - not recorded
     - not recorded
   * - 37-eco-and-west-cluster: scratch channel, 0.25 ns east-input hold margin (5e68fe5)
     - rng_channel
     - routed clean in seven passes; sign-off: routing, DRC, LVS, clocks, setup pass; hold and 5 antenna nets open
     - +0.013
     - not recorded
     - -0.008 (fast)
     - 0
     - 0
     - 489,189 (routed)
   * - 37-eco-and-west-cluster: channel ECO attempts on the scratch channel (not taken)
     - rng_channel
     - routing frozen at 173 and 186 markers for sixteen passes; routes not kept
     - -0.087 (in the session)
     - not recorded
     - -0.108 (in the session)
     - 0
     - not run
     - not recorded
   * - 37-eco-and-west-cluster: scratch top on the scratch channel's views (cut at the end of the session)
     - rng_top
     - global route without overflow; detailed routing 772 markers after nine passes when the session ended
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - 38-release-west-cluster: release build (make signoff at 3c7c1e4, top stages at 7b8cf1b), rng_channel
     - rng_channel
     - routed clean in seven passes, antenna rounds 57 nets to 0; sign-off: every check passes but hold (the five other failures were stale pending rows)
     - +0.006
     - not recorded
     - -0.006 (fast, func), -0.003 (fast, shift)
     - 0
     - 0
     - 490,708 (routed)
   * - 38-release-west-cluster: probes of the channel's hold misses on the release build's final.odb
     - rng_channel
     - the inter-clock hold uncertainty of clk_quarter to clk_fast takes the place of the east-input registers' pin uncertainty; clk_fast to clk_half at -0.009 in the flow's extraction
     - not recorded
     - not recorded
     - -0.031 (fast alone), -0.020 (both corners), flow extraction
     - not run
     - not run
     - not recorded
   * - 38-release-west-cluster: scratch channel with the route stage of 9410218
     - rng_channel
     - routed clean, antenna rounds 68 nets to 0; SIGNOFF PASS (29 passed) with the channel's pending rows removed
     - +0.031
     - not recorded
     - +0.021 (fast, func and shift)
     - 0
     - 0
     - 492,749 (routed)
   * - 38-release-west-cluster: flat-timing probe, release top with the scratch channel's netlist and parasitics (not a build)
     - both
     - func mode: slow FLAT PASS; fast hold -0.044 inside the channels' half-band (clk_fast to clk_half)
     - 0.000
     - not recorded
     - -0.044 (fast), +0.129 (slow)
     - not run
     - not run
     - not recorded
   * - 38-release-west-cluster: release build (make signoff at 3c7c1e4, top stages at 7b8cf1b), rng_top and the project's scripts
     - rng_top
     - route 15 passes at twelve threads; ECO routed clean (14 passes, antennas 93 to 0); sign-off 26 pass, DRC 0; open LVS, levels (channel), gate-level (tool); flat hold -0.099 (fast), spread 0.839 slow; handoff-check passes
     - 0.000
     - not recorded
     - +0.033 (fast)
     - 0
     - 0
     - 436,418 (routed)
   * - 38-release-west-cluster: rng_channel sign-off again on the release databases with the pending rows of 6700ddb
     - rng_channel
     - SIGNOFF OPEN, 29 passed; open: slack (hold -0.006 fast func, -0.003 fast shift)
     - +0.006
     - not recorded
     - -0.006 (fast)
     - 0
     - 0
     - 490,708 (routed)
   * - 38-release-west-cluster: make handoff-check on the release build (beside the top's sign-off)
     - both
     - HANDOFF PASS, 143 checks; rng_top's timing model within 0.026 ns of flat timing
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - 38-release-west-cluster: floorplan and scan checks on the release placements, by hand after the stopped last step of make signoff
     - both
     - 36 of 36 (channel, 58.5%) and 50 of 50 (top, 55.3%) pass
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: probe of the clock arrivals at the channel pins (scripts/channel_pin_arrivals.tcl) on record 38's top with the scratch channel of 9410218
     - both
     - clk_half up to 0.161 ns (fast) and 0.372 ns (slow) after clk_fast at every channel; sets the 0.25 ns hold uncertainty of 4c17096
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: sign-off of the top's gate-level runs and function checks on record 38's databases with the channel's final netlist as its model
     - rng_top
     - gate-level 22 of 22 (was 4 of 22); design, bench, coverage, mutants, macros, power pass; levels open (record 38's channel)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: first clone of 4c17096, stopped in the channel's detailed routing
     - rng_channel
     - global route; no figure used
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - 39-release-pin-skew: release build (make signoff at 24ca586, 158 min), rng_channel
     - rng_channel
     - routed clean in seven passes, antenna rounds 53 nets to 0; sign-off: every check passes but slack (FAIL under the run's pending file; OPEN, 29 passed, with a slack row)
     - -0.052
     - -0.124
     - -0.008 (fast, func, scan_in[1])
     - 0
     - 0
     - 493,292 (routed)
   * - 39-release-pin-skew: release build (make signoff at 24ca586), rng_top
     - rng_top
     - route 10 passes in 43 min; ECO func and shift routed clean, antennas 102 to 0; sign-off 30 pass incl. gate-level 22 of 22 and LVS, open levels (OPEN with the rows of 30c1c35); flat hold passes, flat setup -0.052 (channel); spread 0.813 slow; handoff-check passes
     - 0.000
     - 0.000
     - +0.029 (fast, func)
     - 0
     - 0
     - 435,068 (routed)
   * - 39-release-pin-skew: scratch channel, release route with the ECO stage on sign-off's parasitics (three threads)
     - rng_channel
     - ECO: 4 cells, 10 nets routed to 0 markers; SIGNOFF PASS (30 passed)
     - +0.005
     - not recorded
     - +0.005 (fast, shift)
     - 0
     - 0
     - 493,330 (routed)
   * - 39-release-pin-skew: flat-timing probe, release top with the scratch ECO channel's netlist and parasitics (not a build)
     - both
     - func mode: FLAT PASS at both corners
     - 0.000
     - not recorded
     - +0.032 (fast)
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: release build (make signoff at 62d13fd, with the channel's ECO stage), rng_channel
     - rng_channel
     - routed as the first run; ECO 8 cells, 18 nets to 0 markers; sign-off: every check passes but hold (one port path)
     - +0.006
     - 0.000
     - -0.008 (fast, func, scan_in[1])
     - 0
     - 0
     - 493,390 (routed)
   * - 39-release-pin-skew: scratch channel, routed channel of 62d13fd with the ECO stage of 1e77142 as make runs it (three threads)
     - rng_channel
     - ECO 16 cells and 34 nets, then an antenna pass, to 0 markers; SIGNOFF PASS (30 passed)
     - +0.005
     - not recorded
     - +0.005 (fast, shift)
     - 0
     - 0
     - 493,528 (routed)
   * - 39-release-pin-skew: second scratch channel, ECO stage on its own scaled extraction at a 0.20 ns setup margin (three threads)
     - rng_channel
     - ECO 31 cells, 72 nets to 0 markers; slack passes at sign-off (FAIL only on a stale pending row)
     - +0.013
     - not recorded
     - +0.032 (fast)
     - 0
     - 0
     - 493,718 (routed)
   * - 39-release-pin-skew: release build (make signoff at 62d13fd), rng_top
     - rng_top
     - stopped in detailed routing: 97 markers after 12 passes (Metal2, estimator spot)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 97 router markers
     - not recorded
   * - 39-release-pin-skew: rng_channel sign-off again on the release databases of 24ca586 with the pending rows of 56404c0 (three threads)
     - rng_channel
     - SIGNOFF OPEN, 29 passed, open: slack
     - -0.052
     - -0.124
     - -0.008 (fast, func)
     - 0
     - 0
     - 493,292 (routed)
   * - 39-release-pin-skew: rng_top sign-off again on the release databases of 24ca586 with the pending rows of 30c1c35
     - rng_top
     - SIGNOFF OPEN, 30 passed, open: levels (LVS passes; the run's own verdict was FAIL on a stale LVS row)
     - 0.000
     - 0.000
     - +0.029 (fast, func)
     - 0
     - 0
     - 435,068 (routed)
   * - 39-release-pin-skew: make handoff-check on the release build of 24ca586 (after the run, 10 min 27 s)
     - both
     - HANDOFF PASS, 143 checks, the model within 0.022 ns of flat timing
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: first scratch ECO round on the routed channel of 24ca586, own extraction unscaled, 0.10 ns setup margin (stopped after its repair step)
     - rng_channel
     - read setup +0.098 and hold -0.013 where sign-off read -0.052 and -0.008; one resize; stopped, not used
     - +0.098 (own reading)
     - not recorded
     - -0.013 (own reading)
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: first sign-off of the first scratch ECO channel (stopped: the next round overwrote its files)
     - rng_channel
     - stopped, not used
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - 39-release-pin-skew: first sign-off of the second scratch ECO channel (its clone had no build link)
     - rng_channel
     - SIGNOFF FAIL, 5 passed: no build/channel/final.odb; run again with the link (row above)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 40-release-channel-eco: first clone of 481c92d, stopped in the channel's placement to put in adaa293
     - rng_channel
     - stopped in placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 40-release-channel-eco: release build (make signoff at adaa293), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed; routed clean in seven passes, antenna rounds 53 nets to 0; ECO stage 8 delay cells
     - +0.005
     - 0.000
     - +0.005 (fast)
     - 0
     - 0
     - 493,528 (routed)
   * - 40-release-channel-eco: release build (make signoff at adaa293), rng_top
     - rng_top
     - stopped by hand at 09:43 in the route stage: 19 markers after 16 passes, spot rounds 46, then 72; no sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 72 router markers
     - not recorded
   * - 40-release-channel-eco: scratch, route stage of adaa293 on the tree-stage database of the top of 62d13fd (six threads)
     - rng_top
     - detailed routing clean in 13 passes, the first twelve equal to that run's; spot rounds not run
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - 40-release-channel-eco: scratch, spot rounds of adaa293 (cells only) on that routed top, from the stalled run's 97-marker report (six threads)
     - rng_top
     - round 1: 80 cells moved, 4 markers over the FIFO SRAM; rounds 2 and 3 had no cell to move: 6, then 8 markers
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 8 router markers
     - not recorded
   * - 40-release-channel-eco: scratch, spot round of 020bfa8 (cells and the markers' nets) on the same top and report (three threads)
     - rng_top
     - round 1: 80 cells moved, 211 nets routed again, 0 markers
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - 40-release-channel-eco: flat-timing probe, the channel of adaa293 in the release top of 24ca586 (not a build)
     - both
     - FLAT PASS in both modes at both corners
     - 0.000 (top), +0.005 (channels)
     - not recorded
     - +0.007 (fast)
     - not run
     - not run
     - not recorded
   * - 40-release-channel-eco: placement probe of the top with the density target at 0.624 (two threads, on the floorplan of adaa293)
     - rng_top
     - placement; column bins up to 101% as before
     - -0.048
     - -0.048
     - not recorded
     - not run
     - not run
     - 368,307 (placed)
   * - 40-release-channel-eco: scripts/scan_shift.sh rng_channel on the release build of adaa293 (after the run was stopped)
     - rng_channel
     - SCAN PASS, 4 chains
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 40-release-channel-eco: release build (make signoff at 020bfa8, started 08:48), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed, figures equal to the build of adaa293
     - +0.005
     - 0.000
     - +0.005 (fast)
     - 0
     - 0
     - 493,528 (routed)
   * - 40-release-channel-eco: release build (make signoff at 020bfa8), rng_top
     - rng_top
     - stopped by hand at 12:43 in its first spot round (19 markers after 16 passes; 396 after nine passes of the round); no sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 40-release-channel-eco: scratch, route stage of ff6fd99 on the tree-stage database of the top of adaa293 (four threads)
     - rng_top
     - stopped by hand at 12:43 in its seventeenth pass (20 markers after the sixteenth, equal to that run's); no result
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 41-release-spot-blockage: release build (make signoff at ed61523, started 13:21), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed; final database the same file as that of adaa293
     - +0.005
     - 0.000
     - +0.005 (fast)
     - 0
     - 0
     - 493,528 (routed)
   * - 41-release-spot-blockage: release build (make signoff at ed61523), rng_top
     - rng_top
     - stopped by hand at 15:46 in its ninth detailed routing pass (245 markers after the eighth, as in the build of adaa293); no sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 245 router markers
     - not recorded
   * - 41-release-spot-blockage: placement probe of a9ba377 (place, tree and hold-shift stages at three threads on the power-grid database of adaa293)
     - rng_top
     - spot at 41% placed and 49% with the tree (80% and 95% before); global routing without overflow; detailed routing stopped in its fifth pass (921 markers after the fourth)
     - 0.000 (placed)
     - 0.000 (placed)
     - +0.106 (slow, tree stage)
     - 0
     - 921 router markers
     - not recorded
   * - 41-release-spot-blockage: release build (make signoff at a9ba377, started 14:49), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed
     - +0.015
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 493,696 (routed)
   * - 41-release-spot-blockage: release build (make signoff at a9ba377), rng_top
     - rng_top
     - SIGNOFF FAIL, 29 passed, failed electrical (6 slew pins, 1 capacitance pin); routed clean in 12 passes; FLAT PASS; clock and spread reports fail slow (0.838, 0.870 ns), pass fast; 20 scan chains pass
     - 0.000
     - 0.000
     - +0.039 (fast)
     - 0
     - 0
     - 435,850 (routed)
   * - 41-release-spot-blockage: release build (make signoff at ad6171b, started 17:26), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - 41-release-spot-blockage: release build (make signoff at ad6171b), rng_top
     - rng_top
     - stopped by hand at 18:21 in the route stage, after the scratch ECO run below; no sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 41-release-spot-blockage: scratch, ECO stage of ad6171b (six threads), finishing and sign-off on the routed top of a9ba377
     - rng_top
     - electrical FAIL: scan_en buffered beside its pin, 9 pins over slew (3.29 ns); capacitance passes; sign-off stopped after that check
     - not recorded
     - not recorded
     - +0.051 (ECO's own extraction)
     - 0
     - 0 router markers
     - not recorded
   * - 41-release-spot-blockage: scratch, shift round of 6ae2ba1 (eight threads), finishing and sign-off on the routed top of a9ba377
     - rng_top
     - SIGNOFF PASS, 31 passed (scratch, not a clean checkout; project scripts not run)
     - 0.000
     - 0.000
     - +0.039 (fast)
     - 0
     - 0
     - 435,880 (routed)
   * - 41-release-spot-blockage: scratch, route stage of ed61523 on the tree-stage database of the top of adaa293 (three threads, started 13:21)
     - rng_top
     - stopped by hand after about four minutes, in pin access: the release run of ed61523 repeats the same route at twelve threads and would give its passes first
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 42-release-1.0: release build (make signoff at c578d35, started 19:35, 113 min), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed
     - +0.005
     - 0.000
     - +0.005 (fast, shift output hold)
     - 0
     - 0
     - 493,528 (routed)
   * - 42-release-1.0: release build (make signoff at c578d35), rng_top
     - rng_top
     - SIGNOFF PASS, 30 passed; routed clean in 11 passes; FLAT PASS; clock report fails slow on domain skew (0.932 ns), spread report fails slow (0.990 ns, (b) setup at a clock gate), both pass fast; 20 scan chains pass; IR split pass (by hand)
     - 0.000
     - 0.000
     - +0.030 (fast)
     - 0
     - 0
     - 434,872 (routed)
   * - 42-release-1.0: make handoff-check on the release build of c578d35
     - both
     - HANDOFF PASS, 143 items; model within 0.028 ns of flat timing
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 42-release-1.0: IR split by hand on the two sign-off reports of the release build of c578d35
     - both
     - IR SPLIT PASS: VDD 0.459%, VSS 0.364% against 3%
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 42-release-1.0: probe of the clock path to g_link[2].u_link/u_ack_gate (OpenSTA, four threads, on the release build's sign-off netlists and slow SPEF)
     - rng_top
     - slow spread 1.005 ns at the gate's enable: 0.735 ns in the gated tree below the gate, 0.270 ns between the channel's launch and the top's clk_quarter leaves; setup slack at the gate 7.210 ns
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 43-rtl-repairs-layout: make signoff of 9183e68 (working tree, empty build folder; channel built by make signoff-channel from 14:26), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed; routed clean, two antenna rounds (10 nets to 0); scan shift 4 chains pass
     - +0.015
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 493,696 (routed)
   * - 43-rtl-repairs-layout: make signoff of 9183e68, rng_top
     - rng_top
     - route stage stopped at 17:54 with GRT-0232 in the third diode round of the antenna repair on the global routes (15:27 to 17:54); global route clk_quarter setup -0.540 on a scan lockup path; make signoff printed 13 FAIL lines and exited 2
     - -0.540 (global route)
     - -0.540
     - +0.046 (fast, global route)
     - 26 gcells before repair, 0 after
     - not run
     - not recorded
   * - 43-rtl-repairs-layout: make signoff of 0b8f783 (jumpers only on the global routes), rng_top
     - rng_top
     - jumpers took 168 antenna nets to 88; detailed routing refused the guides (DRT-0352, input route guides are congested)
     - -0.540 (global route)
     - -0.540
     - +0.046 (fast, global route)
     - 0 before the jumpers
     - not run
     - not recorded
   * - 43-rtl-repairs-layout: make signoff of 1e67d68 (no antenna repair on the global routes), rng_top
     - rng_top
     - detailed routing 0 markers in 22 passes (18:20 to 19:34), 158 antenna nets left; ECO functional round stopped at 19:45 in its incremental detailed routing (894 nets, 16,233 markers); no GDS or sign-off
     - +0.000 (flow, routed)
     - 0.000
     - -0.238 (fast, flow, before the ECO stage)
     - 0
     - 0 (router)
     - not recorded
   * - 43-rtl-repairs-layout: clean-checkout make signoff of 9183e68 (started 15:26, stopped 17:45 in the top's route stage)
     - both
     - rng_channel SIGNOFF PASS, 29 passed, same setup, hold and cell area as the working-tree build; rng_top repeated the first run's route stage line for line, one hour behind, and was stopped
     - +0.015 (rng_channel)
     - 0.000
     - +0.016 (rng_channel, fast)
     - 26 gcells before repair, 0 after (rng_top)
     - 0 (rng_channel)
     - 493,696 (rng_channel, routed)
   * - 43-rtl-repairs-layout: CI (.ci/run, clean clone, empty HOME) of 9183e68 and of 803abb4
     - both
     - pass (rc 0); rng_top bench 17 of 17, lines 99.2%, branches 98.3%, mutants 90.0% and 70.0%; rng_channel mutants 93.3% and 95.0%
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 44-eco-full-column: make signoff of df62cf1, 30cd9cd, 3f79684 and 2891e92 (working-tree build folder of record 43), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed, in each run; the channel's ECO stage ran again for 30cd9cd and wrote the same database and views
     - +0.015
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 493,696 (routed)
   * - 44-eco-full-column: make signoff of df62cf1 and of 30cd9cd (64 passes), rng_top
     - rng_top
     - ECO functional round from the route of 1e67d68: 590 cells new, resized or moved, 894 nets; markers 16233 to 1322 in nine passes; stopped at 20:56 and 22:15
     - not reached
     - not reached
     - -0.238 (fast, flow, before the ECO stage)
     - 0
     - 1322 markers (router, ECO round)
     - not recorded
   * - 44-eco-full-column: make signoff of 3f79684 (placed cells locked), rng_top
     - rng_top
     - ECO functional round 311 cells, 410 nets; markers 10782 to 602 in ten passes, at (3000 to 3100, 950 to 1,050) um on the resized flops' nets; stopped at 23:24
     - not reached
     - not reached
     - -0.238 (fast, flow, before the ECO stage)
     - 0
     - 602 markers (router, ECO round)
     - not recorded
   * - 44-eco-full-column: make signoff of 2891e92 (resized drivers settled first), rng_top
     - rng_top
     - ECO functional round 332 cells, 425 nets (11 drivers kept in place with a buffer for their far loads); detailed routing 0 markers in its 28th pass (23:33 to 01:39), antenna nets 158 to 0 in two antenna passes, round ended 01:51; shift round clean in six passes; GDS 02:09; sign-off stopped after gatesim: FAIL grid, routing, LVS (drivers taken back with a wrong orientation) and electrical (slew on scan_en_fanout_2_39); slack, clocks, DRC, antennas, bench and gatesim pass
     - 0.000 (flow, after the functional round)
     - 0.000
     - +0.039 (fast, flow, after the functional round)
     - 0
     - 0 (DRC deck); 1 short (routing check)
     - not recorded
   * - 44-eco-full-column: scratch probes of the ECO functional round (a copy of the route of 1e67d68, stage script run by hand; one stopped before detailed routing to list moved cells)
     - rng_top
     - locked placed cells: 311 cells, 410 nets, markers 10782 2755 2443 1373 992 in five passes (stopped); probe before detailed routing: 12 of 17 resized drivers moved more than 10 um, up to 388.8 um
     - not reached
     - not reached
     - -0.238 (fast, flow, before the ECO stage)
     - 0
     - 992 markers after five passes (router, stopped)
     - not recorded
   * - 44-eco-full-column: scratch placement with the register file's spot held to 60% (stages run by hand on the floorplan of this build)
     - rng_top
     - spot 53 to 63% of its rows with the tree in (94 to 103% in the flow); clk_quarter setup +0.552 after the clock tree; detailed routing 21404 to 19 markers in 17 passes (the flow's route also had 19), at (3050 to 3100, 650 to 700) um; stopped
     - -0.550 (clk_fast, global route after repair)
     - -0.550
     - not recorded
     - 0 after extra iterations
     - 19 markers after 17 passes (router, stopped)
     - not recorded
   * - 44-eco-full-column: clean-checkout make signoff of df62cf1 (started 20:20, stopped 20:54 in the channel's ECO stage)
     - both
     - stopped to leave the cores to the top's ECO stage
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 44-eco-full-column: CI (.ci/run, clean clone, empty HOME) of 3f79684
     - both
     - pass (rc 0), 23:11 to 23:30
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 45-dropped-job-layout: make channel-views top-synth (working tree with the fold bank's change, the RTL of a80c796), then make signoff of a80c796 (started 03:48, stopped 03:58), rng_channel
     - rng_channel
     - routed from synthesis (0 markers), ECO stage by sizing and pin swaps; sign-off FAIL slack 41 of 42 (clk_fast -0.062 on the carrier NCO's rate paths, clk_half -0.213 into the SRAM's A_MEN); stopped before its end
     - -0.213
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - not recorded
   * - 45-dropped-job-layout: scratch ECO trials a to d on copies of that routed channel (four threads)
     - rng_channel
     - a: the route stage's sequence, same moves as the flow; b: stopped with RSZ-0074; c: repeaters after sizing, stopped; d: 22 repeaters before sizing, 0 markers
     - +0.004 (d, stage's extraction, path delay; clk_half +0.039)
     - 0.000 (d)
     - +0.029 (d, fast)
     - 0
     - 0 (router)
     - not recorded
   * - 45-dropped-job-layout: make signoff of ef78c6f (started 04:27, working-tree build folder), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed; ECO stage with 22 repeaters
     - +0.141
     - 0.000
     - +0.005 (fast)
     - 0
     - 0
     - 497,893 (routed)
   * - 45-dropped-job-layout: make signoff of ef78c6f, rng_top
     - rng_top
     - placed 04:40, tree 04:47; detailed routing 0 markers in 17 passes (06:12); ECO functional round 296 cells, 354 nets, detailed routing 9562 to 0 markers in 23 passes (06:22 to 08:32), antenna nets 143 to 13; stopped in its first antenna pass so that the work could land; no GDS, no sign-off run
     - +0.520 (flow, after detailed routing)
     - 0.000
     - -0.278 (fast, flow, before the ECO stage)
     - 0
     - 0 (router, route stage)
     - not recorded
   * - 45-dropped-job-layout: make signoff RTL_DIR=/tmp/no_rtl on a clean clone of a34d121, with stand-in passing logs in its build folder
     - both
     - both levels' synthesis failed; every one of the 16 verdicts FAIL; make exited 2
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 45-dropped-job-layout: CI (.ci/run, clean clone, empty HOME) of a80c796
     - both
     - pass (rc 0), 03:24 to 03:42
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 45-dropped-job-layout: CI (.ci/run, clean clone, empty HOME) of 702ddd9
     - both
     - pass (rc 0), 06:32 to 06:53
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 45-dropped-job-layout: signoff run signoff/rng_channel.toml --only bench,mutants -j 3 and signoff run signoff/rng_top.toml --only bench -j 3 (RTL channel), with the jobs run in the channel's bench (swap reads on channels 1 and 0)
     - both
     - channel bench 17 of 17 (28.9 s), mutants 29 of 30 and 19 of 20 control caught (104 and 17 of rng_fold_bank now caught by test=jobs); top bench 17 of 17 (30.6 s)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 45-dropped-job-layout: CI (.ci/run, clean clone, empty HOME) of eed3a44
     - both
     - pass (rc 0), 07:49 to 08:12; mutants 90.0% and 75.0% at the top, 96.7% and 95.0% in the channel
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 46-repaired-design-signoff: make signoff of af7cf08 (09:26 to 13:28, build folder of record 45), rng_channel
     - rng_channel
     - SIGNOFF PASS, 29 passed (stages up to date from record 45; sign-off run with the benches of eed3a44: bench 17 of 17, gate-level runs 24 of 24, mutants 96.7% and 95.0%)
     - +0.141
     - 0.000
     - +0.005 (fast)
     - 0
     - 0
     - 497,893 (routed)
   * - 46-repaired-design-signoff: make signoff of af7cf08, rng_top
     - rng_top
     - SIGNOFF PASS, 30 passed; ECO functional round 9562 to 0 markers in 23 passes and two antenna passes (09:27 to 12:04), shift round 237 to 0 in 8 passes (to 12:52); flat timing passes; clock report and spread report fail at the slow corner (1.059 ns domain skew, 0.982 ns spread)
     - +0.369
     - 0.000
     - +0.042 (fast); flat +0.005
     - 0
     - 0
     - 449,968 (routed)
   * - 46-repaired-design-signoff: CI (.ci/run, clean clone, empty HOME) of af7cf08
     - both
     - pass (rc 0), 13:28 to 13:51
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 46-repaired-design-signoff: make handoff and make handoff-check of af7cf08 (13:29 to 13:43, same build folder)
     - both
     - HANDOFF PASS, 143 items; the top's model within 0.028 ns of flat timing
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 47-antenna-diodes: run a, make signoff of cb318f3 from an empty build folder (02:48 on), rng_channel
     - rng_channel
     - SIGNOFF FAIL, 28 passed, slack (hold -0.009 ns, scan_in[3] into u_range_nco/stage_rate[59]/SCD; -0.008 ns in shift); strict antenna check of the GDS: 0 gates over 200
     - +0.148
     - 0.000
     - -0.009 (fast)
     - 0
     - 0
     - 505,454 (routed)
   * - 47-antenna-diodes: run a, rng_top to the end of its route stage
     - rng_top
     - routed clean in 34 passes (04:13 to 06:01); 45 gcells over after global routing; check_antennas 149 nets for the ECO stage; strict check of the route-stage GDS (run top-a): 317 gates over 220, 36 of them inside the channels (worst 410.8 on Metal3); ECO stage not finished
     - +0.315 (flow's extraction)
     - 0.000
     - -0.266 (fast, before the ECO stage)
     - 45 (global route)
     - 0
     - not recorded
   * - 47-antenna-diodes: run b, the channel of cb318f3 with the ECO stage's extraction on the rules' resistance
     - rng_channel
     - SIGNOFF PASS, 29 passed; strict check: 0 gates over 200
     - +0.053
     - 0.000
     - +0.00006 (fast)
     - 0
     - 0
     - 505,543 (routed)
   * - 47-antenna-diodes: run c, as b with a delay cell added in each of three rounds
     - rng_channel
     - sign-off slack: setup -0.033 ns (scan_in[3] into stage_rate[59]/SCD, three delay cells); run stopped after its slack group
     - -0.033
     - -0.033
     - +0.035 (fast)
     - 0
     - 0
     - not recorded
   * - 47-antenna-diodes: run d, the ECO stage of 3344a13 (delay cells counted from the shortfall)
     - rng_channel
     - SIGNOFF PASS, 29 passed; strict check: 0 gates over 200
     - +0.052
     - 0.000
     - +0.034 (fast)
     - 0
     - 0
     - 505,586 (routed)
   * - 47-antenna-diodes: run e, the channel of f2b8423 (diodes after the route stage's repairs)
     - rng_channel
     - SIGNOFF PASS, 29 passed; strict check 0 gates over 200; top-e (run a's top route with this channel): 16 gates inside the channels over 220 (worst 486.2 on Metal3)
     - +0.133
     - 0.000
     - +0.028 (fast)
     - 0
     - 0
     - 503,685 (routed)
   * - 47-antenna-diodes: CI (.ci/run, clean clone, empty HOME) of f2b8423
     - both
     - pass (rc 0), 06:59 to 07:27
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 48-diodes-and-clock-branches: trace, scratch (record 47's run a top: clock paths at the tree stage and on the route stage's extraction)
     - rng_top
     - analysis only: column clk_quarter registers 3.137 to 3.894 ns routed, 3.035 to 3.296 ns at the tree stage
     - not measured
     - not measured
     - not measured
     - not applicable
     - not applicable
     - not applicable
   * - 48-diodes-and-clock-branches: branches, scratch (record 47's run a top, route stage, ECO extraction; pads of e5ba403 with their nets unrouted)
     - rng_top
     - ECO session, pads placed and legalized, not routed: 114 pads, branch means 3.77 to 3.89 ns slow (from 3.14 to 3.87)
     - not measured
     - not measured
     - not measured
     - not applicable
     - not run
     - not recorded
   * - 48-diodes-and-clock-branches: diode-1, scratch (diodes fixed at the nearest free spot)
     - rng_channel
     - global route: 89 of 241 diodes within 5 um of their gates; not kept
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - 48-diodes-and-clock-branches: diode-2, scratch (9470d0b's route stage, from run a's tree stage, to the finishing stage)
     - rng_channel
     - finished database: 231 of 241 input gates with a diode within 5 um; ECO stage's own extraction
     - +0.078
     - not recorded
     - +0.031
     - 0
     - 0 (router)
     - not recorded
   * - 48-diodes-and-clock-branches: top-f, scratch (record 47's top route-stage DEF streamed with diode-2's channel GDS, strict check)
     - rng_top
     - strict check: 0 gates inside the channels over 200 (16 over 220 in top-e); 281 of the top's own cells over 220, before its ECO stage
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 48-diodes-and-clock-branches: CI (.ci/run, clean clone, empty HOME) of 9470d0b
     - both
     - pass (rc 0), 14:35 to 14:55
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 48-diodes-and-clock-branches: CI (.ci/run, clean clone, empty HOME) of 3be489e
     - both
     - pass (rc 0), 15:12 to 15:31
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 48-diodes-and-clock-branches: make signoff of 9470d0b, empty build folder, started 14:35
     - rng_channel
     - SIGNOFF PASS, 29 passed; strict check ANTENNA PASS (0 over 220, 2 between 200 and 220, worst 203.5); then cut at the end of the working window (record 48, section Not run)
     - +0.090
     - 0.000
     - +0.031 (fast)
     - 0
     - 0
     - 503,786 (routed)
   * - 48-diodes-and-clock-branches: make signoff of 9470d0b, top
     - rng_top
     - cut before its layout ended (record 48, section Not run)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
