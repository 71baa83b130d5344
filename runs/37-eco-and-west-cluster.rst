ECO on the routed databases
===========================

This record holds the work of one session on the release build of record
Release run with registered forwarding (the clean clone at 222dd00 with
the top's scripts up to 1385a19, folder release_f):

- the cause of the router's DRT-1010 on a routed database read back, and
  the top's ECO stage that it made possible (flow/rng_top/eco.tcl,
  144da36), probed and then run by make in the release folder;
- the channel's routing spot, found to be the traffic between the ports
  and the units west of the SRAM cluster, and the floorplan that removes it
  (5e38b36), on a scratch channel with its own sign-off;
- two attempts at an ECO stage for the channel, which did not route, and a
  hold margin for the channel's east-input capture registers;
- a scratch top on the new channel.

Threads were pinned as in the flow: eight for the ECO sessions and
detailed routing, four for the other stages, eight (or six on the scratch
channel) for the sign-off command. The gate-level row was tried again with
signoff 1.6d on the release build first (section Gate-level row).

DRT-1010 on a routed database
-----------------------------

Record Hold repair before routing took the ECO stage out because the
detailed router, on the routed top read back, stopped with DRT-1010 three
times on new nets. Two probes on the release build's 6_route.odb, eight
threads, one detailed-routing pass each, settle the cause:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - read_db, detailed_route
     - no error; 0 violations after the pass, 3.5 minutes
   * - read_db, extract_parasitics (the flow's rule file), detailed_route
     - 21 errors, then stop

The second session's first lines::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 13.02) end=(11.04, 12.6), layer Metal3 on net scan_out[0]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 446.46) end=(12.96, 446.88), layer Metal3 on net scan_out[14]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(47.04, 632.52) end=(60, 633.36), layer Metal3 on net scan_mode_fanout_1_1

In the routed database every path of if_data[25] holds one segment; the
net of record 35's error is decoded here from 6_route.odb (OpenROAD's
Python dbWireDecoder)::

    PATH Metal3  POINT (50880, 627900)  POINT (50880, 628320)
    PATH Metal3  POINT (50880, 628320)  POINT_EXT (60000, 628320, 0)

The extraction rewrites each net's wire into ordered paths, and the
router's reader, which looks ahead for a turn only at a plain point, then
joins the start of one segment to the end of the next where the turn
leads into a point with an extension. The ECO stage of record Hold repair
before routing extracted in the session that then routed. The new stage
extracts in a session of its own, which saves no database, and the repair
session reads the written parasitics.

The top's ECO stage
-------------------

flow/rng_top/eco.tcl runs between routing and finishing, in two rounds
(functional, then scan shift), each as an extraction session and a repair
session. A round repairs, on the extracted wires:

- slew and capacitance, by driver: a driver over 85% of a limit gets the
  next drive strength of its cell; a channel output or a cell without a
  stronger one gets a buffer beside the driver;
- hold with a margin of 0.05 ns (the record ports and rec_ready set aside,
  as in the route stage);
- antennas, with up to two more passes for the nets routed again.

Only the new and resized cells are legalized (all others locked), the
wires of the nets whose pins changed are removed, and those nets are
routed again. A round whose routing leaves a marker passes its input on.

Three probes on the release build's 6_route.odb decided its form:

.. list-table::
   :header-rows: 1

   * - Probe
     - Changes
     - Detailed routing, markers by pass
     - Result
   * - repair_design for slew and capacitance (margins 10%)
     - 6 fanout buffers (sg13g2_buf_1), 35 hold buffers, 123 diodes
     - 4,295, 716, 508, 73, 20, 20, 0
     - antennas 102 to 3, hold +0.050 ns, but a new maximum-delay miss of -0.889 ns
   * - repair by driver (the stage as committed)
     - 6 buffers at channel outputs, 2 flops sized up, 35 hold buffers, 125 diodes
     - 4,751, 783, 669, 100, 28, 10, 10, 0
     - antennas 102 to 5, hold +0.051 ns, no slew or capacitance over 85%
   * - antenna pass on the second probe's output
     - 6 diodes on 5 nets
     - 241, 59, 42, 8, 3, 3, ..., 0
     - antennas 5 to 0

