Release run with the top's pin skew in the channel's constraints
================================================================

This record holds the clean-checkout run of ``make signoff`` of this
session, two probes that decided what went into it, and one scratch
channel built beside it with the channel's new ECO stage. Threads were
pinned as in the flow: four for every stage, eight for the channel's
detailed routing and for the sign-off command, twelve for the top's route
and ECO stages. The scratch channel and the probes ran at three threads
beside the release run. Times are the machine's clock.

What went into the run
----------------------

Two changes were made and judged before the run started, each from a
probe on the databases of record Release run with the SRAM cluster at the
west end.

**The top's skew between the channel's clock pins (4c17096).** Flat timing
of that record failed hold only inside the channels, on paths from
clk_fast to clk_half registers, and a flat probe with the scratch channel
of 9410218 inside the release top still read -0.044 ns at the fast corner.
scripts/channel_pin_arrivals.tcl (committed in d957c43) reads, in flat
timing with the SDC's derates, the clock arrivals at each channel's clock
pins on that top with the scratch channel:

.. list-table:: Skew at the channel pins, late capture against early launch for hold (ns)
   :header-rows: 1

   * - Pair
     - u_channel0
     - u_channel1
     - u_channel2
     - u_channel3
     - Channel SDC (hold) before
   * - clk_fast to clk_half, fast corner
     - +0.161
     - +0.158
     - +0.158
     - +0.152
     - 0.05
   * - clk_fast to clk_half, slow corner
     - +0.372
     - +0.369
     - +0.365
     - +0.351
     - 0.05
   * - clk_quarter to clk_fast, fast corner
     - -0.032
     - -0.034
     - -0.008
     - -0.008
     - 0.11
   * - clk_half to clk_quarter, fast corner
     - +0.025
     - +0.031
     - +0.002
     - +0.007
     - 0.15
   * - clk_quarter to clk_half, fast corner
     - +0.084
     - +0.079
     - +0.105
     - +0.099
     - 0.05

clk_half reaches every channel up to 0.161 ns after clk_fast at the fast
corner, where the channel's constraints gave that pair only the 0.05 ns of
every clock. 4c17096 sets the pair's hold uncertainty to 0.25 ns (0.161 ns,
0.05 ns and 0.04 ns for a top balanced to a rebuilt channel), and the
route stage repairs it at 0.30 ns. The last row was read after the run had
started, with the committed script: clk_quarter to clk_half has 0.05 ns in
the SDC against a skew of up to 0.105 ns. Its paths are the east inputs,
which the route stage repairs with 0.35 ns more, and flat timing of this
run reads them (below).

**The top's gate-level runs (24ca586).** The top's gate-level check
simulates a hardened block as its [[macro]] model when one is given, else
as its RTL. As RTL, a channel whose reset is low from time zero never sees
a falling edge (design review G1). A sign-off run of the gate-level check
alone (``--only gatesim``, own output folder) on the record's databases
with the channel's final netlist as its model passed 22 of 22 items in
156 s, where the run of that record passed 4 of 22. A second run on the
same databases (design, bench, coverage, mutants, gate-level, macros,
power, levels) passed all but levels, which that record's channel left
open; bench and coverage still read the channel's RTL. 24ca586 gives the
channel's final netlist as its model, and ``make ci``, which builds no
channel netlist, names the RTL (CI passed on 24ca586). The same commit
removed the pending rows of the channel's hold and of the top's LVS,
levels and gate-level runs, which this run was to show passing.

A first clone of 4c17096 (started at 00:49) was stopped at 01:08 in the
channel's detailed routing so that the run would carry 24ca586 too; none
of its figures is used.

The run
-------

