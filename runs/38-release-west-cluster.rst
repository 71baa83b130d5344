Release run with the SRAM cluster at the west end
=================================================

This record holds the clean-checkout run of ``make signoff`` of this
session, the first release build whose channel has the SRAM cluster at
the west end of its core, and one scratch channel built beside it with the
route stage's hold margins corrected. Threads were pinned as in the flow:
four for every stage, eight for the channel's detailed routing and for the
sign-off command, twelve for the top's route and ECO stages (7b8cf1b).
Times are the machine's clock.

The run
-------

The clone was made at 3c7c1e4 and ``make signoff`` started at 19:49 in an
empty build folder. Two commits were pulled into the folder before the
top's route stage started: 908ec80 (documents only) and 7b8cf1b (the top's
route and ECO stages pinned at twelve threads). Every stage's inputs at the
start of that stage were those of 7b8cf1b. The commits after 7b8cf1b
change the channel's route stage (9410218, not in this build), pending
rows, documents and records.

What 3c7c1e4 changed against record ECO on the routed databases:

- the channel's route stage runs up to three antenna rounds after
  detailed routing (one before), and gives the registers that capture the
  east inputs 0.35 ns more hold uncertainty (0.25 before);
- the top's route stage runs no antenna round after detailed routing (the
  ECO stage repairs antennas), and no longer sets the dead hold uncertainty
  on ``*/u_macro/A_CLK``.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - rng_channel synthesis, scan, floorplan, grid, placement
     - 19:50
   * - rng_channel tree
     - 19:52
   * - rng_channel global route with repairs
     - 19:56
   * - rng_channel detailed route (7 passes, 0 markers) and three antenna rounds (57 nets to 3, 1, 0)
     - 20:23
   * - rng_channel finishing, GDS, three timing views
     - 20:24
   * - rng_top scan, floorplan, grid, placement
     - 20:27
   * - rng_top tree, hold in shift
     - 20:34
   * - rng_channel sign-off
     - 20:39
   * - rng_top route: detailed routing from 20:47, 0 markers after 15 passes (93 antenna nets left to the ECO stage)
     - 22:03
   * - rng_top ECO, functional and shift rounds
     - 22:56
   * - rng_top finishing and GDS; rng_top sign-off
     - 22:57; 23:34
   * - project scripts: flat timing, clock and spread reports, scan shift, four-state check
     - 23:40

rng_channel
-----------

Detailed routing was clean after seven passes (4,040 markers after the
first), and the antenna rounds took the 57 nets that the routed wires broke
to none. Sign-off::

    SIGNOFF FAIL rng_channel (not signed off): 23 passed; failed: routing, antenna, drc, lvs, clocks; open: slack

