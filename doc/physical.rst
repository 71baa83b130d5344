Physical design
===============

Aragonite-RNG is built in two levels. The channel partition rng_channel is
placed once, turned into an abstract and timing views, and placed four times
in rng_top as a hardened block. Both levels go through ORFS synthesis and
then the project's own OpenROAD stages, each of which writes a database in
the level's build folder.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Work
   * - synthesis
     - ORFS with the level's config.mk
     - 1_synth.v
     - hierarchical Yosys netlist, ABC area script
   * - scan
     - flow/scan.tcl
     - 1_scan.odb
     - synthesis buffers removed, tie cells, every flop replaced by its scan twin
   * - floorplan
     - flow/LEVEL/floorplan.tcl
     - 2_floorplan.odb
     - outline, rows, tracks, macros with halos, pins by edge, routing layers
   * - power grid
     - flow/LEVEL/pdn.tcl
     - 3_pdn.odb
     - supplies, rails, straps, SRAM grids
   * - placement
     - flow/place.tcl, flow/stitch.tcl
     - 4_place.odb
     - global placement, scan chains by location, port buffers, repair, legal placement
   * - timing
     - flow/report_timing.tcl
     - reports/timing_MODE.txt
     - slack by clock and corner, worst paths, in each mode
   * - clock tree
     - flow/cts.tcl (channel), flow/rng_top/cts.tcl (top)
     - 5_cts.odb
     - trees, branch balancing, port budgets read again on the built tree, repair
   * - hold in shift (top)
     - flow/rng_top/hold_shift.tcl
     - 5_cts_shift.odb
     - the shift constraints in a session of their own, hold repaired on the paths that the ring segment launches
   * - routing
     - flow/route.tcl (channel), flow/rng_top/route.tcl (top)
     - 5_grt.odb (channel), 6_route.odb
     - global routing with repair and antenna diodes, detailed routing; the channel then runs up to three antenna rounds on a clean route, the top leaves its antennas to the ECO stage
   * - ECO (channel)
     - flow/rng_channel/eco.tcl, flow/eco_routing.tcl
     - 6_eco.odb
     - on the routed channel, an extraction session and a repair session: setup by sizing and pin swaps, hold by buffers and, where hold repair leaves an endpoint, a delay cell in front of it, antennas; only the changed nets routed again
   * - ECO (top)
     - flow/rng_top/eco.tcl, flow/eco_routing.tcl
     - 6_eco_func.odb, 6_eco.odb
     - on the routed top, a functional and a shift round, each an extraction session and a repair session: slew and capacitance by driver, hold, antennas; only the changed nets routed again
   * - finishing
     - flow/finish.tcl, flow/rng_top/finish.tcl
     - final.odb, final.def, final.v, final.spef, final.gds
     - fill, checks, extraction, GDS with the kit's cells, the SRAMs and (top) the channel merged
   * - views (channel)
     - flow/abstract.tcl
     - rng_channel.lef, rng_channel_CORNER.lib
     - abstract and one timing view a corner, each in a session of its own, from the routed channel and its extracted parasitics

Scan replacement runs before the power grid, because scan_replace fails on
this kit once the grid exists. Utilization is therefore measured on the scan
database, as the plan defines it.

Outline
-------

The outline follows from the standard-cell area of both levels after scan
insertion at the starting utilization of 56%, and from the 2:1 rule for the
die. ``make outline`` repeats the derivation from the present scan databases
and prints what flow/outline.tcl should hold. The rules it uses are in
flow/outline_rules.tcl.

Inside a channel the core height is set by the SRAM cluster: two rows of
136.97 um macros and the gap between them, rounded up to whole rows of
3.78 um. The rows lost to the cluster are the four macros and their 10 um
halos, rounded to rows (2 x 147.42 um by 1,445.66 um). The core width then
gives 56% over the remaining rows.

At the top, the die height is four channel dies and three plain channels of
26.46 um (seven rows, under the 30 um limit) plus margins of 7.56 um. The
width is twice the height. The east column is what remains after the
9.60 um margins, the 40.32 um spine and the channels with their 10 um halos.
It must be at least as wide as the widest column SRAM with its halos
(416.64 + 2 x 10 = 436.64 um). The top logic fills the column's rows above,
between and below the three SRAMs and the spine, and the rows beside the
macros count with them.

The gap between the SRAM rows is the free parameter. A taller channel is
shorter, but four of them make the die taller, and with the 2:1 rule the
column widens by about 15 um for every micron of channel height. The
derivation takes the smallest gap whose column is wide enough and whose top
rows are at or below 56%.

