Sign-off
========

The ``signoff`` command judges each level on its own: rng_channel with its
four SRAMs, and rng_top with the four channel copies read through their
timing views. Three checks lie outside it and are made by scripts of the
project: timing of the whole hierarchy flattened, the measurements of the
clock trees, and a scan shift simulation through every chain. Each script
prints one verdict line at the end and exits with a non-zero status unless
it passes. A missing input, or one that does not match the netlist, ends the
script with a FAIL line, and an error of the tool ends it with a non-zero
status and no PASS line.

``make signoff`` runs the command at both levels and every script even when
an earlier one fails, so that every report is written. Each run's output
is kept in build/signoff/ (``rng_channel.log``, ``rng_top.log`` and
``scripts/``). Its last step, scripts/signoff_verdicts.sh, prints one line
for each verdict (each level's sign-off, flat timing in each mode and corner,
the clock and spread reports at each corner, scan shift at each level, the
four-state check, the IR split and the floorplan check of each level) and
exits with a non-zero status unless every one is a pass. A log without its
verdict line counts as a failure.

The target first removes every file that a verdict is read from: both
levels' sign-off logs and output folders, the scripts' logs and the two
floorplan check reports, which are then written again. It then touches
build/signoff/started, and a verdict whose file is not newer than that stamp
counts as a failure. So when a level's build fails, its sign-off and the
scripts that read its outputs fail in that run, whatever an earlier run left
in the folder.

Inputs
------

The two timing scripts run in OpenSTA, one corner to a session, because with
several corners loaded a generated clock takes the slow corner's latency up
to its gate at the fast corner too. Both read the final netlists and
extracted parasitics of a sign-off run of each level:

.. code-block:: sh

   MODE=func CORNER=slow sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
   CORNER=fast sta -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl
   scripts/scan_shift.sh rng_top

.. list-table:: Inputs, set in the environment
   :header-rows: 1

   * - Variable
     - Default
     - Content
   * - MODE
     - func
     - func or shift (flat timing only)
   * - CORNER
     - slow
     - slow (cells and SRAMs at slow_1p08V_125C) or fast (cells at
       fast_1p32V_m40C, SRAMs at fast_1p32V_m55C)
   * - TOP_OUT, CHANNEL_OUT
     - build/signoff/rng_top, build/signoff/rng_channel
     - output folder of the level's sign-off run
   * - TOP_NETLIST, CHANNEL_NETLIST
     - layout/final.v in the level's output folder
     - final netlist of the level
   * - TOP_SPEF, CHANNEL_SPEF
     - parasitics/slow_1p08V_125C.spef or fast_1p32V_m40C.spef in the
       level's output folder
     - extracted parasitics of the level at the corner
   * - SDC
     - constraints/rng_top.MODE.sdc
     - constraints of the mode
   * - LIBERTY
     - the kit's cell Liberty and the three SRAM types at the corner
     - timing views, from the PDK
   * - CLOCKS
     - propagated
     - ideal, for a database that has no clock tree yet
   * - REPORTS
     - build/scripts/flat
     - path reports and spread tables
   * - TOP_CHAINS, CHANNEL_CHAINS
     - build/top/reports/scan_chains.txt, build/channel/reports/scan_chains.txt
     - chain lengths written by the scan stitching
   * - WORK
     - build/scripts/scan/LEVEL
     - build folder of the scan bench

Flat timing
-----------

scripts/flat_timing.tcl links rng_top with the channel's final netlist under
u_channel0 to u_channel3. The channel's timing view is never read, so every
path that crosses a partition boundary is timed through the channel's own
cells and wires. The top's SPEF is read once and the channel's SPEF once for
each copy (``read_spef -path u_channelN``). The top's constraints of the mode
are read as they stand, with the clocks propagated through the trees and the
5% early and late derates that the SDC sets.

Setup is judged at the slow corner and hold at both, in both modes. For each
path group the script prints the worst slack, the total negative slack and
the number of endpoints, then the 15 worst endpoints with the partition of
each end, and writes the five worst paths of each group to REPORTS. The
summary line is

.. code-block:: text

   FLAT <mode> <corner> setup_wns <ns> hold_wns <ns>

