Top on the second channel
=========================

``make top-final`` rebuilt the top from synthesis to GDS on the views of
the channel's second pass (record Channel second pass), at commit 0cd3deb
with the top's flow changes of that session: the plain-channel supply
ties between rails, the joins stacked along the straps, ring_clk padded at
its root for scan shift, and clock estimates from the platform's clock
wire. It took 30 minutes.

Stage figures:

* power grid: 276 plain-channel joins, no shape of the other net near a
  tie;
* clock tree: 19 padding buffers on the branches; in shift the core's
  registers came at 3.882 ns and the ring's at 2.650 ns from test_clk, and
  12 buffers went on ring_clk's root;
* routing: 1,717 boundary and port diodes, global routing without
  overflow, detailed routing to 0 violations; the antenna round after it
  stopped on congested guides (DRT-0352), so the database before it
  stands, with 132 antenna nets;
* finish: 67 instances renamed whose names equal their nets (trunk and
  padding buffers, named as their output nets).

.. list-table:: Finish stage, OpenRCX parasitics, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Group
     - Setup
     - Hold (fast)
   * - clk_fast
     - +0.172
     - +0.024
   * - clk_quarter
     - +0.616
     - -0.001
   * - ring_clk
     - +7.251
     - +0.162
   * - rec_clk
     - +5.892
     - -1.693 (the record port, several corners in one session)

Routed ring_clk registers arrive at 2.195 ns from the ring_clk pin, the
column's clk_quarter registers at 3.514 ns on average, against 0.950 and
3.668 ns in the first top.

Sign-off checks without DRC
---------------------------

``signoff run signoff/rng_top.toml --only
slack,clocks,electrical,routing,antenna,crossings,lvs -j 8 --out
build/so/top2_quick`` took 12 minutes. The DRC deck, the function checks
and the IR check were not run on this top.

.. list-table::
   :header-rows: 1

   * - Check
     - Top of record Top sign-off
     - This top
   * - hold in shift, slow corner
     - -1.748 ns, 50 endpoints
     - -0.070 ns, 1 endpoint (ring access_request to the register file's synchronizer)
   * - output hold in shift
     - -1.058 ns on ring_out_data
     - -0.185 ns on rec_clk
   * - hold in func, fast corner
     - -0.020 ns, 2 endpoints
     - -0.020 ns, 2 endpoints (result FIFO SRAM data)
   * - setup
     - passes
     - passes
   * - test_clk port skew in shift, clock slew
     - 2.095 ns against 1.2 ns
     - pass (the clocks check passes whole)
   * - slew, capacitance
     - 3.56 ns on 305 pins, 416 fF on 48 pins
     - 0.724 ns on 3 SRAM inputs (limit 0.595 ns), 317 fF on one register (limit 300 fF)
   * - router check
     - 1 short, VDD to VSS
     - passes
   * - LVS
     - 1 short, VDD to VSS
     - no short; the channel macro is not shown clean
   * - antennas
     - 165 nets
     - 132 nets
   * - crossings
     - pass
     - pass

The clocks and routing checks failed only on their pending rows, which had
nothing left to cover; both rows are gone.

Flat timing and clock report
----------------------------

scripts/flat_timing.tcl and scripts/clock_report.tcl ran on this top's
sign-off netlist and SPEF (build/so/top2_quick) with the channel's of
record Channel second pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record Top sign-off
     - This top
   * - flat setup, func, slow
     - -2.785 ns (clk_half in the channels), clk_fast -0.495 ns
     - -0.626 ns (clk_half, the fold bank in each channel), clk_fast +0.066 ns, path delay -0.108 ns
   * - flat hold, func
     - -0.030 ns (fast)
     - -0.043 ns (slow), -0.072 ns (fast), the readout address into an SRAM
   * - flat hold, shift
     - -1.793 ns (slow)
     - -0.118 ns (slow), -0.083 ns (fast)
   * - skew within a domain, slow / fast
     - 1.116 / 0.507 ns
     - 1.073 / 0.458 ns
   * - skew at crossing registers, slow / fast
     - 1.360 / 0.485 ns
     - 1.059 / 0.384 ns
   * - launch-to-capture spread, slow / fast
     - 1.295 / 0.450 ns
     - 1.124 / 0.392 ns
   * - insertion, slow / fast
     - 4.161 / 1.715 ns
     - 4.077 / 1.652 ns
   * - after the root gates, mismatch (slow)
     - 3.745, 0.863 ns
     - 3.677, 0.702 ns

The fast corner passes every clock figure; the slow corner misses skew,
crossing skew, spread and both budgets. Flat setup inside the channels is
0.27 ns worse than the channel's own run (-0.357 ns); the difference was
not traced.

scripts/scan_shift.sh rng_top on this top's sign-off netlist::

  SCAN PASS: 20 chains, lengths 928 928 928 925 838 838 838 838 838 838 838 838 838 838 838 838 838 838 838 838

Clock-tree trial on the first channel's views
---------------------------------------------

Before the rebuild, the top's stages up to the clock tree ran in a scratch
build on the first channel's views. The padding measured from the old
clock estimate (Metal4 and Metal5 wire) put the core at 3.124 ns and the
ring at 2.628 ns in shift, five buffers, while the first top's routed
trees had the column 0.45 ns later and ring_clk 0.17 ns earlier than that
estimate. With the platform's clock wire the column's clk_quarter mean
moved from 3.285 to 3.969 ns, and the padding target was changed from the
capped branch target to the mean of every core register in shift: 3.891
against 2.651 ns, twelve buffers. The rebuild used that script.