.. list-table:: Outline from the netlists of the RTL freeze
   :header-rows: 1

   * - Quantity
     - rng_channel
     - rng_top
   * - standard cells after scan
     - 389,537 um2
     - 327,051 um2
   * - die
     - 2,863.68 x 400.68 um (1,147,410 um2)
     - 3,394.44 x 1,697.22 um (5,761,134 um2)
   * - core margins (x, y)
     - 4.80, 3.78 um
     - 9.60, 7.56 um
   * - gap between SRAM rows
     - 117.18 um
     -
   * - east column
     -
     - 451.2 um
   * - utilization over the level's own rows
     - 56.0%
     - 55.4% (spine and column)

Both dies are within the specification's outline goals (1,155,000 um2 for
the channel, 5,800,000 um2 for the die). The outline is fixed at these
values. The later netlists are larger (409,953 um2 in the channel after the
prefix-adder change of design review T1, 330,219 um2 at the top), and
they start at 58.9% and 55.9% of the same rows, inside the floorplan
check's 3% band.

An earlier derivation required a 550 um column for an SRAM with logic
beside it. That rule was the project's own, not the specification's, and
it left the top at 41% (die 3,454.92 x 1,727.46 um).

Channel floorplan
-----------------

The four 2P SRAMs form a 2 x 2 cluster at the west end of the strip, 10 um
(their halo) from the core edge. The logic fills the strip east of the
cluster, up to the port edge, and the bank logic the gap between the rows.

Every interface port of the channel is on its east edge, and only the
clocks, reset, IF data, phase and scan pins are on the west edge. Until
record ECO on the routed databases the cluster stood 120 um from the east
edge, with the clk_fast datapath west of it. The nets between the ports
and the units west of the cluster could then cross it only through the
119 um gap between the rows, where the bank logic and the SRAMs' pin fronts
are, or on Metal5 over the SRAMs. In the release run with registered
forwarding 165 long-wire buffers stood in 150 x 100 um of the gap beside
the bank logic (x 1,850 to 2,000 um), and detailed routing kept 1,134
markers there; five attempts on density, padding, a corridor of rows and
the bank's own logic had missed. With the cluster at the west end only the
bank's own nets and the few west-edge pins cross it. On the same scan
netlist placement wire length fell from 1,640,156 to 1,367,418 um, global
routing left no edge over (45 before), and detailed routing reached 0
markers after five passes (record ECO on the routed databases).

.. list-table:: Channel macros
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Pins face
   * - u_fold_bank/u_ping_i, u_ping_q
     - north, flush with the core
     - R0
     - south, into the gap
   * - u_fold_bank/u_pong_i, u_pong_q
     - south, flush with the core
     - MX
     - north, into the gap
   * - I banks
     - west in each row
     -
     -
   * - Q banks
     - east in each row
     -
     -

Each SRAM has a 10 um halo, with no rows under it, so the two macros of a
row stand 20 um apart. The gap of 117.18 um leaves 99.18 um of rows between
the halos, 143,000 um2 under the cluster. The bank logic (39,000 um2 at
synthesis, without scan) and the SRAMs' input hold buffers fit there with
room for repair. The SRAMs need 0.75 to 1.05 ns of input hold at the slow
corner, about two delay cells (16 um2 each) on each of some 50 inputs a
macro. The bank logic may also extend east of the cluster.

In the first routed channel the placer had packed the gap to 85-98% of its
rows, with the range NCO and the half-band filter there as well as the
bank logic, and global routing overflowed in front of each column's address
and control pins, 250 to 430 um from the macro's west edge. Global
placement therefore sees a partial blockage that holds the gap to 55% of
the placement density. It is removed before repair and the clock tree,
which add their buffers where the nets need them. Repair buffers every net
above 70% of the slew limit: a 40% threshold put 976 wire buffers on nets
over the SRAMs, and legalization pushed them into the gap (record Channel
on the new outline).

The port registers (20,500 um2 at synthesis) and their hold buffers sit in
the rows beside the east edge, with the rest of the logic.

Top floorplan
-------------

The west spine holds the clock generator, the reset synchronizers and the IF
fanout, centred on the clk_fast and adc_ pins. The four channels are stacked
from the north (u_channel0) to the south, all in R0, with their west edges
10 um from the spine. The plain channels between them carry the trunks from
the spine to the east column and have no logic: soft blockages over them let
only repair buffers in.

.. list-table:: Top macros
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - u_channel0 to u_channel3
     - strips, north to south
     - R0
     - west to the spine, east to the column
   * - u_predict_table/u_carrier_sram
     - north end of the column, against the east edge
     - R270
     - west, into the column
   * - u_predict_table/u_range_sram
     - south end of the column, against the east edge
     - R270
     - west, into the column
   * - u_result_fifo/u_sram
     - middle of the column, against the east edge
     - R270
     - west, into the column