with ``-`` for setup at the fast corner, followed by ``FLAT PASS`` or
``FLAT FAIL`` and the reasons. The run fails when:

* a setup slack at the slow corner or a hold slack at either corner is
  negative, or no hold check is found,
* a driver has no parasitics, which is what a SPEF read under the wrong
  instance would leave,
* a SPEF names a net or pin that the netlists lack,
* the SDC gives a warning on the flat netlist, or check_setup finds an
  unclocked register or an unconstrained endpoint,
* CLOCKS is ideal. Ideal clocks only show the data paths of a placed
  database before its tree is built.

Clock measurements
------------------

scripts/clock_report.tcl loads the same flat timing in the functional mode
and takes the arrival of the rising clock edge at every sink. A sink is the
clock pin of an edge-triggered flop or of an SRAM (A_CLK and B_CLK). Every
arrival has an early and a late value with the SDC's derates applied, and is
counted from the block's clock pin: clk_fast for the three core clocks and
ring_clk for the ring.

The three core clocks part after the last pin that the paths from the
clk_fast port to the three root gates share. Its early and late arrivals differ only by derates
that launch and capture have in common, so that difference is taken out of
every spread between two clocks. Within one clock the common point is the
test mux at the root of its tree.

A crossing register pair is the launch and capture register of a timed path
between two of clk_fast, clk_half and clk_quarter, found from every endpoint
of such a path through its whole fan-in. Scan data inputs and the lockup
latches that drive them are left out, because they carry nothing in the
functional mode.

.. list-table:: Measurements
   :header-rows: 1

   * - Line
     - Measure
     - Limit (ns)
   * - DOMAIN_SKEW
     - for each of clk_fast, clk_half, clk_quarter and ring_clk, the latest
       late arrival less the earliest early arrival over its sinks
     - 0.7
   * - CROSSING_SKEW
     - for clk_half and for clk_quarter against clk_fast, the same spread
       over the crossing registers of both clocks at one boundary: those of
       a channel together with the top registers that exchange data with
       it, and the top's own pairs
     - 0.7
   * - INSERTION
     - the latest late arrival at any sink, divided clocks included
     - 5.1
   * - SPREAD
     - for each ordered pair of core clocks, the worst launch-to-capture
       spread over its register pairs: late launch less early capture
       (setup), and late capture less early launch (hold)
     - 0.7
   * - BUDGET insertion
     - mean of early and late arrival at a sink less that at the output of
       its root gate
     - 3.0
   * - BUDGET mismatch
     - difference of the mean arrivals of the two registers of a crossing
       pair
     - 0.35

The first four are limits of the specification and decide the verdict,
``CLOCKS PASS`` or ``CLOCKS FAIL``. The two budgets are the tree's own
allowances within those limits and are printed with PASS or FAIL beside
them without changing the verdict. Each line names the pins that set its
figure, and an ordered pair of clocks without any register pair is printed
as such. The spread table of each corner is written
to REPORTS/spread_CORNER.txt. The cross-ratio spread report that goes to
chip integration is scripts/spread_report.tcl. It lists each class of
register-to-register path between the core clocks with its worst pair, its
launch and capture arrivals and its spread against 0.7 ns: the decimator
output to the banks (clk_fast to clk_half), the dumps from the partitions
to the top (clk_half to clk_quarter), the loop corrections and predict
segments from the top to the partitions, the top's own crossings, and the
soft reset of each channel into its reset synchronizers. ``make signoff``
writes it at both corners, after the clock report, to
build/signoff/scripts/spread_report_CORNER.log.

The run fails when a limit is exceeded, a driver has no parasitics, a clock
reaches no sink, no crossing register pair is found, or one of the root
gates or test muxes of rng_clock_gen is missing from the netlist.

Scan shift
----------

scripts/scan_shift.sh simulates shift mode on the final netlists with
Verilator and no delays. For rng_top the top netlist and the channel netlist
are built together and all 20 chains are shifted. For rng_channel the
channel netlist is built alone with test_clk on its three clock ports, as
the top drives them in shift mode.

