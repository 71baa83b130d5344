Release 1.0: clean-checkout sign-off of c578d35
================================================

This record holds one clean-checkout run of ``make signoff`` and the
``make handoff-check`` that followed it in the same folder. Threads were
pinned as in the flow: four for every stage, eight for the channel's
detailed routing, ECO stage and sign-off command, twelve for the top's
route and ECO stages. No other run shared the machine. Times are the
machine's clock.

What ran
--------

A clean clone of c578d35 (the top's ECO stage of 6ae2ba1, which buffers
an input port's long net at its far loads' centroid) into an empty build
folder, ``time make signoff``, from 19:35:29 to about 21:38:45:

.. code-block:: text

   real    113m16.869s
   user    593m52.138s
   sys     14m27.629s

.. list-table:: Stage times (file dates of the build folder)
   :header-rows: 1

   * - Stage
     - rng_channel
     - rng_top
   * - placed
     - 19:37
     - 20:20
   * - clock tree
     - 19:39
     - 20:26
   * - detailed routing
     - 20:09
     - 20:54
   * - ECO stage and finishing
     - 20:17
     - 21:09
   * - sign-off report
     - 20:30
     - 21:21

The channel's place stage gave a database that differs from that of the
release run of a9ba377 (record Release run with the estimator spot held to
55%), although no channel file changed: the two logs differ in one line,
the wire length after the detailed placer's mirroring (1,367,423.7 um
against 1,367,418.4 um). Every later channel database differs with it.
The top's detailed routing repeated, marker for marker, the first four
passes of the placement probe of that record.

rng_channel
-----------

Detailed routing, with its three antenna rounds, ended at 0 markers:

.. code-block:: text

   12290 4763 4639 73 2 2 0 | 3683 474 301 9 0 | 1125 118 78 1 1 0 | 67 6 0
   antenna round 3: 0 router markers, 0 antenna violations

The ECO stage:

.. code-block:: text

   eco: setup margin 0.03 ns, hold margin 0.03 ns
   eco before: worst setup -0.096 ns, worst hold -0.007 ns, 0 antenna nets
   eco hold: 8 delay cells
   eco channel: 16 cells new, resized or moved, 34 nets to route, 0 wires removed
   eco after: worst setup -0.039 ns, worst hold 0.032 ns, 0 antenna nets

The ECO stage's figures rest on its own extraction with its margins;
sign-off reads:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        42 of 42 items passed, 202 s
   PASS  routing      6 of 6 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  gatesim      22 of 22 items passed, 386 s
   PASS  ir           2 of 2 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  drc          3 of 3 items passed, 750 s
   SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.005 ns (func, slow: u_carrier_nco/rate_rate[31] to
u_carrier_nco/rate_tap[26]), hold +0.006 ns (func, fast: inside the fold
bank) and +0.005 ns (shift, fast: the output hold of bank_rd_error), cell
area 493,528 um2, power 36.49 mW, static IR drop 0.193%, clock slew
109 ps (typical), worst port skew 0.451 ns (test_clk in shift, limit
1.2 ns), mutants 93.3% and 95.0%, lines and branches 100% and 98.6%.

rng_top
-------

Detailed routing was clean in its eleventh pass, with no spot round:

.. code-block:: text

   20034 7818 7455 921 256 180 107 32 18 4 0
   router markers after detailed routing 0
   router markers after the spot rounds 0
   antenna violations after detailed routing 103

The ECO stage, from 20:55 to 21:09:

.. code-block:: text

   eco func: worst hold -0.041 ns, 5 nets over the slew and capacitance margin, 103 antenna nets
   eco electrical: buffer on scan_en at its 8 far loads' centroid (3021.6, 928.9)
   eco electrical: 2 drivers resized, 3 buffers
   eco func: antenna nets after the round 3
   eco func: antenna nets after antenna pass 1: 0
   eco func: worst hold after 0.040 ns, 0 nets over a slew or capacitance limit, 0 over the margin
   eco shift: worst hold 0.045 ns, 0 nets over the slew and capacitance margin, 0 antenna nets
   eco shift: worst hold after 0.054 ns, 0 nets over a slew or capacitance limit, 0 over the margin

Sign-off of the top:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 23 s
   PASS  electrical   19 of 19 items passed, 44 s
   PASS  slack        42 of 42 items passed, 45 s
   PASS  crossings    7 of 7 items passed, 58 s
   PASS  clocks       16 of 16 items passed, 73 s
   PASS  routing      6 of 6 items passed, 386 s
   PASS  power        4 of 4 items passed, 413 s
   PASS  lvs          12 of 12 items passed, 476 s
   PASS  drc          3 of 3 items passed, 487 s
   PASS  gatesim      22 of 22 items passed, 491 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 715 s
   SIGNOFF PASS rng_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup 0.000 ns (func, slow), hold +0.030 ns (func, fast: adc_if_data[4]
into u_if_fanout) and +0.033 ns (shift, fast), worst slew 0.281 ns
against 0.595 ns (an SRAM data pin), cell area 434,872 um2, power
155.34 mW, static IR drop 0.266%, clock slew 65 ps (typical), worst port
skew 0.278 ns (test_clk in shift), mutants 86.7% and 75.0%, lines and
branches 99.0% and 97.8%. The top's DRC deck ran the kit's main rules
(590 rules), as sign-off does for a design of over 10,000 cells.

The project's scripts
---------------------

Run by make after both sign-off runs, on the netlists and parasitics that
the sign-off command wrote:

.. code-block:: text

   FLAT PASS   func slow: setup 0.0, hold +0.152; func fast and shift fast: hold +0.007 ns
   CLOCKS FAIL: DOMAIN_SKEW                         (slow)
   CLOCKS PASS                                      (fast)
   SPREAD FAIL: slow 0.990 ns, limit 0.700 ns: (b) setup
   SPREAD PASS fast 0.393 ns, limit 0.700 ns
   SCAN PASS: 4 chains, lengths 837 837 837 835
   SCAN PASS: 20 chains, lengths 928 928 928 925 837 837 837 835 ...
   XPROP PASS
   PASS utilization 0.585 over 695728 um2 of rows, target 0.56          (rng_channel)
   PASS utilization 0.553 over 597141 um2 of spine and column rows, target 0.56   (rng_top)

``make signoff`` does not run the IR split; it was run by hand on this
build's two sign-off reports after make had ended:

.. code-block:: text

   rail      channel %    top %    sum %  limit %
   VDD          0.1933   0.2657   0.4589        3  pass
   VSS          0.1027   0.2615   0.3643        3  pass
   IR SPLIT PASS

.. list-table:: Clock report (scripts/clock_report.tcl), against the release run of a9ba377
   :header-rows: 1

   * - Figure
     - Limit
     - Slow, a9ba377
     - Slow, c578d35
     - Fast, c578d35
   * - skew within a domain
     - 0.7 ns
     - 0.920 ns
     - **0.932 ns** (clk_half; clk_fast 0.731, clk_quarter 0.747)
     - 0.470 ns
   * - skew at crossing registers
     - 0.7 ns
     - 0.838 ns
     - 0.674 ns
     - 0.363 ns
   * - launch-to-capture spread, register pairs
     - 0.7 ns
     - 0.838 ns
     - 0.642 ns
     - 0.346 ns
   * - insertion after the root gates
     - 3.0 ns (plan)
     - 3.297 ns
     - 3.252 ns
     - 1.470 ns
   * - mismatch at crossing registers
     - 0.35 ns (plan)
     - 0.520 ns
     - 0.310 ns
     - 0.204 ns

At the slow corner the clock report now fails on the skew within a domain
only: clk_half's latest sink is u_channel2/u_fold_bank/pending_saturated
and its earliest u_channel0/u_interval_control/aid_ratio_order[7], two
registers of different channels that share no path. The crossing skew,
the register-pair spread and the mismatch pass in this build. The
insertion after the root gates still exceeds the plan's 3.0 ns; the
script reports it as a budget and does not count it in its verdict.

The spread report (scripts/spread_report.tcl, every register and clock
gate endpoint) fails at the slow corner on one class:

.. code-block:: text

   (b) dumps, status and bank reads to the top, u_channelN -> top, 696 pairs (clk_half -> clk_quarter)
       setup FAIL spread  0.990  launch clk_half     3.327  capture clk_quarter  2.322  credit 0.015
             u_channel2/u_channel_port/bank_rd_ack$_DFF_PN0_/CLK -> g_link[2].u_link/u_ack_gate/u_gate/GATE
       hold  PASS spread  0.631
   (a) 0.370 / 0.616   (c) 0.642 / 0.571   (d) 0.071 / 0.583   (e) 0.396 / 0.509   (setup / hold, ns)

Its endpoint is the enable of the clock gate that the channel's read
acknowledge opens on clk_quarter in rng_channel_link. The gate's clock
pin sits ahead of the leaves it drives, so its capture clock arrives
about 1 ns before the channel's launch clock. The release run of a9ba377
had the same endpoint worst (0.870 ns). The fast corner passes every
class (0.393 ns).

**Probe of the gate's clock path.** ``report_checks -format
full_clock_expanded`` to the gate's enable and to one of its registers,
on this build's sign-off netlists and slow SPEF with the func SDC (OpenSTA
at four threads, run by hand after the release, 22:20): the launch clock
reaches u_channel2/u_channel_port/bank_rd_ack at 3.327 ns through the
channel's own tree and its port gate; the capture clock reaches the gate's
clock pin at 2.322 ns, after the column's gate tree and four padding
buffers, and its registers (g_link[2].u_link/ack_data_q_r) at 3.057 ns,
through the gate (0.217 ns) and three buffer stages of the gated tree
(0.516 ns). So 0.735 ns of the 1.005 ns lies in the gated tree below the
gate, and 0.270 ns between the channel's launch and the top's clk_quarter
leaves. The setup check at the gate has 7.210 ns of slack. A shallower
gated tree or an enable registered on clk_quarter ahead of the gate would
move this endpoint; neither was built.

Hand-off views
--------------

``make handoff-check`` in the same folder, from 21:41 to 21:50 (real
9 min 0 s), wrote every view of the hand-off into build/handoff/ and read
each back:

.. code-block:: text

   ok   timing     func slow reset setup: flat 6.619, model 6.647, difference +0.028 ns
   HANDOFF PASS

143 items pass: 2 chip, 1 files, 6 GDS, 8 LEF, 36 SDC and 90 timing
comparisons. The largest difference between rng_top's timing model and
flat timing on the netlists and SPEF is 0.028 ns (the line above).

What this release signs off
---------------------------

Both levels give SIGNOFF PASS from one clean-checkout ``make signoff``,
and flat timing, scan shift through all 20 chains, the four-state check,
the floorplan and scan checks, the IR split and the hand-off read-back
pass. The clock report (skew within a domain, 0.932 ns) and the spread
report (0.990 ns, at the clock gate above) fail at the slow corner
against 0.7 ns and stay in signoff/pending (design review F3). Layout
pictures and runs/signoff.csv come from this build.

What was not run
----------------

The hand-off's parasitics, timing models and read-back ran on this build
only once; no build of a later commit exists. No probe of the slow-corner
clock structure ran in this record.