Every macro at the top has a 10 um halo with no rows. The column SRAMs are
turned a quarter (R270, which their abstracts allow), so that each stands
416.64 um tall and 191.34 um (the 512-word SRAMs) or 118.78 um (the FIFO)
wide against the east edge. Beside them a strip of rows 250 um wide runs
the whole height of the column, and the east pins of every channel face
rows rather than a macro. The record pins lie on the east edge between the
range SRAM and the FIFO, the ring pins between the FIFO and the carrier
SRAM.

Lying flat, a 416.64 um SRAM fills the 451 um column. Two arrangements of
flat SRAMs failed at global routing (record Top floorplan on the new
outline):

* at the ends of the column, the range and carrier SRAMs faced the east
  pins of u_channel3 and u_channel0 across about 25 um of rows, and 18,180
  gcell edges overflowed there;
* level with the plain channels, with the channels' east pins moved into
  the middle of their edges, the SRAMs cut the column's north-south routes
  three times, the wire grew by a third, and 77,628 edges overflowed.

Pins
----

Pins lie on the die edge on Metal3. The channel's pins may also use Metal5
in the die margin, where no strap runs: its 447 east pins need more slots
than Metal3 alone gives on 408 um.

.. list-table:: Pin plan
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - rng_channel
     - west
     - clk_fast, clk_half, clk_quarter (within 12 um of the middle), rst_n, if_, div_phase, scan_
   * - rng_channel
     - east
     - cfg_, pred_, loop_, bank_rd_, dump_, stat_
   * - rng_top
     - west
     - clk_fast (at the middle, at the mouth of the middle plain channel), adc_ and rst_n within 40 um of it, test_clk and scan_ along the rest
   * - rng_top
     - east
     - rec_ between the range SRAM and the FIFO, ring_ between the FIFO and the carrier SRAM

Power grid
----------

Both levels use one supply pair, VDD and VSS. The SRAMs' VDD! and VDDARRAY!
join VDD and VSS! joins VSS.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - Metal1
     - 0.44 um rails on every row
     - both levels
   * - Metal5
     - 2.0 um straps at 18.9 um, across each SRAM's Metal4 supply pins
     - over every channel SRAM
   * - Metal5
     - a 2.0 um pair along the middle of each plain channel
     - rng_top, from the spine to the east edge or to the halo of an SRAM level with it
   * - TopMetal1
     - 2.2 um straps at 75.6 um, the block's supply pins
     - both levels
   * - TopMetal2
     - none, left to the chip's straps
     -

The top's SRAMs are turned a quarter, so their Metal4 supply pins run
east-west and the TopMetal1 straps cross them, joined by via stacks. The
power-grid script stops if any Metal4 supply shape of a top SRAM has no via
stack on it (seen failing with the carrier SRAM moved 24 um west, where its
32 VDD! pins fall between two straps).

The rails reach TopMetal1 through via stacks at every strap. Over the logic
the plan's Metal5 straps are left out: they would only take signal tracks,
and pdngen cannot close the rows beside the SRAMs with a Metal5 layer in the
core grid (PDN-0179).

At the top the straps take the channels' pitch and offset, measured from
u_channel0's first VSS strap. pdngen stops its straps at the channels'
halos, so the power-grid script draws the joins itself: TopMetal1 across
each plain channel on every strap of the strips, and the Metal5 pairs, with
two TopVia1 cuts at every crossing of a strap of the same net. Each supply
is then one net from the spine through the strips to the column, which
check_power_grid confirms in the power-grid and placement stages.

Each Metal5 line of a pair lies halfway between two Metal1 rails. Over a
rail of the other net it met that rail's via stack to a TopMetal1 strap,
which shorted VDD to VSS once in the first routed top. The power-grid
script stops if any Metal5 shape of the other net comes within 0.42 um of
a line.

The 3% static drop is shared: 1.5% (18 mV) inside a partition and 1.5% at
the top, measured from the points where the chip's TopMetal2 straps cross
the block's TopMetal1 pins. Along a rail, the drop between two straps fed
from both ends is J x 7.56 um x 0.307 ohm/um x 75.6^2 / 8, about 1.7 mV for
each A/mm2. The via stacks bind first: at about 42 ohms a stack, each
feeding 571 um2 of rail, 18 mV allows about 0.75 A/mm2. The signoff ir check
measures the real drop at the workload's power.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals and clocks
     - Supply
   * - rng_channel
     - Metal2 to Metal5 (Metal1 for cell pins)
     - Metal1, Metal5, TopMetal1
   * - rng_top
     - Metal2 to TopMetal1
     - Metal1, Metal5, TopMetal1