The cell models are written by Yosys from the kit's typical Liberty.
read_liberty skips the clock gates, whose state is given as a statetable, so
sg13g2_slgcp_1 and sg13g2_lgcp_1 are modelled in tb/scan/sg13g2_clock_gates.v.
The SRAMs are empty shells because no chain passes through them. The kit's
own Verilog models are not used, because in Icarus they are reported to lose
bits behind a clock tree of zero-delay buffers until Q has a delay.

The bench (tb/scan/rng_scan_tb.sv) holds scan_mode and scan_en at 1 and
both resets released, runs test_clk at 25 MHz, and drives each scan_in bit
from its own 16-bit LFSR for 2L + 64 cycles, where L is the longest chain.
The chain lengths are those that the scan stitching wrote (scan_chains.txt
of each level, the channel's four chains repeated for each copy). Every bit
that a chain shows from cycle L on must equal the bit that entered it
L cycles earlier. A lockup latch holds a bit for half a cycle and adds no
shift.

The script prints each chain's length and then ``SCAN PASS`` or
``SCAN FAIL`` with all lengths. A failing chain is reported with its number
of wrong bits and with the shift, if any, that its output does follow, so a
chain that is one flop longer than its report shows as such. The run also
fails when a netlist or chain report is missing, a chain report lists other
than four chains, or the bench does not build.

Power grid drop
---------------

The static drop limit of 3% of the supply applies to each rail from the
chip's straps to any cell. The drops of the two levels add, so the limit is
shared: 1.5% inside rng_channel and 1.5% at rng_top, each set as
ir_drop_pct in the level's sign-off configuration and measured by the
command's drop check.

The channel's drop is measured from its own TopMetal1 supply pins, where the
top's TopMetal1 straps lie on them. The block's grid ends at TopMetal1 and
TopMetal2 belongs to the chip, so the top's drop is measured from the points
where the chip's TopMetal2 straps, at the pitch given in the integration
notes, cross the block's TopMetal1 pins. Those points are the feed points of
the top's run. A run fed over every TopMetal1 pin would understate the top's
drop.

scripts/power_sources.tcl writes those points into signoff/rng_top.power.toml
from the top's database (the routed one by default; ``make signoff`` gives
it the power-grid database with ``ODB``), which the top's configuration
includes. After both levels have run, ``make signoff`` runs
``python3 scripts/ir_split.py``, which reads each level's report.json, adds the two
drops for each rail and passes only if every sum is at most 3.0%. A missing
report, figure or rail fails it.

Floorplan checks
----------------

scripts/check_floorplan.tcl holds each placed database to the floorplan and
scan targets. It runs after placement of each level, and in CI on
rng_channel. Utilization is the standard-cell area after
scan insertion, before the clock tree and repair, over the level's own
placement rows:

* rng_channel: all rows of its core, within 0.03 of the starting
  utilization of 0.56,
* rng_top: the rows of the west spine (the 40.32 um next to the west edge of
  the core) and of the east column (east of the strips and their 10 um
  halo), at most 0.59. The plain channels and the partitions never count.

The script also requires an east column at least as wide as its widest
SRAM with halos (436.64 um), a plain
channel between each pair of neighbouring strips wider than zero and at most
30 um, and a die of 2:1 at the top. Its report lists the macro, halo, pin,
layer and scan chain checks beside these.

Timing exceptions
-----------------

Every path between clk_fast, clk_half and clk_quarter is timed single-cycle
on the coincident edge, with one multicycle exception: the station time's
epoch_held, which loads only on the edge that clk_quarter shares, has a
whole clk_quarter cycle into its clk_quarter registers (proved in Yosys).
No false path lies between those clocks. The hand-off constraints add two
multicycle pairs of their own for the record port (see their rows). The other
exceptions concern the resets, the asynchronous ring_clk and the scan pins of
each mode. The
sign-off configurations add the crossings, latches and inserted ports that
the signoff command must accept. The table lists both with their reasons.
Its last column names the proof or testbench check that covers each entry,
or states that there is none. In the top's constraints ``$core_clocks`` stands for clk_fast, clk_half
and clk_quarter.

