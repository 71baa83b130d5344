Hold repair before routing
==========================

This record holds the probes that chose this session's changes to the
flow, after record Closure on the turned column. Every probe read the
databases of that record's release build (clean clone at 33d79b8, channel
views of a97f0f0), each in a scratch folder of its own, at the flow's
thread counts (four, eight for detailed routing). None of these probes is a
release result; record Release run with registered forwarding holds the
clean-checkout run that carries the changes.

Changes that the probes chose
-----------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 222dd00
     - the fold bank decides its forwarding match in the capture cycle and
       holds it in a one-hot register
     - record Closure on the turned column: setup -1.247 ns at the slow
       corner from written_valid through the bank and bin compare (3.4 ns
       of the path, two nets of 262 and 195 fF on nor2_2 cells), the 33-bit
       adder and the saturation flag into stat_saturated
   * - cb49b35, f82aee6
     - an ECO stage on the routed database, then taken out again
     - see ECO on the routed top below
   * - f82aee6, 2e309a8
     - hold in scan shift repaired before routing, in a session of its own
       with the shift constraints, on the paths that the ring segment's
       registers launch, with a 0.2 ns margin
     - record Closure on the turned column: shift hold -0.120 ns at the
       fast corner on 48 endpoints, ring segment into the register file,
       which no stage timed
   * - cb49b35
     - one sg13g2_dlygate4sd3_1 ahead of each of the 33 record port
       buffers (rec_data and rec_valid)
     - record Closure on the turned column: func output hold -0.102 ns
       (slow) and -0.075 ns (fast) against rec_clk, which the tree
       balances to the column's registers and hold repair leaves out
   * - 2e309a8
     - hold into the top's SRAMs repaired with 0.2 ns more, as in the
       channel
     - record Closure on the turned column: -0.008 ns into the FIFO SRAM's
       A_DIN[31] at the fast corner
   * - 1de7f51, 2e309a8
     - the top's scan lockup latches go to the nearest leaf of their tap's
       tree after the tree; a latch that is its tap's only sink gets a
       repeater halfway from the tap buffer
     - record Closure on the turned column: clock slew 201 ps against
       150 ps on scan_lockup_0_0/GATE_N, which had stayed on its tap's
       root net 875 um from the root buffer
   * - cb49b35, 2f16287
     - the top repairs antennas on its global routes when they leave no
       overflow
     - record Closure on the turned column: the round after detailed
       routing met 162 nets and was stopped for time
   * - f15a0f5
     - the top places its fill at the finishing stage; its antenna round
       routes incrementally, bounded at 12 passes, and is kept only when
       clean
     - record Closure on the turned column: with the fill placed before
       routing, the round took it out and put it back, and its detailed
       routing started again from 14,417 markers at about 10 minutes a pass

   * - b007f4d
     - the top's repairs at global route keep a 30% capacitance margin
       (was 20%)
     - record Closure on the turned column: 309.2 fF against 300 fF on
       u_register_file/g_channel[3].int_len_value[10]/Q after routing

ECO on the routed top
---------------------

flow/eco.tcl (cb49b35) read the routed top (6_route.odb of the release
build), extracted it with the flow's rule set, read the shift constraints,
repaired hold with a 0.05 ns margin, legalized only the new cells (all
others locked), and routed again the nets whose pins had changed. The
extraction first left pins that the SPEF reader could not place
(STA-1652, on clock_pad and ring_clock_pad nets), because instances of the tree stage carry the names of nets;
those instances are now renamed before any extraction (rename_net_named_instances
in flow/rng_top/stages.tcl). Then::

    eco shift: worst hold before -0.138 ns
    test_clk       hold   fast      -0.138     -6.046      8546
    [INFO RSZ-0032] Inserted 88 hold buffers.
    eco shift: 88 cells new, resized or moved, 176 nets to route, 0 wires removed

Detailed routing stopped before its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 13.02) end=(0.96, 12.6), layer Metal3 on net scan_out[0]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.88, 627.9) end=(60, 628.32), layer Metal3 on net if_data\[25\]