The tracks are laid on the cells' grid (0.48 um across, 0.42 um up on
Metal1 to Metal5), which the platform's tracks miss. The channel abstract
blocks Metal1 to Metal5 over the whole partition. TopMetal1 holds only the
partition's supply straps, which are pins, so its blockage is removed from
the abstract and the top's straps lie on them.

Over the strips the top can therefore route only on TopMetal1, which runs
upright, so every net between the spine and the column crosses in the plain
channels or the margins. With the routed channel's abstract, global routing
of the top leaves two gcells in the column one track over, which the
detailed router clears.

Each level repairs antennas on its global routes, with a 20% margin on the
ratio, only where the last global route left no overflow, because the
repair's incremental global route stopped on edges left over (GRT-0232).
On a probe of the top's route stage on the placement of record Closure on
the turned column, the repair found 172 nets and left 8 after three
iterations and 134 diodes (record Hold repair before routing). After
detailed routing the channel runs up to three antenna rounds of three
repair iterations each, only on a route without markers and with eight
passes of the router each: one round of one iteration took the scratch
channel with the SRAM cluster at the west end from 62 nets to 5 (record
ECO on the routed databases). The top no longer runs a round in its route
stage: its round started the detailed router again from about 10,000
markers and ended its 12 passes at 61, so its database was not kept
(record Release run with registered forwarding), while the ECO stage's
functional round took the same route's 102 nets to none. The top places
its fill at the finishing stage, as the channel does: with the fill placed
before routing, an antenna round had to take it out and put it back, and
its detailed routing started again from 14,417 markers. Both levels'
antenna misses are listed in signoff/pending.

The top repairs its routed database in an ECO stage (flow/rng_top/eco.tcl).
A repair after detailed routing had been tried twice before (records
Channel on the new outline and Hold repair before routing), and each time
the detailed router stopped with DRT-1010 (a non-orthogonal wire). The
cause is the extraction in the same session: extract_parasitics rewrites
each net's wire into ordered paths, and the router's reader joins the
start of one segment to the end of the next where a turn leads into a
point with an extension. On the release build's routed top a detailed
route straight after read_db found no error, and one after
extract_parasitics stopped with DRT-1010 (record ECO on the routed
databases). Each ECO round therefore extracts in a session of its own that
saves no database, and the repair session reads the written parasitics.

The functional round first pads the clock branches (section Clock
structure). A round repairs slew and capacitance by driver with a 15% margin (the next
drive strength, or a buffer beside a channel output), hold with a 0.05 ns
margin, and antennas, with up to two more passes for the nets routed
again. repair_design is not used there: on the routed top it repaired only
fanout, with sg13g2_buf_1 cells sized on wire-load models, and broke a
maximum delay by 0.889 ns. Only the new and resized cells are legalized,
and the placed cells stay locked while hold buffers and diodes go in. A
resized driver is legalized alone first, and one that would move more than
10 um keeps its cell and place, and its loads more than 100 um away get a
buffer halfway to them. The nets whose pins changed, and those that the
edits left without wires, are routed again with the route stage's 64
passes, and a round whose routing leaves a marker passes its input on.
On the release build the functional
round took the top's antenna nets from 102 to 0, its hold from -0.014 ns
to +0.021 ns at sign-off, and its slew and capacitance misses to none, in
two detailed routings of 8 and 7 passes.