.. list-table:: Timing exceptions and sign-off entries
   :header-rows: 1
   :widths: 12 30 34 24

   * - Level, mode
     - Exception
     - Reason
     - Covered by
   * - rng_channel, func
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - The functional mode is timed with the reset synchronizers in the
       reset path.
     - Mode setting, no assertion. The testbench ties scan_mode to 0 in
       every run.
   * - rng_channel, func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - The functional mode is timed with the scan multiplexers on their
       data inputs.
     - Mode setting, no assertion. The testbench ties scan_en to 0 in every
       run.
   * - rng_channel, func
     - ``set_max_delay 5.555 -ignore_clock_latency -from [get_ports rst_n]``
     - rst_n is asserted asynchronously and released through a two-stage
       synchronizer in each clock domain. Its release must reach every
       synchronizer within one clk_fast period, which this bound sets in
       place of a clock check.
     - The clock-domain crossing check of signoff (scheme reset), which
       shows that rst_n reaches only the synchronizers. Testbench run
       resets.
   * - rng_channel, func
     - ``set_false_path -hold -from [get_ports rst_n]``
     - The assertion of rst_n is asynchronous, so it has no hold check.
     - The crossing check of signoff (scheme reset). Testbench run resets.
   * - rng_channel, shift
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - In scan shift the reset synchronizers are bypassed and every flop
       shifts.
     - Scan shift simulation of rng_channel.
   * - rng_channel, shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - In scan shift every flop takes its scan input.
     - Scan shift simulation of rng_channel.
   * - rng_channel, every mode
     - ``[[allow]] what = "latch", names = ["scan_lockup_*"]``
     - Lockup latches (sg13g2_dllrq_1) are placed where a scan chain passes
       from one clock tree to the next.
     - Scan shift simulation of rng_channel, in which a lockup latch must
       add no shift.
   * - rng_channel, func
     - ``[[crossing]] scheme = "reset", from = ["rst_n"], modes = ["func"]``
     - rst_n is asserted asynchronously and released through a two-stage
       reset synchronizer in each clock domain.
     - The crossing check of signoff verifies the scheme. Testbench run
       resets.
   * - rng_channel, every mode
     - ``[[inserted]] hold = { scan_en = 0, scan_mode = 0 }, ports =
       ["scan_in*", "scan_out*"], stage = "layout"``
     - The flow stitches the scan chains after synthesis, and the RTL ties
       scan_out low.
     - Equivalence check of signoff in the functional mode. Scan shift
       simulation of rng_channel for the shift mode.
   * - rng_top, func
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - The functional mode is timed with the test muxes passing the
       functional clocks and the reset synchronizers in the reset path.
     - Mode setting, no assertion. The testbench ties scan_mode to 0 in
       every run.
   * - rng_top, func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - The functional mode is timed with the scan multiplexers on their
       data inputs.
     - Mode setting, no assertion. The testbench ties scan_en to 0 in every
       run.
   * - rng_top, func
     - ``set_max_delay 5.555 -ignore_clock_latency -from [get_ports rst_n]``
     - rst_n is asserted asynchronously and released through two-stage
       synchronizers. Its release is bounded by one period of its fastest
       domain, clk_fast, in place of a clock check.
     - The crossing check of signoff (scheme reset). Testbench run resets.
   * - rng_top, func
     - ``set_false_path -hold -from [get_ports rst_n]``
     - The assertion of rst_n is asynchronous, so it has no hold check.
     - The crossing check of signoff (scheme reset). Testbench run resets.
   * - rng_top, func
     - ``set_max_delay 5.555 -ignore_clock_latency -from [get_ports ring_rst_n]``
     - ring_rst_n is asserted asynchronously and released through a
       two-stage synchronizer. It is held to the same bound as rst_n, which
       is shorter than one ring_clk period.
     - The crossing check of signoff (scheme reset). Testbench run resets.
   * - rng_top, func
     - ``set_false_path -hold -from [get_ports ring_rst_n]``
     - The assertion of ring_rst_n is asynchronous, so it has no hold check.
     - The crossing check of signoff (scheme reset). Testbench run resets.
   * - rng_top, func
     - ``set_max_delay 5.555 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks``
     - Every transfer from ring_clk to a core clock passes a two-stage
       synchronizer or is held under a synchronized handshake. The bound
       of one clk_fast period lets the held data settle before the
       handshake is seen.
     - Crossing between clocks. The crossing check of signoff, testbench
       runs ring and resets.
   * - rng_top, func
     - ``set_max_delay 5.555 -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk]``
     - Every transfer from a core clock to ring_clk passes a two-stage
       synchronizer or is held under a synchronized handshake. The bound
       of one clk_fast period lets the held data settle before the
       handshake is seen.
     - Crossing between clocks. The crossing check of signoff, testbench
       runs ring and resets.
   * - rng_top, func
     - ``set_false_path -hold -from [get_clocks ring_clk] -to $core_clocks``
     - ring_clk is asynchronous to the core clocks, so a hold check between
       them has no meaning.
     - Crossing between clocks. The crossing check of signoff.
   * - rng_top, func
     - ``set_false_path -hold -from $core_clocks -to [get_clocks ring_clk]``
     - ring_clk is asynchronous to the core clocks, so a hold check between
       them has no meaning.
     - Crossing between clocks. The crossing check of signoff.
   * - rng_top, func
     - ``set_multicycle_path -setup 4 -start`` and ``set_multicycle_path
       -hold 3 -start``, both ``-from [get_cells u_station_time/epoch_held*]
       -to [get_clocks clk_quarter]``
     - epoch_held loads only in the clk_fast cycle with divider_count at 3,
       and the quarter clock gate passes exactly the edge that ends that
       cycle. Its paths into clk_quarter (epoch_tick and epoch_count) have
       one whole clk_quarter period, and hold is checked on that shared edge.
     - ``scripts/prove_epoch_multicycle.sh``, an induction proof in Yosys on
       rng_clock_gen and rng_station_time with the gate's latch modelled,
       from any state after reset, stops and restarts included. Run by
       ``make ci``.
   * - rng_top, shift
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - In scan shift the test muxes put test_clk on every tree, the
       synchronizers are bypassed and every flop shifts.
     - Scan shift simulation of rng_top.
   * - rng_top, shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - In scan shift every flop takes its scan input.
     - Scan shift simulation of rng_top.
   * - rng_top, shift
     - ``set_case_analysis 0 [get_pins {u_clock_gen/u_half_gate/u_gate/GATE
       u_clock_gen/u_quarter_gate/u_gate/GATE}]``
     - The divided root gates are clocked by clk_fast, which is idle in
       shift, and feed only test mux inputs that scan_mode deselects. Their
       enables are launched on test_clk and have no capturing clock, and
       nothing they hold reaches a flop.
     - Scan shift simulation of rng_top, which holds clk_fast at 0 and
       shifts all 20 chains.
   * - rng_top, every mode
     - ``[[allow]] what = "latch", names = ["scan_lockup_*"]``
     - Lockup latches (sg13g2_dllrq_1) are placed where a scan chain passes
       from one clock tree to the next.
     - Scan shift simulation of rng_top, in which a lockup latch must add
       no shift.
   * - rng_top, every mode
     - ``[[crossing]] scheme = "other", from = ["rst_n"], to =
       ["u_channel*.rst_n"]``
     - Each channel releases rst_n through its own reset synchronizers,
       which the channel's own sign-off run checks.
     - The crossing check of rng_channel (scheme reset). The top takes the
       entry on its reason.
   * - rng_top, func
     - ``[[crossing]] scheme = "reset", from = ["rst_n", "ring_rst_n"],
       modes = ["func"]``
     - Both resets are asserted asynchronously and released through a
       two-stage reset synchronizer in each clock domain.
     - The crossing check of signoff verifies the scheme. Testbench run
       resets.
   * - rng_top, every mode
     - ``[[crossing]] scheme = "other", from = ["u_ring_reset.stage2"], to =
       ["scan_out"]``
     - The ring reset synchronizer ends a scan chain, and scan_out is read
       only in shift mode.
     - Scan shift simulation of rng_top. The crossing check takes the entry
       on its reason.
   * - rng_top, every mode
     - ``[[crossing]] scheme = "synchroniser", from =
       ["u_ring_segment.access_request", "u_register_file.core_ack",
       "u_quarter_reset.stage2", "u_ring_reset.stage2"]``
     - The ring segment and the register file exchange a four-phase request
       and acknowledge, and each side's reset state, through two-stage
       synchronizers.
     - The crossing check of signoff verifies the scheme. Testbench runs
       ring and resets.
   * - rng_top, every mode
     - ``[[crossing]] scheme = "qualified", from =
       ["u_ring_segment.access_address", "u_ring_segment.access_write_data",
       "u_ring_segment.access_write"]``
     - The ring segment holds the access from request to acknowledge, and
       the register file takes it only after the synchronized request.
     - The crossing check of signoff verifies the qualifier. Testbench run
       ring checks that a write returns its own data.
   * - rng_top, every mode
     - ``[[crossing]] scheme = "qualified", from =
       ["u_register_file.core_read_data", "u_register_file.core_error",
       "u_register_file.core_refused"]``
     - The register file holds the answer while it acknowledges, and the
       ring segment takes it only after the synchronized acknowledge.
     - The crossing check of signoff verifies the qualifier. Testbench run
       ring checks the answers.
   * - rng_top, every mode
     - ``[[inserted]] hold = { scan_en = 0, scan_mode = 0 }, ports =
       ["scan_in*", "scan_out*"], stage = "layout"``
     - The flow stitches the scan chains after synthesis, and the RTL ties
       scan_out low.
     - Equivalence check of signoff in the functional mode. Scan shift
       simulation of rng_top for the shift mode.
   * - rng_top, func, hand-off constraints only
     - ``set_multicycle_path -setup -start 4 -from [get_clocks clk_fast] -to
       [get_clocks rec_clk]`` and ``set_multicycle_path -hold -start 3 -from
       [get_clocks clk_fast] -to [get_clocks rec_clk]``
     - The record registers run on clk_quarter, which the Liberty view
       cannot carry, so its arcs relate them to clk_fast. rec_data and
       rec_valid are launched only on every fourth clk_fast edge, where
       clk_quarter and rec_clk rise, so launch is moved to that edge. The
       budget of 11.1 ns against rec_clk is unchanged.
     - Hand-off read-back, record_out setup and hold of the view against
       flat timing of both netlists, func at every corner.
   * - rng_top, func, hand-off constraints only
     - ``set_multicycle_path -setup -end 4 -from [get_clocks rec_clk] -to
       [get_clocks clk_fast]`` and ``set_multicycle_path -hold -end 3 -from
       [get_clocks rec_clk] -to [get_clocks clk_fast]``
     - rec_ready is captured by a clk_quarter register, which the view
       relates to clk_fast. Capture is moved to every fourth clk_fast edge,
       where clk_quarter rises, and keeps the setup uncertainty of
       clk_quarter (0.667 ns).
     - Hand-off read-back, record_in setup and hold of the view against
       flat timing of both netlists, func at every corner.