The five failed checks failed only on their pending rows ("nothing fails
under the pending row ...: remove the row"): routing, antennas (0 nets),
DRC (0 violations), LVS and clocks (clock slew 105.4 ps) pass. The rows
are removed. What fails is hold at the fast corner, by 0.006 and
0.003 ns::

    fail hold/func/fast_1p32V_m40C: -0.005858 ns (at least 0), pred_carrier[9] to u_channel_port/carrier_word_data[9]$_DFF_PN0_/D; 2 of 6915 endpoints miss, by 0.009262 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.003408 ns (at least 0), u_carrier_nco/event_valid$_DFFE_PN0P_/Q to u_range_nco/event_seen$_DFF_PN0_/D; 1 of 6915 endpoints miss, by 0.003408 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - Record Release run with registered forwarding (222dd00)
     - This run (3c7c1e4)
   * - router markers after detailed routing
     - 1,134 after eight passes
     - 0 after seven
   * - DRC, LVS
     - 154 violations; 27 shorts
     - 0; clean
   * - antenna nets
     - 125
     - 0
   * - setup, slow corner
     - -0.677 ns
     - +0.006 ns
   * - hold, fast corner
     - -0.168 ns (func, 47 endpoints), -0.127 ns (shift)
     - -0.006 ns (func, 2 endpoints), -0.003 ns (shift, 1)
   * - clock slew
     - 165.7 ps
     - 105.4 ps
   * - wire length
     - 2,055,000 um
     - 1,735,909 um
   * - cell area
     - 491,739 um2
     - 490,708 um2
   * - power, IR drop
     - 35.94 mW
     - 36.44 mW, 0.193%
   * - gate-level runs, mutants
     - 22 of 22
     - 22 of 22; 93.3% (control 95.0%)

The hold misses
---------------

The route stage had repaired hold on the global routes to its margin with
394 buffers. Two probes on this run's final.odb and final.spef, in
OpenROAD with the flow's constraints (four threads), trace the misses:

- pred_carrier[9] into carrier_word_data[9]: the flow's extraction reads
  -0.031 ns with the fast corner alone and -0.020 ns with both corners
  loaded, so the flow sees the miss too. Its register is one of the 217
  that the stage gives 0.35 ns more hold uncertainty, and the probe's
  report, with that uncertainty set on their clock pins, still reads
  -0.020 ns: the path is from clk_quarter to clk_fast, and the SDC's
  inter-clock hold uncertainty for that pair (0.11 ns) takes the place of
  the pin's. The margin reached only the east inputs that clk_half
  captures, which sign-off passes.
- u_carrier_nco/event_valid into u_range_nco/event_seen: clk_fast to
  clk_half, where the two trees part after their port buffers. The flow's
  extraction reads -0.009 ns (and -0.005 ns into event_seen_take) with the
  fast corner alone, against the stage's 0.05 ns margin at global route.
  In shift test_clk drives both trees and sign-off reads the same miss.

9410218 changes the route stage: during hold repair the pair clk_quarter
to clk_fast gets 0.46 ns (its 0.11 ns and the 0.35 ns) and the pair
clk_fast to clk_half 0.15 ns (0.1 ns more than every clock's 0.05 ns);
both return to the SDC's values after the repair.

Scratch channel with the corrected margins
------------------------------------------

A scratch channel (folder ch7) took this run's 5_cts.odb and ran the
route stage of 9410218, finishing, the GDS and the three views by hand
(the stage scripts with the flow's environment and thread counts), then
the sign-off command (eight threads). The hold repair inserted 509 buffers
(394 in the run). Detailed routing was clean, and the antenna rounds took
68 nets to 5, 4 and 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Scratch channel (9410218)
   * - setup, slow corner
     - +0.006 ns
     - +0.031 ns
   * - hold, fast corner, func and shift
     - -0.006, -0.003 ns
     - +0.021, +0.021 ns
   * - clock slew, clock skew, port skew
     - 105.4 ps, 0.634 ns, 0.444 ns
     - 99.4 ps, 0.669 ns, 0.454 ns
   * - cell area, power, IR drop
     - 490,708 um2, 36.44 mW, 0.193%
     - 492,749 um2, 36.47 mW, 0.194%
   * - DRC, LVS, antennas, routing
     - pass
     - pass

Its first sign-off ran with the pending rows of 9410218 and failed only on
them and on the record of figures::

    SIGNOFF FAIL rng_channel (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, record

Its second sign-off ran with the channel's pending rows removed (signoff
run signoff/rng_channel.toml -j 4 --record, in the scratch clone)::

    SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No release build has this channel: a top on it needs the whole top flow
again (about three hours), which did not fit in this session after the
run above.

rng_top
-------

The route stage's global route left no overflow, and its antenna repair on
the global routes went from 160 nets to 7. Detailed routing, at twelve
threads, ran 15 passes in 1 hour 16 minutes (markers 21,348, 8,528,
8,284, 1,849, 849, 471, 443, 361, 258, 229, 52, 29, 19, 19, 0); record
Release run with registered forwarding needed 39 passes at eight threads
on its channel. 93 nets broke the antenna rule after it.

The ECO stage's functional round found hold -0.079 ns, 13 nets over the
slew and capacitance margin and 93 antenna nets. It resized 4 drivers,
added 9 buffers, 54 hold buffers and 130 diodes (197 cells new, resized
or moved, 240 nets routed again). Its detailed routing was clean after 14
passes (5,290, 879, 815, 192, 146, 105, 83, 70, 69, 69, 65, 25, 7, 0). The
markers from the fifth pass on stood in one spot of the east column's
estimator logic, near (3,054, 622) um. One antenna pass (2 router passes)
took the last net to none. The round left hold at +0.048 ns in its own
session. The shift round moved 2 cells and routed 4 nets.

Sign-off::

    SIGNOFF FAIL rng_top (not signed off): 26 passed; failed: drc; open: gatesim, lvs, levels

The DRC check failed only on its pending row ("nothing fails under the
pending row rng_top:drc: remove the row"). The top's 616 violations of
record ECO on the routed databases were in record 36's channel strips,
and are gone. The row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record ECO on the routed databases (record 36's channel inside)
     - This run
   * - setup, every mode
     - 0.000 ns
     - 0.000 ns
   * - hold, fast corner
     - +0.021 ns func, +0.034 ns shift
     - +0.033 ns func, +0.038 ns shift
   * - DRC
     - 616
     - 0
   * - antennas, electrical, clocks, routing
     - pass
     - pass (clock slew 106.4 ps, port skew 0.481 ns)
   * - gate-level runs
     - 3 of 22
     - 4 of 22
   * - IR drop, power
     - 0.286%, 153.22 mW
     - 0.278%, 155.19 mW
   * - cell area
     - 435,514 um2
     - 436,418 um2

LVS and levels stay open because the channel inside is not signed off.
The gate-level row was tried again, as asked for tool rows. Its text still
holds: on both netlists every failure is the first record of channel 1
(seed 1) or channel 3 (seeds 2 and 3) differing from the model, or the
ring read of 0x10 at 026 (seed 1). The two failures of record ECO on the
routed databases that were not traced (ring 0x04 at 02e, predict_late on
channel 3) did not recur in that form.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Record ECO on the routed databases
     - This run
   * - flat timing, setup
     - -0.676 ns (fold bank)
     - passes (0.000 ns func slow, +7.221 ns shift slow)
   * - flat timing, hold
     - -0.091 ns fast
     - -0.099 ns func fast, -0.095 ns shift fast, -0.037 ns func slow, -0.029 ns shift slow
   * - clock report, slow: domain skew, crossing skew, spread
     - 1.050, 0.780, 1.070 ns
     - 0.927, 0.852, 0.838 ns
   * - clock report, slow: insertion after the root gates, mismatch
     - 3.405, 0.748 ns
     - 3.377, 0.523 ns
   * - clock report, fast
     - passes (mismatch 0.364 ns)
     - passes (mismatch 0.340 ns)
   * - spread report
     - 1.070 ns slow, 0.508 ns fast
     - 0.839 ns slow (classes b and c setup, d hold), 0.476 ns fast
   * - scan shift
     - 4 and 20 chains pass
     - 4 and 20 chains pass
   * - four-state check
     - pass
     - pass (8,054 samples, 0 unknown)
   * - floorplan and scan checks
     - pass
     - 36 of 36 (channel, utilization 58.5%) and 50 of 50 (top, 55.3%), run by hand (see below)
   * - hand-off read-back (make handoff-check, run beside the top's sign-off)
     - not run
     - HANDOFF PASS, 143 checks, model within 0.026 ns of flat timing

Flat hold fails only inside the channels, on paths from clk_fast to
clk_half registers: half-band pair_in_phase[21] into even_in_phase[35],
pair_marker into epoch_marker, carrier_nco event_take into range_nco
event_seen_take (fast), and carrier_nco rate_tap into range_nco aid_rate
(slow). The channel's own run reads these paths up to about 0.1 ns better
than flat timing does. They are the pair that the route stage of 9410218
gives 0.1 ns more. A probe ran flat timing (scripts/flat_timing.tcl, func
mode, four threads) on this run's top netlist and parasitics with the
scratch channel's netlist and parasitics in place of the release
channel's. It is not a build: the top was balanced to the release
channel's views. It read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release channel (make signoff)
     - Scratch channel (probe)
   * - slow: setup, hold
     - 0.000, -0.037 ns
     - 0.000, +0.129 ns (FLAT PASS)
   * - fast: hold
     - -0.099 ns
     - -0.044 ns, half-band pair_quadrature[25] into even_quadrature[39] and the like, in all four channels

The extra 0.1 ns from clk_fast to clk_half closes the slow corner and
halves the fast miss. The rest, about 0.05 ns at the fast corner, is the
difference between the top's clock arrivals at the channel's clk_fast and
clk_half pins and the channel's own constraints, which time the two pins
as arriving together (design review F4).

The end of make signoff
-----------------------

To read the scratch channel's results beside the run, 6700ddb was pulled
into the release folder at 23:33, while make was in its project scripts.
Its last step, the two floorplan checks, then found the channel's route
stage changed (9410218) and started the channel's global route again at
23:40. The step was stopped within a minute: 5_grt.odb and everything
after it are the run's own (file times 19:56 and later, untouched). The
release folder's flow/route.tcl was set back to 7b8cf1b, and its
checksum file, which the step had rewritten, was written again from that
file with its old time. The two floorplan checks were then run by hand
with the stage's command on the run's placements: 36 of 36 and 50 of 50
items pass. ``time make signoff`` reported 231 minutes 48 seconds up to
the stop.

The channel's sign-off was run again in the release folder with the
pending rows of 6700ddb (--out of its own, eight threads)::

    SIGNOFF OPEN rng_channel (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

The only open check is hold, with the two misses above.