The channel repairs its routed database in an ECO stage of its own
(flow/rng_channel/eco.tcl), which shares the top's incremental routing
(flow/eco_routing.tcl). The top's stage, made level-generic, had left 173
and 186 router markers that sixteen passes did not change on a scratch
channel, after changing 141 and 143 cells (record ECO on the routed
databases). The channel's stage changes only what sign-off misses: setup
by a repeater and by sizing and pin swaps, hold by buffers, and a chain
of delay cells in front of an endpoint that hold repair leaves
(repair_timing does not buffer the scan data pins that scan_in drives
straight from its ports): one sg13g2_dlygate4sd1_1 for each 0.085 ns that
the endpoint lacks, three at most, counted before any is inserted, since
the session reads the new nets without wires. A chained cell adds 0.082
to 0.089 ns of hold at the fast corner and costs 0.25 to 0.27 ns of setup
at the slow one (record Antenna diodes and the strict GDS check). Its margins
are 0.03 ns for setup and hold. With SIGNOFF_PARASITICS naming the
parasitics of a sign-off run on the same routed database, it reads that
run's SPEF at each corner. Otherwise, as make runs it, it reads its own
extraction, made as sign-off's is, with the rules' own resistance, and
with the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off reads the kit's nominal rules. On the routed channel
of record Antenna diodes and the strict GDS check, this extraction read
each of sign-off's 60 worst hold endpoints at the fast corner within
0.005 ns of sign-off. The LEF's resistance (-lef_res), which the channel's
finishing stage takes for its views, read long nets slower there: hold
from u_channel_port/readout_address[3] into u_fold_bank/clear_address[3]
+0.045 ns and from scan_in[3] into u_range_nco/stage_rate[59] +0.313 ns
(an edge of 0.61 ns at the scan data pin, against 0.22 ns at sign-off),
where sign-off read -0.008 and -0.009 ns. Paths from the input ports get
a delay cell under 0.12 ns of hold: their input delays count from the mean clock
arrival at the registers, which the stage reads later than sign-off (0.926
against 0.869 ns at the fast corner), and in the release run of 62d13fd
the stage read scan_in[1] into u_range_nco/aid_rate[20] at +0.075 ns where
sign-off read -0.008 ns (same record). Run as make runs it, the stage of
1e77142 took that routed channel to SIGNOFF PASS on a scratch build.
Hold in scan shift is repaired before routing at the
top (stage hold in shift), and the functional mode's hold at global route,
with 0.2 ns more into the channel's SRAMs and 0.35 ns more on the 217
registers that capture the channel's east inputs: sign-off read those
paths at least 0.12 ns shorter than the route stage, and with 0.25 ns more
the scratch channel's hold went from -0.073 ns on 23 endpoints to
-0.008 ns on 3 (record ECO on the routed databases), so the margin is
0.35 ns. A pin's hold uncertainty gives way to an inter-clock one: the
east inputs that clk_fast captures kept the SDC's 0.11 ns from
clk_quarter to clk_fast, and the release run with the SRAM cluster at the
west end missed by 0.006 ns into carrier_word_data[9]. During the repair
that pair of clocks therefore gets 0.46 ns, and clk_fast to clk_half,
whose trees part after their port buffers, 0.15 ns (a miss of 0.003 ns
into u_range_nco/event_seen in the same run); both return to the SDC's
values after the repair. A scratch channel with this stage passes hold at
+0.021 ns in both modes (record Release run with the SRAM cluster at the
west end). The top's route stage no longer sets 0.2 ns on
``*/u_macro/A_CLK``: that pattern matched no pin at the top (the SRAM
instances are named ``...g_512.u_macro``), and sign-off passed hold into
every top SRAM without it.

The kit offers sg13g2_nand3, sg13g2_nand4, sg13g2_o21ai and sg13g2_xnor2 in one size
only, so sizing cannot speed such a cell that drives a long net. Every
output on a path short of the setup margin whose edge is over 0.5 ns
therefore first gets a sg13g2_buf_4 beside it that takes all its loads,
and sizing follows. Sizing reads the nets that it resizes on placement
estimates, so it runs second. On the channel with the fold bank's read
refusal (record Layout of the dropped-job repair), sizing alone left
clk_half at -0.350 ns and clk_fast at -0.093 ns on the stage's extraction,
on a path into the SRAM's A_MEN through u_fold_bank/_2390_ (sg13g2_nand3_1,
75 fF, 1.04 ns edge) and on the carrier NCO's rate paths. With 22 repeaters
first the scratch run of the stage read +0.039 and +0.121 ns.

The channel's detailed router stops after 24 passes. With the SRAM cluster
at the west end it was clean after five (record ECO on the routed
databases).

The top's detailed routing converged slowly at one spot of the east
column, (3030 to 3100, 600 to 660) um, in three release builds. There the
estimator's record registers and their multiplexer (a22oi and nand2 cells)
filled 80% of the rows after placement, and the clock tree's leaf buffers
took the spot to 95%, under the links' wires to the channels. The release
of 24ca586 cleared it in its tenth pass, the top of 62d13fd stalled at 97
markers from its tenth pass to its twelfth, and that of adaa293 had 19 left
after 16 passes (records Release run with the top's pin skew in the
channel's constraints and Release run with the channel's ECO stage).
Global placement therefore sees a partial blockage that holds (3000 to
3140, 570 to 690) um to 55% of the rows, removed before repair as in the
channel. The spot then holds 41% of its rows after placement and 49% with
the tree in, and the release build of a9ba377 routes clean in 12 passes
(record Release run with the estimator spot held to 55%).

The top's detailed router runs up to 64 passes. Only what they leave goes
to up to three spot rounds: every standard cell within 5 um of a marker
gets two sites of padding on each side, the legalizer moves those cells
alone, and their nets and the markers' own nets are routed again
(flow/eco_routing.tcl); a marker over a macro has no cell near it, and its
nets are routed again all the same. A round restarts the router's
schedule, so it is kept for what the full schedule leaves: after only 16
passes the rounds of adaa293 ended at 46 and then 72 markers.