The clone was made at 24ca586 and ``make signoff`` started at 01:08 in an
empty build folder. Nothing was pulled into it, except signoff/pending of
56404c0, checked out alone before the top's sign-off started. No stage
reads that file.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - rng_channel synthesis to placement
     - 01:10
   * - rng_channel tree (350 hold buffers, 247 in record 38)
     - 01:13
   * - rng_channel global route (14 hold buffers)
     - 01:17
   * - rng_channel detailed route: 7 passes to 0 markers, then 3 antenna rounds (53, 9, 1, 0 nets)
     - 01:47
   * - rng_channel finish, GDS, three timing views
     - 01:49
   * - rng_channel sign-off (beside the top's back end)
     - 02:05
   * - rng_top scan to tree and hold in shift
     - 02:00
   * - rng_top route: global route without overflow, detailed route 10 passes (20,068, 8,251, 7,795, 1,086, 364, 134, 57, 36, 36, 0)
     - 02:43
   * - rng_top ECO, func round (4 drivers resized, 9 buffers, 33 hold buffers, 102 antenna nets to 0 in three routings, each to 0 markers)
     - 03:20
   * - rng_top ECO, shift round (1 cell), finish and GDS
     - 03:23
   * - rng_top sign-off
     - 03:38
   * - flat timing, clock report, spread report, scan shift, four-state check, floorplan checks
     - 03:46

``make signoff`` took 158 minutes (real 158m8s), against 231 minutes in
record Release run with the SRAM cluster at the west end. The top's
detailed routing took 43 minutes in 10 passes (1 h 16 min in 15 passes
there).

rng_channel
-----------

Sign-off (``signoff run signoff/rng_channel.toml -j 8 --record``, by make)::

    FAIL  slack        40 of 42 items passed, 288 s
            fail setup/func/slow_1p08V_125C: -0.052353 ns (at least 0), u_carrier_nco/rate_rate[31]$_DFFE_PN0P_/Q to u_carrier_nco/rate_tap[26]$_DFF_PN0_/D; 3 of 6920 endpoints miss, by 0.1242 ns in all
            fail hold/func/fast_1p32V_m40C: -0.007824 ns (at least 0), scan_in[1] to u_range_nco/aid_rate[20]$_DFF_PN0_/SCD; 1 of 6915 endpoints miss, by 0.007824 ns in all
    SIGNOFF FAIL rng_channel (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The pending file of 24ca586 had no row for the channel's slack. The same
command on the same databases, with the rows of 56404c0 and its own
output folder (three threads, after the run)::

    SIGNOFF OPEN rng_channel (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

Every other check passes: routing, DRC (0), LVS, antennas (0), clocks
(clock slew 109.0 ps, port skew 0.450 ns), electrical, IR (0.193%), gate
level 22 of 22, mutants 93.3% and 95.0%, coverage 100% and 98.6%. Power is
36.49 mW and standard-cell area 493,292 um2. Hold from clk_fast to
clk_half, the miss of record 38, passes: the worst hold at the fast corner
in shift is +0.005 ns, and in func only scan_in[1] misses. The setup miss
is on the carrier NCO's rate path, which passed by 0.006 ns in record 38:
the route stage read it at -0.104 ns (clk_fast, 3 endpoints) after its
repair, and sign-off -0.052 ns.

The channel's ECO stage (scratch)
---------------------------------

The route stage repairs on global-route parasitics and leaves such
margins to chance. ca6cee2 adds an ECO stage on the routed channel
(flow/rng_channel/eco.tcl, with the top's incremental routing moved into
flow/eco_routing.tcl). It was run on this run's routed channel
(6_route.odb copied to a scratch build folder, stages run by hand at
three threads, then finish, GDS, the three views and sign-off at three
threads, in a clone of main).

A first round read the stage's own extraction: it read the worst setup at
+0.098 ns and the worst hold at -0.013 ns, where sign-off read -0.052 ns
and -0.008 ns, so its 0.10 ns setup margin reached only a reset
synchronizer and one resize. It was stopped, and the stage now reads a
sign-off run's parasitics when SIGNOFF_PARASITICS names them (this run's,
copied), else its own extraction with a 0.20 ns setup margin. A second
round with sign-off's parasitics resized one cell and swapped one pair of
pins (setup -0.052 to +0.044 ns in its own reading), inserted two hold
buffers, and routed 8 nets to 0 markers in four passes; hold repair left
aid_rate[20]/SCD at +0.003 ns (RSZ-0064, under its 0.03 ns margin). The
stage now puts a delay cell (sg13g2_dlygate4sd1_1) in front of each
endpoint that hold repair leaves under the margin. The third round, with
that, changed 4 cells and routed 10 nets to 0 markers. Its sign-off::

    PASS  slack        42 of 42 items passed, 962 s
    SIGNOFF PASS rng_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.005 ns, hold +0.005 ns (shift, fast corner; +0.032 ns in
func), clock slew 109.0 ps, port skew 0.450 ns, IR 0.193%, power
36.49 mW, standard-cell area 493,330 um2, gate level 22 of 22, mutants
93.3% and 95.0%. The first sign-off of this scratch channel was started
by the first round's script and overlapped the third round's files; it was
stopped and its output is not used.

make runs the stage without sign-off's parasitics. Its own extraction,
read unscaled, had put the worst setup 0.150 ns above sign-off's. With the
capacitance scaled per corner as sign-off reads the kit's nominal rules
(1.12 slow, 0.88 fast; 15f87f6), a second scratch channel from the same
routed database read -0.096 ns setup and -0.007 ns hold before repair
(sign-off: -0.052 and -0.008 ns). At the setup margin of 0.20 ns that it
then had, the round changed 31 cells and routed 72 nets to 0 markers, and
ended at -0.026 ns in its own reading, since sizing alone went no
further. Its first sign-off failed at once (5 passed) because the scratch clone had no build link; run again with the link (three threads, own output folder), it passes slack at
setup +0.013 ns and hold +0.032 ns; its verdict is FAIL only on the pending
row for the channel's slack that its clone still held ("nothing fails
under the pending row rng_channel:slack"). The scaled reading is about
0.04 ns more pessimistic than sign-off for setup and within 0.001 ns for
hold, so 15f87f6 sets both margins to 0.03 ns. The release run of 62d13fd
(below) is the first build with the stage run by make.

A flat probe (scripts/flat_timing.tcl, func mode, three threads; not a
build) with this scratch channel's netlist and parasitics inside this
run's top::

    FLAT func slow setup_wns 0.0 hold_wns 0.172
    FLAT PASS
    FLAT func fast setup_wns - hold_wns 0.032
    FLAT PASS

rng_top
-------

Sign-off (by make, under the pending file of 24ca586)::

    PASS  slack        42 of 42 items passed, 56 s
    PASS  gatesim      22 of 22 items passed, 595 s
    FAIL  lvs          12 of 13 items passed, 652 s
            fail pending/*: nothing fails under the pending row rng_top:lvs: remove the row
    PASS  drc          3 of 3 items passed, 676 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL rng_top (not signed off): 28 passed; failed: lvs; open: levels; not applicable: frozen, rebuilt, faults, record

LVS passes; the row that 56404c0 had put back was stale. The same command
on the same databases with the rows of 30c1c35 and its own output folder,
after the run::

    PASS  lvs          12 of 12 items passed, 566 s
    SIGNOFF OPEN rng_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

Setup 0.000 ns; hold +0.029 ns (func, fast) and +0.034 ns (shift, fast);
clock slew 89.8 ps; port skew 0.457 ns; IR 0.279%; power 155.44 mW;
standard-cell area 435,068 um2; DRC 0; antennas 0; gate-level runs 22 of
22 on both netlists, the first time at the top; mutants 86.7% and 75.0%;
coverage 99.0% and 97.8%.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Record 38
     - This run
   * - flat timing, func slow (setup, hold)
     - 0.000, -0.037 ns
     - -0.052 ns (the channel's rate path, in every channel), +0.152 ns
   * - flat timing, func fast (hold)
     - -0.099 ns
     - +0.007 ns (fold bank readout_data_i into written_i, a scan data pin)
   * - flat timing, shift slow and fast (hold)
     - -0.029, -0.095 ns
     - +0.152, +0.007 ns
   * - clock report, slow: domain, crossing, spread
     - 0.927, 0.852, 0.838 ns
     - 0.948, 0.830, 0.813 ns (fails)
   * - clock report, slow: insertion, mismatch
     - 3.377, 0.523 ns
     - 3.366, 0.489 ns (fail the plan's 3.0 and 0.35 ns)
   * - clock report, fast
     - passes (mismatch 0.340 ns)
     - passes (mismatch 0.343 ns)
   * - spread report
     - 0.839 ns slow, 0.476 ns fast
     - 0.813 ns slow (classes b setup and hold, c setup, d hold), 0.482 ns fast
   * - scan shift, four-state check
     - pass
     - pass (4 and 20 chains; 8,054 samples, 0 unknown)
   * - floorplan checks
     - 36 of 36, 50 of 50 (by hand)
     - 36 of 36 (utilization 58.5%), 50 of 50 (55.3%), by make
   * - make handoff-check (after the run, 10 min 27 s)
     - 143 checks, within 0.026 ns
     - HANDOFF PASS, 143 checks, the model within 0.022 ns of flat timing

The slow-corner spread stays where record 38 left it. Its worst pairs are
the top's station time (epoch_held on clk_fast into epoch_count on
clk_quarter, hold, 0.813 ns) and the predict table into the channel port
(clk_quarter into clk_fast, setup, 0.777 ns). Both parts of each pair are
at about 3.3 to 3.7 ns after the root gates at the slow corner, and the
SDC's 5% derates alone give 0.1 ns of spread for each ns of tree that the
two do not share.

The release run of 62d13fd
--------------------------

A second clean clone, at 62d13fd (the ECO stage of 15f87f6 and the
pending rows of the channel's slack and the top's levels removed), started
``make signoff`` at 03:55 beside the scratch channels, CI and the
hand-off read-back, so its stages ran slower than the first run's. Its
channel routed exactly as the first run's did (the same router counts in
every pass), and its ECO stage ran by make (04:37):

- before repair, in its scaled extraction: setup -0.096 ns, hold
  -0.007 ns;
- 2 cells resized, 1 pin swap, 6 hold buffers, no delay cell; 8 cells and
  18 nets routed again to 0 markers;
- after, in its own reading: setup -0.038 ns, hold +0.032 ns.

Its channel sign-off (by make, 04:52)::

    FAIL  slack        41 of 42 items passed, 140 s
            fail hold/func/fast_1p32V_m40C: -0.008245 ns (at least 0), scan_in[1] to u_range_nco/aid_rate[20]$_DFF_PN0_/SCD; 1 of 6915 endpoints miss, by 0.008245 ns in all
    SIGNOFF FAIL rng_channel (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup passes at +0.006 ns; every other check passes (clock slew 109.0 ps,
port skew 0.451 ns, IR 0.193%, power 36.50 mW, standard-cell area
493,390 um2). The one miss is the port path that the first run also
missed. A probe on the stage's output database with its own scaled
parasitics (OpenROAD, three threads) reads that path at +0.075 ns: the
input delay counts from the mean clock arrival at the registers, which
this session puts at 0.926 ns and sign-off at 0.869 ns at the fast corner,
so the stage saw nothing to repair there. 1e77142 gives every endpoint
reached from an input port a delay cell under 0.12 ns of hold.

A third scratch channel, with the stage of 1e77142 as make runs it
(own scaled extraction, no sign-off parasitics), from this run's routed
channel (three threads, 04:53 to 05:41): before repair -0.096 ns setup
and -0.007 ns hold in its reading; 2 resized cells and 6 hold buffers as
in the run, and 8 delay cells, before aid_rate[20]/SCD (+0.075 ns) and
seven east-input capture registers of the channel port under 0.12 ns
(int_len, loop_phase_captured, loop_rate_captured, range_word_data); 16
cells and 34 nets routed to 0 markers, then one antenna pass (4 nets, 0
markers, 0 antenna nets). Its sign-off, with the channel's pending row
removed::

    PASS  slack        42 of 42 items passed, 900 s
    SIGNOFF PASS rng_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.005 ns, hold +0.006 ns (func, fast) and +0.005 ns (shift, fast),
clock slew 109.0 ps, port skew 0.451 ns, IR 0.193%, power 36.49 mW,
standard-cell area 493,528 um2.

The top of the run of 62d13fd, on the channel views that its ECO stage
had changed, was stopped in detailed routing after twelve passes (20,697,
8,189, 8,027, 1,178, 335, 176, 136, 119, 104, 98, 97, 97 markers): 78
shorts and 19 spacing markers on Metal2, in the spot around (3,053 to
3,064, 625 to 631) um in the estimator where the top's ECO of record
Release run with the SRAM cluster at the west end also took its longest
passes. Its channel already misses, so the run could not have given a
release, and the top's route had stopped converging; no figure of the top
of this run is used.