The wires are orthogonal in the database. Decoded, if_data[25] holds a
vertical segment (50.88, 627.90) to (50.88, 628.32) and then a path from
(50.88, 628.32) to (60.00, 628.32) whose end point carries a zero
extension; the router joined the first point of one to the last of the
other. The stage removed the wires of the nets that the router named and
started it again, three times:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets named by DRT-1010
   * - 1
     - 19
   * - 2
     - 18
   * - 3
     - stopped again (56 different nets over the three attempts)

2,307 of the top's 20,557 nets carry a point with an extension. The ECO
stage was taken out (f82aee6), and the repairs it was to make moved before
routing. Record Channel on the new outline met the same error on the
channel.

Hold in scan shift at the tree stage
------------------------------------

flow/rng_top/hold_shift.tcl on the tree-stage database (5_cts.odb) of the
release build, placement parasitics, fast corner:

.. list-table::
   :header-rows: 1

   * - Scope and margin
     - Endpoints below the margin
     - Buffers
     - HPWL after legalization
   * - every shift path, 0.15 ns
     - 1,800 (worst -0.328 ns, scan_out[15] from u_channel2)
     - 1,734
     - +16% (21,583 cells moved, 11.4 um on average)
   * - paths that the ring segment launches, 0.2 ns
     - 120
     - 115
     - +1% (0.2 um on average)

Of the 1,800, 513 were below 0.05 ns; 254 were below zero, most of them
from a channel's output pins into the links (bank_rd_data_q into
ack_data_q_r) and from a channel's scan_out to its port. The flat sign-off
of the same build passes every one of those paths in shift: the channel's
timing view and the port budget's reference register, which is taken
among the top's own registers here and among all of them in flat timing,
differ from flat timing. Leaving out the paths that the channels launch and
the scan_out ports, 156 endpoints were below 0.05 ns and 8 below zero (the
worst -0.038 ns, inside the estimator). The ring segment's paths into the
register file read 0.001 to 0.008 ns on placement parasitics, where
sign-off read down to -0.120 ns, so the repair takes those paths with
0.2 ns.

Clock tree with the latch on a leaf
-----------------------------------

flow/rng_top/cts.tcl on the release build's placement, with the release
channel views::

    scan_lockup_2_1/GATE_N on clknet_leaf_73_clock_column_quarter_plain_regs, 27 um away
    scan_lockup_0_0/GATE_N on a repeater halfway from clock_column_fast_plain, 874 um

scan_lockup_0_0 is the only sink of its tap, so the tap has no leaves. The
first version moved it beside its launching flop; its scan output then
crossed to the estimator on 2.3 ns of wire and buffers, and functional
setup read -4.146 ns on that path at the tree stage. With the repeater the
tree stage's slack table equals the release build's, apart from 0.006 ns
on clk_quarter setup (0.268 against 0.274 ns).

Antenna repair on the global routes
-----------------------------------

flow/rng_top/route.tcl on that tree-stage database after the shift
repair: global routing left no overflow (the router wrote no congestion
report, which stopped the first probe on opening it, fixed in 2f16287), and
the repair ran::

    boundary diodes: 1717
    [INFO GRT-0012] Found 172 antenna violations.
    [INFO GRT-0015] Inserted 98 diodes.
    [INFO GRT-0012] Found 24 antenna violations.
    [INFO GRT-0015] Inserted 25 diodes.
    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 11 diodes.

Channel routing with registered forwarding
------------------------------------------

The release run's channel (222dd00) left the global route with 45 gcell
edges over (record Closure on the turned column: 94). Detailed routing
read 21,402, 9,134, 8,589 and 2,527 markers in its first four passes
(previous build: 22,697, 9,863, 9,864 and 2,984). Of the 2,527, 2,008 lie
in x 1,850 to 2,000 um and y 150 to 250 um, the spot of the previous
builds, on nets of the fold bank (1,965 net ends) and the channel port
(679). The registered select removes the compare from the adder's path;
it does not thin the spot, where the fold bank's 4 SRAM data fronts, its
three write stages and two adders of both halves, and the readout to the
east port meet. This is the fifth attempt on the channel's routing, and
it misses too.