repair_design repaired only fanout, the kit's limit of 8, with
sg13g2_buf_1 cells sized on wire-load models (EST-0027 "no estimated
parasitics"). One of them then drove 375 fF at a 2.356 ns edge, and the
path from u_quarter_reset into the ring segment's synchronizer missed its
maximum delay by 0.889 ns. The extraction also reads less than sign-off:
0.29 pF and 2.43 ns where sign-off read 317.3 fF and 2.718 ns. Hence the
repair by driver with a 15% margin.

The first probe also found that the route stage's extra hold uncertainty
for the SRAMs, on ``*/u_macro/A_CLK``, matches no pin at the top (STA-0363:
the instances are named ``...g_512.u_macro``). Sign-off passes hold into
every SRAM of the release build without it; the ECO stage adds none.

The release folder at 144da36
-----------------------------

The clone of record Release run with registered forwarding was brought to
144da36 and ``make signoff`` started at 15:51. Every stage before the ECO
was up to date by content (the checksums of each stage's inputs were
compared by hand before the start: only the top's finishing stage had
changed); the ECO stage, finishing, the GDS, both sign-off runs and the
project's scripts ran. The channel's databases are those of record 36,
and its sign-off gives the same verdict (SIGNOFF OPEN, 23 passed).

The ECO's functional round on the release build, from its log::

    eco electrical: 165 pins over (1 - 0.15) of the library's default limits, 8 nets over (1 - 0.15) of their own
    eco func: worst hold -0.019 ns, 8 nets over the slew and capacitance margin, 102 antenna nets
    eco electrical: 2 drivers resized, 6 buffers
    [INFO RSZ-0032] Inserted 35 hold buffers.
    [INFO GRT-0015] Inserted 125 diodes.
    eco func: 168 cells new, resized or moved, 196 nets to route, 0 wires removed
    eco func: router markers 0
    eco func: antenna nets after the round 5
    eco func_antenna_1: router markers 0
    eco func: antenna nets after antenna pass 1: 0
    eco func: worst hold after 0.051 ns, 0 nets over a slew or capacitance limit, 0 over the margin
    eco shift: worst hold 0.051 ns, 0 nets over the slew and capacitance margin, 0 antenna nets
    eco shift: nothing over the margin, the database is the round's input

"0 wires removed": the global router's incremental mode had already
removed the wires of the nets that the repairs touched.

The top's sign-off on the release build with the ECO (signoff 1.6d, with
the pending rows of 63bcc8a)::

    FAIL  antenna      1 of 2 items passed
      fail pending/*: nothing fails under the pending row rng_top:antenna: remove the row
    FAIL  electrical   19 of 20 items passed
      fail pending/*: nothing fails under the pending row rng_top:electrical: remove the row
    FAIL  slack        42 of 43 items passed
      fail pending/*: nothing fails under the pending row rng_top:slack: remove the row
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    OPEN  gatesim      3 of 22 items passed
    OPEN  lvs          12 of 13 items passed
    OPEN  drc          3 of 7 items passed
    SIGNOFF FAIL rng_top (not signed off): 23 passed; failed: antenna, slack, electrical; open: gatesim, drc, lvs, levels

The three failed checks fail only on their stale pending rows, which are
removed. With the rows removed, ``signoff run signoff/rng_top.toml --only
antenna,slack,electrical,clocks`` on the same build (its own ``--out``)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed

The top's own checks that remain open are the channel's (DRC, LVS and
levels, with record 36's channel inside) and the gate-level tool limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 36 (no ECO)
     - This run (ECO at 144da36)
   * - setup, every mode and corner
     - passes (0.000 ns)
     - passes (0.000 ns)
   * - hold, func fast; shift fast
     - -0.014 ns, 6 endpoints; -0.014 ns
     - +0.021 ns; +0.034 ns
   * - slew, capacitance
     - 2.718 ns on 2 pins; 317.3 and 304.8 fF
     - pass
   * - antenna nets
     - 102
     - 0
   * - router check
     - 0 markers
     - passes
   * - DRC
     - 616, in the channel strips
     - 616 (M2.b 340, M4.b 180, M3.b 76, M5.b 20), the same
   * - LVS
     - the channel not shown clean
     - the same
   * - clock slew, typical
     - passes
     - 104.1 ps, passes
   * - IR drop
     - 0.262% VDD, 0.285% VSS
     - 0.286% (worst rail)
   * - power on the workload
     - 153.19 mW
     - 153.22 mW
   * - standard-cell area, placed cells
     -
     - 435,514 um2, 22,127

The ECO stage's time in the run: 15:51 to 16:24, of which the functional
round's two detailed routings took most; the shift round found nothing
over its margin.

The project's scripts, as make signoff ran them::

    FLAT func slow setup_wns -0.676 hold_wns 0.107      FLAT FAIL: setup
    FLAT func fast hold_wns -0.091                      FLAT FAIL: hold
    FLAT shift slow setup_wns 6.962 hold_wns 0.107      FLAT PASS
    FLAT shift fast hold_wns -0.091                     FLAT FAIL: hold
    DOMAIN_SKEW FAIL slow 1.050 ns, limit 0.7 ns
    CROSSING_SKEW FAIL slow 0.780 ns, limit 0.7 ns
    BUDGET FAIL insertion after the root gates 3.405 ns at u_range_loop/g_channel[1].phase_value[12]$_DFF_PN0_/CLK, budget 3.0 ns
    BUDGET FAIL mismatch at crossing registers 0.748 ns at u_range_loop/g_channel[1].phase_value[23]$_DFF_PN0_/CLK u_channel1/u_channel_port/loop_phase_captured[23]$_DFF_PN0_/CLK, budget 0.35 ns
    CLOCKS FAIL: DOMAIN_SKEW, CROSSING_SKEW, SPREAD     (slow)
    CLOCKS PASS                                          (fast; mismatch 0.364 ns over the 0.35 ns budget)
    SPREAD FAIL: slow 1.070 ns, limit 0.700 ns: (a) hold, (b) hold, (c) setup, (d) hold
    SPREAD PASS fast 0.508 ns, limit 0.700 ns
    SCAN PASS: 4 chains (rng_channel), SCAN PASS: 20 chains (rng_top)
    XPROP PASS

The flat setup miss is the channels' fold bank (record 36's channel). The
flat hold misses are inside the channels' half-band filter
(u_channel2/u_halfband/odd_in_phase[12] to pair_sum_in_phase[12],
-0.091 ns, in all four channels); the top's own paths pass. The clock
figures at the slow corner are those of record 36 within 0.02 ns.

Gate-level row
--------------

``signoff run signoff/rng_top.toml --only gatesim`` with signoff 1.6d on
the release build (before the ECO) gives 3 of 22 items, as before. On both
netlists the tests workload, epoch_phase, predict_late, soft_reset,
loop_latency, resets, fifo and enable fail on channel 1's first record
(for example predict_late: fold_i 00000292 where 00000295 is expected;
resets: sum_i 2020 where 5109760 is expected). The synthesized netlist's
ring test reads 0x10 at 026 (seed 1). The final netlist's ring test reads
0x04 at 02e (seed 2), and its saturation test fails from seed 2 on
channel 3's first record (predict_late 1 where 0 is expected). Those last
two were not traced; they are of the same kind (a channel's first record,
a register read after reset), and the row stays with them added.

The channel's routing spot
--------------------------

A sixth look at the spot counted the cells in x 1,850 to 2,000 um,
y 150 to 250 um of the release build's channel: 264 buffers, of which 165
long-wire buffers (``wire*`` at the channel level and in u_channel_port)
and 108 tie cells of the SRAMs' idle pins, beside 152 cells of the bank
logic. Every interface port of the channel is on the east edge; the
cluster stood 120 um from it, and the channel port's registers were spread
from x 523 to 2,418 um (10th to 90th percentile), next to the units that
they serve. The nets between the ports and those units could cross the
cluster only through the 119 um gap between the SRAM rows or on Metal5
over the SRAMs.

Continuing the release build's detailed routing from its database (six
threads, a new session) did not clear the spot: 1,134, 1,134, 1,132,
1,123 and 1,095 markers after passes 0 to 4, at about six minutes a pass;
the probe was stopped.

With the cluster at the west end of the core (5e38b36), on the release
build's scan netlist and the flow's stages run by hand in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (cluster at the east)
     - Scratch (cluster at the west end)
   * - placement wire length (HPWL after legalization)
     - 1,640,156 um
     - 1,367,418 um
   * - worst setup after placement
     - -0.229 ns
     - -0.337 ns
   * - global route overflow
     - 45 edges
     - 0
   * - worst setup after the global-route repairs
     - -0.566 ns, 8 endpoints
     - -0.513 ns, 8 endpoints
   * - detailed routing, markers by pass
     - 21,402, 9,134, 8,589, 2,527, 1,978, 1,818, 1,617, 1,496, 1,134 (stopped at the bound)
     - 11,862, 4,907, 4,568, 95, 0
   * - antenna round after routing
     - not run (markers left)
     - 67 nets to 6 (routing 3,467, 368, 318, 0)
   * - route stage time
     - 68 minutes
     - 25 minutes

The global stage first stopped: it opened the first global route's
congestion report to decide on antenna repair, and the router writes that
report only when it leaves edges over. It now reads the last global
route's report and counts a missing one as no overflow (5e38b36).

Sign-off of the scratch channel (signoff 1.6d, ``--out`` of its own, with
the pending rows of 63bcc8a)::

    OPEN  antenna      0 of 1 items passed
      fail nets: 6 nets break an antenna rule: net1363 on Metal3 at output1363/A (ratio 289.24, at most 200.00), ...
    PASS  electrical   19 of 19 items passed
    OPEN  slack        40 of 42 items passed
      fail hold/func/typ_1p20V_25C: -0.012557 ns (at least 0), loop_phase[11] to u_channel_port/loop_phase_captured[11]$_DFF_PN0_/D; 1 of 6915 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.072817 ns (at least 0), loop_phase[11] to u_channel_port/loop_phase_captured[11]$_DFF_PN0_/D; 23 of 6915 endpoints miss, by 0.8522 ns in all
    FAIL  lvs          10 of 11 items passed
      fail pending/*: nothing fails under the pending row rng_channel:lvs: remove the row
    FAIL  routing      6 of 7 items passed
      fail pending/*: nothing fails under the pending row rng_channel:routing: remove the row
    FAIL  clocks       16 of 17 items passed
      fail pending/*: nothing fails under the pending row rng_channel:clocks: remove the row
    OPEN  drc          3 of 7 items passed
      (deck: 862 KLayout rules, 0 violations; the fourth failing item is the stale pending row)
    SIGNOFF FAIL rng_channel (not signed off): 23 passed; failed: routing, drc, lvs, clocks, record; open: antenna, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (record 36)
     - Scratch, cluster at the west end
   * - setup, func slow
     - -0.677 ns
     - +0.076 ns
   * - hold, func fast
     - -0.168 ns, 47 endpoints
     - -0.073 ns, 23 endpoints (east inputs into the channel port)
   * - hold, shift fast
     - -0.127 ns
     - +0.006 ns
   * - router violations, DRC
     - 1,093, 154
     - 0, 0
   * - LVS
     - 27 shorts
     - clean
   * - antenna nets
     - 125
     - 6
   * - clock slew, typical; port skew
     - 165.7 ps; 0.492 ns
     - 99.9 ps; 0.452 ns
   * - wire length, wire capacitance slow
     - 2,055,001 um, 464.4 pF
     - 1,715,486 um, 355.9 pF
   * - standard-cell area
     - 491,739 um2
     - 484,536 um2
   * - IR drop, power
     - 0.318%, 35.94 mW
     - 0.193%, 36.41 mW
   * - mutants
     - 93.3% and 95.0%
     - 93.3% and 95.0% (the same survivors)

The record item fails because the scratch's figures differ from those in
runs/signoff.csv (record 36), as expected of a different layout.

Hold on the channel's east inputs
---------------------------------

The 23 hold misses of the scratch channel all run from the east inputs
(loop_phase, loop_rate, pred_carrier, pred_range) into the channel port's
clk_half capture registers. The route stage repaired them on global-route
parasitics to its 0.05 ns margin or above, so sign-off sees them at least
0.12 ns shorter. The route stage now gives the 217 registers that the east
inputs reach (found forward from the ports through buffers, up to eight
cells deep) extra hold uncertainty while it repairs. Both probes started
from the scratch channel's tree stage (5_cts.odb) and ran the rest of the
flow and the sign-off command as above:

.. list-table::
   :header-rows: 1

   * - Extra uncertainty
     - Hold buffers at global route
     - Detailed routing, markers by pass
     - Sign-off hold, func fast
     - Other figures
   * - none (the scratch channel above)
     - 8
     - 11,862, 4,907, 4,568, 95, 0
     - -0.073 ns, 23 endpoints
     - setup +0.076 ns; 6 antenna nets
   * - 0.1 ns
     - 27
     - 11,623, 4,322, 4,577, 81, 0
     - -0.052 ns, 21 endpoints
     - 4 antenna nets
   * - 0.25 ns (5e68fe5)
     - 306
     - 12,027, 4,644, 4,607, 80, 10, 10, 0
     - -0.008 ns, 3 endpoints (pred_carrier[8] into carrier_word_data[8])
     - setup +0.013 ns; shift hold +0.001 ns; 5 antenna nets

The last probe's sign-off::

    OPEN  antenna      0 of 1 items passed
      fail nets: 5 nets break an antenna rule: net1345 on Metal3 at output1345/A (ratio 474.06, at most 200.00), net1252 on Metal3 at u_channel_port/range_word_data[9]$_DFF_PN0_/D (ratio 224.38, at most 200.00), ...
    OPEN  slack        41 of 42 items passed
      fail hold/func/fast_1p32V_m40C: -0.008374 ns (at least 0), pred_carrier[8] to u_channel_port/carrier_word_data[8]$_DFF_PN0_/D; 3 of 6915 endpoints miss, by 0.01578 ns in all
    SIGNOFF FAIL rng_channel (not signed off): 23 passed; failed: routing, drc, lvs, clocks, record; open: antenna, slack

Routing, DRC (0 violations), LVS and clocks fail only on their stale
pending rows; record fails on figures that differ from runs/signoff.csv.
Its other figures: router violations 0, clock slew 97.1 ps, port skew
0.443 ns, IR drop 0.193%, power 36.43 mW, standard-cell area 489,189 um2,
wire length 1,729,252 um, gate-level runs 22 of 22, mutants 93.3% and
95.0%. The channel's floorplan check passes 36 of 36 items on the scratch
placement, and ``signoff run --early`` on it passes (lock, exceptions,
constrained, sdc).

A channel ECO, tried and not taken in
-------------------------------------

The ECO stage, made level-generic, was run twice on the scratch channel's
routed database. It read each corner's parasitics scaled as sign-off's are
(its parasitics of record 36 carry capacitance units of 1.12 pF at the
slow and 0.88 pF at the fast corner, 'slow with max RC, fast with min RC'
in its documentation).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changes
     - Detailed routing
   * - setup by sizing (it read -0.087 ns), slew and capacitance, hold, antennas
     - 143 cells new, resized or moved, 291 nets to route
     - 945, 173, then 173 markers in every pass to the 16th
   * - slew and capacitance, hold, antennas
     - 141 cells, 287 nets
     - 1,059, 186, then DRT-1231 (a pin without an access point, u_mixer/u_quadrature_multiplier/product[15] SCD); with that instance's wires removed, 186 markers in every pass to the 16th

Neither route was kept, and the channel has no ECO stage. The markers were
Metal2 shorts and spacing between nets of the bank logic and the
correlator (for example u_fold_bank/written_i[79] against
u_fold_bank/net3281 at (535.1, 206.0) um); why sixteen passes left them
unchanged was not found.

A scratch top on the new channel
-------------------------------

The top was started from its synthesized netlist on the first scratch
channel's views (scan, floorplan, power grid, placement, tree, hold in
shift and routing run by hand, 16:33 to 16:46). Its global route left no
edge over. Detailed routing began from 25,321 markers (record 36: 20,385)
and stood at 772 markers after nine passes (25,321, 11,147, 10,244, 3,228,
1,756, 1,255, 1,040, 936, 772) at 18:51, when the work of the session was
landed; the run is cut by the end of the session, and no figure of it is used elsewhere.
