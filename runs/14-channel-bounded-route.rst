Channel detailed routing, seven passes
======================================

The detailed route of the channel was started again from the same
global-route database at eight threads. Passes 0 to 6 took 21 minutes
(six at four threads), and their counts matched the earlier run exactly
(13,866, 6,245, 6,264, 692, 341, 190 and 88). Passes 7 and 8 each ended at
53 violations and took 17 and 13 minutes on one thread, so the run was
stopped in pass 9.

The 53 sat at two spots of the fold bank's logic between the SRAM rows,
around (1,600, 190) um and (1,870, 190) um, as shorts and spacing faults on
Metal2 to Metal4 between the bank's own nets:

::

  violation type: Metal Spacing
    srcs: net:u_fold_bank/_0398_ net:u_fold_bank/_0404_
    bbox = (1605.9800, 186.2050) - (1606.1800, 186.3800) on Layer Metal2

The rows there are filled to about 95% in 20 um windows, against about 74%
west of the SRAMs, so there is no room to spread cells locally. The cure is
in placement (a density limit between the SRAM rows), which would rerun the
clock tree and global route. For this pass the router stops after pass 7
in both of its runs, and the markers left are counted by sign-off.

.. list-table:: Routed channel (flow 86d8486)
   :header-rows: 1

   * - Step
     - Router violations
     - Antenna violations
   * - passes 0 to 7
     - 53
     - 42 nets
   * - antenna repair (96 diodes), passes 0 to 7 again
     - 91
     - 9 nets

Setup and hold from the route stage's own extraction disagreed with those
from the written SPEF read again at each corner in a fresh session. The
second is what the finish stage and the views use:

.. list-table:: Slack at the slow corner, ns (hold also at the fast corner)
   :header-rows: 1

   * - Clock
     - Setup, route stage
     - Setup, written SPEF
     - Hold, route stage
     - Hold, written SPEF
   * - clk_fast
     - 0.940
     - -0.103 (6 endpoints)
     - -0.116 / -0.087
     - 0.265 / 0.029
   * - clk_half
     - 1.368
     - -1.693 (59 endpoints)
     - -0.436 / -0.200
     - 0.143 / 0.035

The clk_half misses all start at u_fold_bank/add_bin[6] and pass through
fold-bank nets that reach fanout buffers up to 1 mm apart, with slews of
1.4 and 2.3 ns after extraction. The clk_fast misses are the carrier NCO's
rate accumulator, as at placement. Both go to the channel's ECO stage.

The channel's views used by the top were written from this database,
before the ECO.

ECO attempt
-----------

A repair stage on the routed database was tried: extraction, written SPEF
read at both corners, then under an incremental global route repair_design
(34 slew, 44 capacitance and 3 fanout faults mended with 50 buffers and 26
resizes), repair_timing for setup and for hold, legal placement, and the
wires of the 1,410 nets on new, moved or resized cells destroyed. The
resizer had no parasitics for the new nets and used wire-load models
(EST-0027); its own figure for clk_half setup went from -1.693 to -1.089 ns.
The incremental global route then stopped after 30 minutes on one thread
with GRT-0232 (congestion too high) between the SRAM rows, so no database
came out of it. The script is not part of the flow. The channel was taken
to GDS and sign-off from the routed database as it is, and its timing
misses stand in signoff/pending.
