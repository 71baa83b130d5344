Top on the routed channel's views
=================================

rng_top was rebuilt from its scan stage on the views of the routed channel
(record Channel detailed routing, seven passes), with the top's own
TopMetal1 straps over the channels' straps, the spine and column straps on
the channels' grid, and a diode beside each of the top's 50 inputs
(1,718 boundary diodes in all). The route stage was run by hand with the
stage's own command (flow 563d89d), because make would have rebuilt the
channel first while its abandoned repair stage was still in the chain.

The routed channel's abstract blocks Metal2 to Metal5 over the strips,
where the placed channel's had left them open, so every net between the
spine and the column now crosses in the plain channels or on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route, 50 extra iterations
     - 2 gcells one track over in the column (x 2,894 to 3,024 um, y 346 um); 100 iterations left 10
   * - repair on global-route parasitics
     - clk_quarter setup -0.725 before, -0.432 after (estimate)
   * - antenna repair on the global routes (first attempt)
     - stopped after 20 minutes with GRT-0232 in its incremental route; taken out of the stage
   * - detailed route, 8 threads
     - 12,922, 5,571, 4,851, 366, 227, 98, 12, 0 violations in passes 0 to 7, 23 minutes
   * - antenna round after detailed routing
     - 165 nets found; the repair's incremental route left guides that the router refused (DRT-0352), so the database before the round stands
   * - finish (written SPEF, both corners)
     - setup clk_fast +0.235, clk_quarter +0.515, clk_half +2.000 ns; hold clk_quarter +0.002 ns at the fast corner; 630 fanout buffers renamed

rec_clk hold shows -2.144 ns at the fast corner in the flow's report, which
loads both corners in one session and so mixes the generated clock's
latencies. Sign-off, one corner at a time, passes it (record Top sign-off).
