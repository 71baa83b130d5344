Top sign-off
============

``signoff run signoff/rng_top.toml -j 8 --record`` ran on the top of record
Top on the routed channel's views (flow 563d89d, configuration of
a4c0dbb), with the channel's views, GDS and sign-off run of record Channel
sign-off. The IR check was fed at the 552 VDD and 556 VSS points where the
chip's TopMetal2 straps cross the top's supply pins.

The first run was cut by the end of a session while its DRC deck ran. The
same command ran again, to its end, on the same databases from a clean
checkout of commit 3783f1a (1 h 58 min at -j 8, the DRC deck 7,088 s of
it)::

  SIGNOFF OPEN rng_top (not signed off): 20 passed; open: gatesim, routing,
  antenna, drc, lvs, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Class
     - Worst figure
     - Where
   * - setup, every mode and corner
     - passes
     - the top's own paths, with the channel read through its timing views
   * - hold, func
     - -0.020 ns, 2 endpoints (fast corner)
     - u_register_file/access_write_data to the carrier SRAM's data inputs
   * - hold, shift
     - -1.748 ns, 50 endpoints (slow corner), -0.654 ns (fast)
     - u_ring_segment/access_request to u_register_file/u_sync
   * - output hold, shift
     - -1.058 ns, 9 of 63 ports
     - ring_out_data
   * - test_clk port skew, shift
     - 2.095 ns against 1.2 ns, 86 port registers
     - the ring segment's synchronizer, 1.876 ns against a mean of 3.971
   * - slew, capacitance
     - 3.559 ns (305 pins), 415.8 fF (48 pins); clk_fast without an input buffer
     - u_range_loop phase registers, u_predict_table/flight_word
   * - router check
     - 0 markers; 1 short, VDD to VSS on Metal5 at (10.64, 430.92) um
     - a Metal5 supply pair along a plain channel over a via stack of the other net
   * - LVS
     - 1 short, VDD to VSS
     - the same cause
   * - DRC deck, 862 rules
     - 7 of 10 items fail: TM1.a 552, TV1.a 183, TV1.b 1; M2.b 8, M4.b 4, M5.b 4, M5.e 4
     - the TopMetal1 and TopVia1 markers at the plain-channel supply joins; the metal spacing markers inside the four channels at x 1665 to 1693 um of each strip, the channel's own
   * - antennas
     - 165 nets, ratio up to 280
     - Metal4 into the SRAMs' data buffers and other long nets
   * - static IR drop
     - 0.14% VDD (1.69 mV), 0.16% VSS (1.97 mV)
     - passes; each channel counts with the 34.8 mW of its own run
   * - gate-level runs
     - 3 of 22 items pass
     - from seeds 1 and 2 (or 1 and 3) channel 1's first record differs from the model, and one ring read of address 026 returns 0x10

Bench (16 of 16), coverage, mutants, equivalence, the RTL match, structure,
crossings, placement, grid, macros, parasitics, corners, sdc, constrained,
exceptions, power and ir passed.

Flat timing and clock measurements
----------------------------------

scripts/flat_timing.tcl and scripts/clock_report.tcl read the netlists and
SPEF that the two sign-off runs wrote (134,282 instances, 28,296 in each
channel). The script's first run flagged the clock trees' 1,297 dummy
loads, which drive no net, and the forwarded rec_clk port; both are left
out since cd411d4. The script was seen to fail on a bad input: given a
channel SPEF cut after its header, it stopped with FLAT FAIL on the SPEF's
syntax error.

.. list-table:: Flat timing (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - -2.785 (clk_half, the channels' fold bank), -0.495 (clk_fast), -1.553 (reset bound)
     - -0.020
   * - func, fast
     - not judged
     - -0.030 (clk_quarter)
   * - shift, slow
     - +7.269
     - -1.793 (test_clk)
   * - shift, fast
     - not judged
     - -0.678

.. list-table:: Clock measurements, func mode (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - skew within a domain (clk_half)
     - 1.116
     - 0.507
     - 0.7
   * - skew between clk_fast and a divided clock at crossing registers
     - 1.360
     - 0.485
     - 0.7
   * - launch-to-capture spread, cross-ratio paths
     - 1.295
     - 0.450
     - 0.7
   * - insertion, pin to flop or SRAM
     - 4.161
     - 1.715
     - 5.1
   * - insertion after the root gates (budget)
     - 3.745
     - 1.534
     - 3.0
   * - mismatch at crossing registers (budget)
     - 0.863
     - 0.258
     - 0.35

scripts/scan_shift.sh passed on the final netlists of both levels: 20
chains, 928, 928, 928 and 925 flops in the top's and 838 in each of the
channels'. scripts/ir_split.py reads both levels' report.json, and the
top's is written only at the end of the run, so it has not run.

The completed run wrote report.json, so the IR split could run
(scripts/ir_split.py on this report and the channel's of record Channel
sign-off): VDD 0.4451% + 0.1407% = 0.5858%, VSS 0.1299% + 0.1642% =
0.2941%, both within 3%, IR SPLIT PASS. runs/signoff.csv now holds the
top's figures from this run.

The TopMetal1 markers lie where the two TopVia1 cuts of a join stood side
by side: their 1.5 um TopMetal1 landings reached 0.07 um past each side of
the 2.2 um strap. The TopVia1 markers lie where a tie covered a rail of its
own net, so that pdngen's via stack from that rail met the join's cuts.
Both are addressed in flow/rng_top/pdn.tcl (joins stacked along the strap,
ties between rails), which has run through the top's power-grid and
clock-tree stages on the previous channel views but not yet to GDS.
