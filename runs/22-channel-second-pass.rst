Channel second pass
===================

The channel was rebuilt from synthesis with the fixes that the first
routed channel's sign-off run (record Channel sign-off) called for:

* wire capacitance calibrated to sign-off's extraction (record Flow
  parasitics calibrated);
* repair_design buffers every net above 40% of the slew limit, and keeps a
  20% capacitance margin after global routing;
* rng_prefix_adder keeps its prefix levels through synthesis, and the fold
  bank's two 33-bit sums use it (design review T1);
* a partial blockage holds the gap between the SRAM rows to 65% of the
  placement density during global placement;
* Metal3 keeps its whole capacity in global routing, and the repairs after
  global routing run outside incremental routing.

Each idea was judged at placement or global routing first, in scratch
builds of the same flow. Slack is at the slow corner in ns; placement rows
use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Build
     - Stage
     - clk_fast
     - clk_half
     - Cell area (um2)
     - Global-route overflow
   * - calibrated RC, gap at 75%, no slew margin
     - placement
     - -0.562
     - -1.045 (fold bank)
     - 419,224
     -
   * - the same with the slew margin
     - placement
     - -0.889 (carrier NCO, 45 cells deep)
     - -0.245
     - 425,334
     -
   * - the same, ABC speed script
     - placement
     - -1.071
     - -1.644
     - 480,168
     -
   * - prefix levels kept
     - placement
     - -0.032
     - -0.340 (fold bank)
     - 437,022
     -
   * - prefix levels kept, bank sums as prefix adders
     - placement
     - -0.056
     - -0.390 (range NCO)
     - 446,518
     -
   * - first pass's Metal3 reserve (0.05), no kept levels
     - clock tree / global route
     - -0.557
     - -0.058
     - 484,076
     - 198 (Metal3 94, Metal5 84), stopped
   * - no gap blockage
     - clock tree
     - 0.090
     - -3.982
     -
     - not judged
   * - gap at 75%
     - clock tree / global route
     - 0.094
     - -0.365
     -
     - 80
   * - gap at 75%, pin fronts at 50%
     - clock tree / global route
     - 0.045
     - -0.125
     -
     - 4
   * - gap at 65% (kept)
     - clock tree / global route
     - -0.007
     - -0.112
     -
     - 4 (3 with 100 iterations)
   * - gap at 65%, pin fronts at 50%
     - clock tree / global route
     - -0.031
     - -0.619
     -
     - 36

The ABC speed script was rejected again, as in record Channel, ABC script.
The remaining overflow of the kept build, four gcell edges one track over
in front of the Q column's address pins, is passed to the detailed router.

On global-route parasitics after repair, the kept build reads clk_fast
+0.002 and clk_half -0.532 (16 endpoints, -3.294 ns), with 31,135 cells
and 506,662 um2, against -0.523 (44 endpoints, -7.4 ns) in the first pass.
The first repair attempt stopped inside incremental routing on the left
edges (GRT-0232), and so did antenna repair on the global routes; both
now run as the top's stages do, and antennas are repaired after detailed
routing.