The functional case analysis has no check of its own. The chip must hold
scan_mode and scan_en at 0 in normal operation, as the integration notes
require.

Runs on the placed databases
----------------------------

Before the levels were first routed, the scripts were run on netlists written from
the flow's placed databases (build/channel/4_place.odb and
build/top/4_place.odb) with parasitics from ``estimate_parasitics
-placement``. Those have no clock tree and no clock net parasitics, so every
timing run fails on its unannotated drivers, and the propagated clock
figures measure unbuffered clock nets. They are estimates that only show the
scripts at work.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - flat timing, func, ideal clocks, slow
     - setup_wns -0.717, hold_wns -0.355 (estimate)
   * - flat timing, func, ideal clocks, fast
     - hold_wns -0.145 (estimate)
   * - clock measurements, slow and fast
     - FAIL on every limit, unbuffered clock nets
   * - scan shift, rng_channel
     - PASS, four chains of 838
   * - scan shift, rng_top
     - PASS, 20 chains (916, 916, 916, 913 and 16 of 838)

Each script was also seen to fail on a broken input. A copy of the channel
netlist with the scan input of one flop, 400 flops before scan_out[2], tied
to 0 gave ``SCAN FAIL`` on chain 2 alone with 422 of 902 bits wrong, and a
copy of the top netlist cut 500 flops before scan_out[1] failed chain 1
alone. A chain report one flop short failed with "the output follows scan_in
after 838 shifts, not 837". A SPEF from another placement gave
``FLAT FAIL: a SPEF names nets or pins that the netlists lack``, and a
missing SPEF gave ``FLAT FAIL: no channel SPEF``.