The estimator's job slots (design review P3) filled the column further.
With the clock tree and the shift-mode hold buffers in, the register
file's spot at (3000 to 3100, 900 to 1,050) um holds 94 to 103% of its
rows in 50 um bins, and the column east of x 2,900 um 80% with the tree
in. The repaired top still routes clean, in 17 passes, but the ECO stage's
functional round, whose diodes, delay cells and buffers land in the
column, needs 23 passes and 2 h 10 min of detailed routing, against 8
passes for the same round in release 1.0, and the whole stage 3 h 26 min
(design review F7, record Layout and sign-off of the repaired design). A partial blockage at 60% over (2990 to 3110, 900 to 1,060) um
during global placement leaves the spot at 53 to 63% on a scratch
placement; it is not in the flow.

Timing-driven placement, repair and the clock tree read wire capacitance
from flow/parasitics.tcl: the platform's values scaled to sign-off's
extraction of the first routed channel, by 1.44 for placement estimates and
1.22 for global routes. Repair buffers every net above 40% of the slew
limit, since the limit of 2.5 ns let a single small gate drive a select
across the fold bank's datapath (1.9 ns on one sg13g2_nand3_1), and keeps a
20% capacitance margin after global routing.

Antennas
--------

signoff judges antennas by OpenROAD's check_antennas on each level's routed
database. It does not see the metal and gates inside the channels and
SRAMs, and the kit's antenna deck (KLayout, rule 7.1) counts a net's
diffusion as protection on every layer once the whole net joins it, while a
gate is protected on a layer only by diffusion that the metal up to that
layer joins to it. Both levels therefore place sg13g2_antennanp diodes
in their route stage, and legalize them:

- the channel (flow/route.tcl), after the repairs on the global routes,
  which put delay cells between an input and its gates: beside every gate
  that a channel input then drives, and beside each input pin of its
  SRAMs, outside the halo of the edge that the pin sits on; the changed
  nets are then routed again. Each gate of an input is first legalized
  with three free sites on its west side, its diode is fixed there, and the
  gates stay fixed while the other cells are legalized again, because the
  rows at the east inputs are full of input buffers and delay cells and the
  legalizer otherwise moved most diodes over 20 um away;
- the top (flow/rng_top/route.tcl), before global routing: beside each
  channel input, outside the channel's halo; beside every gate that a
  channel output drives; beside each SRAM input pin, as in the channel; at
  each of the top's own input pins.

Repair on the global routes and the ECO stages' antenna rounds then act on
what check_antennas sees.

The strict antenna check (scripts/antenna_strict.py) reads each level's
GDS, the top's with the channels and SRAMs merged. It writes a copy of the
kit's deck at run time, outside the repository, in which a layer's ratio
counts as 0 where that layer's net joins over 0.16 um2 of diffusion and as
the layer's area over the gate area where it does not, summed over the
layers as the deck sums them, and every gate is judged against the limits
without a protection diode (200 on metal, 20 on vias). A gate over 220 on
a metal layer fails; one between 200 and 220 may stand and is listed; any
item of another rule fails. ``make signoff`` runs it at both levels
(targets antenna-channel and antenna-top, verdicts "antenna GDS"), the
top's beside the top's sign-off run; on the top's GDS it takes over half
an hour. ``make antenna-test``, part of ``make ci``, runs it on three
hand-drawn nets (tests/antenna/make_cases.py): a gate under a Metal4 plate
with no diffusion and one whose diffusion joins only through Metal5 must be
flagged, and one whose diffusion joins on Metal1 must pass.

Scan
----

Every flop is a scan flop (sg13g2_sdfrbpq or sg13g2_sdfrbp) from the scan
stage on, so placed timing includes them. The chains are stitched after
global placement, four in each level, on scan_in and scan_out bits 0 to 3 of
the level. The top's bits 4 to 19 pass to the channels in the RTL.

Flops are grouped by their functional clock, so that a chain stays within
one tree, and ordered within a clock by a serpentine over 40 um bands. The
ordered list is cut into four chains of equal length. Where a chain passes
from one clock to the next, a lockup latch (sg13g2_dllrq_1, reset tied high)
on the launching clock holds the bit for half a cycle. A synchronizer's
first stage never ends a chain or a clock's run within one, so it never
feeds a lockup latch or scan_out: such a stage trades places with the
nearest flop of its clock. The tie cell that the RTL puts on each
scan_out is replaced by a buffer from the chain's last flop.

