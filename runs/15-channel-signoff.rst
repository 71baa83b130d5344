Channel sign-off
================

``signoff run signoff/rng_channel.toml -j 6 --record`` ran twice on the
routed channel of record Channel detailed routing, seven passes (RTL
f8b537e, flow 86d8486; GDS merged with the SRAM). The first run (13 min)
also failed structure (two scan lockup latches not listed), crossings (514
crossings between clk_fast, clk_half and clk_quarter, which keep a fixed
phase but were not declared related, and rst_n without a reset entry) and
gatesim (all 22 runs, on a falling edge of rec_clk at time 0 from random
register values that the record monitor took for a pulse). The
configuration and the monitor were mended (commit a4c0dbb) and the second
run, the one recorded in runs/signoff.csv, gave:

::

  SIGNOFF FAIL rng_channel (not signed off): 22 passed; failed: routing,
  antenna, drc, lvs, slack, clocks, electrical

.. list-table:: Second run
   :header-rows: 1

   * - Class
     - Worst figure
     - Where
   * - setup, slow corner, func
     - -2.515 ns, 106 endpoints, 101.7 ns in all
     - u_fold_bank/add_bin[6] to u_channel_port/stat_saturated and the bank's write-back registers
   * - setup, typical and fast corners
     - +1.408 and +1.820 ns
     -
   * - hold, func and shift
     - -0.033 ns, 1 endpoint (slow corner)
     - u_fold_bank/readout_data_i[29] to written_i[94] (scan input)
   * - recovery
     - -0.029 ns, 4 endpoints
     - rst_n to u_reset_sync_quarter
   * - slew, capacitance
     - 3.588 ns (146 pins), 535 fF (102 pins)
     - east output buffers and the port registers of u_channel_port
   * - clock slew
     - 240.5 ps against 150 ps (typical), 15 pins
     - u_interval_control
   * - clock skew, latency
     - 0.742 ns, 2.566 ns (clk_half)
     - passed
   * - router check
     - 36 markers, 22 shorts
     - fold bank between the SRAM rows, x 1,600 to 1,640 um
   * - DRC deck
     - 5 (M2.b 2, M4.b, M5.b, M5.e)
     - the same spot
   * - LVS
     - 6 shorts
     - the same spot
   * - antennas
     - 9 nets, ratio up to 514
     - Metal3 into east output buffers
   * - static IR drop
     - 0.445% (5.3 mV), fed over the 111 TopMetal1 pin shapes of each net
     - passed
   * - power
     - 34.8 mW on the workload (clock 13.0 mW, SRAMs 5.2 mW)
     -

Gate-level simulation, equivalence, the RTL match, crossings, coverage
(lines 100%, branches 98.6%), mutants (93.3% and 95.0%) and the bench passed.
scripts/scan_shift.sh passed on the final netlist: 4 chains of 838 flops.

Every failing class has one cause in the placement of two units. The fold
bank's logic lies over the 1.4 mm between the SRAM pairs and is packed
where the router then failed, and the port registers lie along the strip
instead of beside the east pins (record Channel port registers fenced
east). Both need a new placement of the channel, and therefore a new tree,
route and views, and a new top on them.
