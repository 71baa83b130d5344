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
   * - rng_top route: detailed routing 0 markers after 11 passes (93 antenna nets left to the ECO stage)
     - 22:03
   * - rng_top ECO functional round
     - TOP_ECO_END
   * - rng_top finishing, sign-off, project scripts
     - TOP_END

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

SCRATCH_SIGNOFF2

No release build has this channel: a top on it needs the whole top flow
again (about three hours), which did not fit in this session after the
run above.

rng_top
-------

TOP_SECTION