.. list-table:: Chains as placed
   :header-rows: 1

   * - Level
     - Flops a chain
     - Clocks crossed
     - Lockup latches
   * - rng_channel
     - 838
     - clk_fast to clk_half, clk_half to clk_quarter
     - 2
   * - rng_top
     - 913 to 916
     - clk_fast to clk_quarter, clk_quarter to ring_clk
     - 2

scan_en and scan_mode are static in both modes, so repair_design leaves
them alone, and the top's tree stage keeps them within the kit's fanout
limit of 8 itself. Their loads lie in two clusters 2.9 mm apart, the east
column and the spine with the channels' pins on the west edge. The loads
are split in halves across the longer side of their box, at a gap of over
500 um where there is one, until each group holds eight, and each group
gets a buffer at its centre, so that only the net from the port crosses
between the clusters. A group over 1 mm across gets a sg13g2_buf_16, and
so does the crossing net, beside the port. Grouping along 40 um bands, as
for the clock nets, had put buffers 3 mm apart on one scan_en net, which
read a slew of 3.333 ns at sign-off (record ECO of the repaired top in the
full column).

Clock structure
---------------

The clock trees are built at the clock-tree stage, which follows placement.
Their structure is fixed here.

* The three roots are clock-gate cells (sg13g2_slgcp_1) on clk_fast in the
  spine, each followed by a test mux (sg13g2_mux2_2) that selects test_clk
  in scan mode. ring_clk has its own mux.
* The top drives each partition's three clock pins and its own east column
  from matched trunks: the same buffer cell, spacing and layer on all three
  clocks, routed side by side. The trunks to the column run in the middle
  plain channel, whose mouth is at the clk_fast pin.
* Each partition builds three trees from its west clock pins. The trees are
  then balanced against each other at crossing registers by delay at their
  roots, measured with derated arrivals.
* The whole top tree, the spine's flops included, is balanced to the
  partitions' insertion delay as their timing views give it.
* Insertion after the root gates is at most 3.0 ns and the physical mismatch
  at crossing registers at most 0.35 ns, at both corners.
* The kit's fanout limit of 8 binds the tree too: leaf clusters of 8 at most,
  and a buffer at every branch point of 100 um or more, since a gated
  branch spans less than one buffer distance and its root otherwise drove
  all 32 of its leaf clusters.

With 5% on-chip variation, each nanosecond of tree after the root gates
adds about 0.1 ns of launch-to-capture spread, so the slow-corner budget is

   spread = 0.1 x insertion + mismatch <= 0.7 ns

which the limits above meet with 0.05 ns to spare (0.1 x 3.0 + 0.35). The
tree is built for it as follows.

.. list-table:: Tree by level
   :header-rows: 1

   * - Part
     - Layers
     - Buffers
   * - channel trees
     - Metal4 and Metal5, estimated with that wire
     - buf_4 to buf_16, one every 600 um, one at every branch of 100 um or more
   * - top root after each test mux
     - Metal4 to TopMetal1
     - buf_16
   * - top trunks to the channel pins
     - Metal4 to TopMetal1
     - buf_8 and buf_16 legs, three buffers and about 660 um to every pin
   * - top trunk to the column
     - Metal5 along the middle plain channel
     - buf_16 about every 1,000 um (three stages)
   * - column taps
     - Metal4 to TopMetal1
     - one tap for the plain registers, one for the clock gates, each gate a branch of its own

Every branch is padded at its root to a common target, measured on global
routes drawn with the route stage's layers. A channel pin's target is the
middle of its view's minimum and maximum insertion, where the channel's
crossing registers sit; the view's largest figure belongs to SRAM pins and
to flops skewed for setup. In a channel, a flop skewed for setup moves at
most 0.25 ns, since that skew adds to the domain's own.

The routed column is slower than that estimate. Its trunks and gated trees
run through rows that are 80 to 100% full, and on the routed top of record
Diodes beside their gates and clock branches on the routed wires, extracted
with the rules' resistance, its gated clk_quarter branches arrived at 3.57
to 3.87 ns at the slow corner while the spine's taps stayed at 3.14 and
3.15 ns and the channels' clk_fast and clk_half legs at 3.42 and 3.28 ns.
The ECO stage's functional round therefore measures the same branches
again on its own extraction (flow/rng_top/balance.tcl) and pads every
early branch at its head with sg13g2_buf_2 cells, one for each 0.11 ns
that it lacks, up to the latest branch of more than one sink. A channel's
leg counts as the channel's sinks.
* ring_clk's tree is padded at its root, after its mux, to the core trees'
  arrival as test_clk reaches both in scan shift. Unpadded, the ring's port
  registers were clocked 2.1 ns ahead of the core's in shift, which broke
  hold into the register file's synchronizers and the port skew budget. In
  functional mode the padding only moves the ring's port budgets, which
  count from the tree's mean arrival.

Channel boundary budgets
------------------------

Every channel port is registered next to its pin on both sides, so each
boundary path is a top register, about 100 um of wire on each side and a
channel register. The budget outside the channel is 2.0 ns for every data
port, in both directions. It covers the top register's clock-to-output at
the slow corner (0.4 ns for sg13g2_sdfrbpq_1), its wire and buffer (about
0.3 ns) and the 0.7 ns allowed between the two sides' clocks at crossing
registers, with 0.6 ns left for hold buffers on the top side. The channel
keeps the rest of the capturing period.

.. list-table:: Channel port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Clock of the budget
     - Max
     - Min
   * - if_data, if_epoch, if_epoch_offset, div_phase
     - clk_fast
     - 2.0 ns
     - -0.08 ns
   * - cfg_, pred_, loop_, bank_rd_valid, bank_rd_addr
     - clk_quarter
     - 2.0 ns
     - 0.0 ns
   * - bank_rd_ack, bank_rd_error, bank_rd_data_, dump_, stat_
     - clk_quarter
     - 2.9 ns
     - -0.19 ns
   * - rst_n
     - clk_fast
     - 1.65 ns
     - 0.0 ns
   * - scan_in
     - clk_fast
     - 2.7 ns
     - 0.0 ns
   * - scan_out
     - clk_fast
     - 1.1 ns
     - 0.0 ns

Each clock reaches a channel on its own trunk from the top's root gates, so
a crossing inside the channel sees the skew between two trunks, which no
common clock path removes, and a port sees the spread of the top's
registers behind it. The channel's constraints therefore carry what flat
timing across the top found (record Channel constraints against flat
timing): the skew between trunks as inter-clock uncertainty, and the spread
of the top's registers in the port budgets above. A channel that passes its
own run then passes flat.

The hold figure from clk_fast to clk_half comes from the top of record
Release run with the SRAM cluster at the west end, read at the channel's
clock pins in flat timing with the SDC's derates: clk_half arrives up to
0.161 ns (fast corner) and 0.372 ns (slow corner) later than clk_fast, late
capture against early launch, in every channel alike, since the top
balances its trees to the channel's registers and the channel's clk_half
tree is the shorter one. With only the 0.05 ns of every clock, flat hold
read -0.099 ns (fast) and -0.037 ns (slow) on these paths in that run. The
0.25 ns is the fast figure, 0.05 ns of every clock and 0.04 ns for a top
balanced to a rebuilt channel. At the slow corner the data paths and the
hold buffers are about 2.5 times as long as at the fast one; that they
cover the 0.372 ns there is left to flat timing at both corners. The route stage
repairs this pair at 0.30 ns. The setup figure of 0.653 ns was set on an
earlier top where clk_fast arrived 0.32 ns after clk_half; on that run's top
clk_half arrives later at every channel, which gives these paths setup
margin, and the figure stays.

.. list-table:: Uncertainty on paths between the channel's clocks (each clock's own plus the skew between trunks)
   :header-rows: 1

   * - From
     - To
     - Setup (slow corner)
     - Hold (fast corner)
   * - clk_fast
     - clk_half
     - 0.653 ns
     - 0.25 ns
   * - clk_quarter
     - clk_fast
     - 0.307 ns
     - 0.11 ns
   * - clk_quarter
     - clk_half
     - 0.673 ns
     - 0.05 ns
   * - clk_half
     - clk_quarter
     - 0.667 ns
     - 0.15 ns

In scan shift the data ports keep these budgets on test_clk, widened by the
skew between the three trunks that one clock then feeds (east inputs 2.3 ns,
east outputs 2.8 ns and -0.25 ns), and scan_in, scan_out and rst_n get
15 ns: the top's 10 ns outside the block and up to 5 ns of top wiring.

Checks
------

The placement stage stops on a constraint that matches nothing, on any
warning of check_setup (a forwarded clock's own port aside), on an illegal
placement and on an unconnected supply. scripts/check_floorplan.tcl then
holds the placed database and the flow's settings to this document:
macros inside the core, on grid, fixed and apart; their orientation and
edge; halos as planned with no cell or row inside; the 2:1 die and the
utilization; every pin on its interface's edge and under the level's top
layer; the signal layers; no grid on TopMetal2 and supply pins on
TopMetal1; no flop without scan; every scan flop on scan_en; four chains
from scan_in to scan_out, with no synchronizer's first stage at the end of a
chain or of a clock's run, and a lockup latch at every change of clock.
``make ci-flow`` runs rng_channel through placement and this check.
