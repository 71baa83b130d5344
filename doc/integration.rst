Integration notes
=================

rng_top is delivered as one hard block for the receiver chip. It contains
four copies of the hardened channel rng_channel, the top logic and three
SRAMs, and is placed unchanged in R0. Its ports are given in the document
Interface, section Top ports, and its clocking in the specification, section
Clocking and physical targets. These notes give what the chip needs around
the block.

Views
-----

``make handoff`` builds every view from the routed databases into
build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - rng_top with the four channels and the SRAMs merged
   * - abstract LEF
     - outline, signal pins on Metal3, VDD and VSS pins on TopMetal1
   * - Liberty
     - timing model of rng_top for each mode (func, shift) at the slow, typical and fast corners
   * - netlist
     - gate-level Verilog of rng_top, with rng_channel as a hard cell
   * - SPEF
     - parasitics of the routed layout at each corner
   * - SDC
     - constraints at the ports of rng_top for each mode and corner, for use with its Liberty view
   * - rng_channel netlist and SPEF
     - for flat analysis of the hierarchy (the channel's layout is already in the GDS)
   * - rng_channel LEF, Liberty and SDC
     - the channel's own views, in the same sets as the top's

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - slow
     - slow_1p08V_125C
     - setup, hold
   * - typical
     - typ_1p20V_25C
     - power and static IR drop
   * - fast
     - fast_1p32V_m40C
     - hold

Every corner is timed with 5% on-chip variation, set in the SDC files as
early and late derates of 0.95 and 1.05. The SRAMs have no fast view at
-40 C, so their fast_1p32V_m55C view is used at the fast corner.

The slow and fast SPEF are the nominal extraction with every capacitance
scaled by 1.12 and 0.88, as sign-off's timing does, and with nominal
resistance. The typical SPEF is the nominal extraction itself.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written by OpenSTA's write_timing_model for one mode
at one corner, in a session of its own, from that corner's SPEF. The view
of rng_top is written from the netlists and SPEF of both levels linked
flat, so a path into a channel is timed through the channel's own cells.
Every check and output delay is related to a clock pin of the block: to
clk_fast and ring_clk in func, and to test_clk in shift. The writer accepts
only clocks defined on input ports, so the views are written with no
generated clock. clk_fast then reaches the clk_half and clk_quarter trees
through the root gates, and a register of a divided clock is seen in the
view as a clk_fast register with the same clock latency. Its setup and hold
figures do not depend on the clock's edges, but the chip must count a
transfer with such a register on its own clock's edges. rec_clk has a delay
arc from clk_fast in func and from test_clk in shift.

Neither driving cells nor external delays are applied when a view is
written, so every arc starts at the block's pin and the chip adds the delay
of its own driver into the pin capacitance. ``make handoff-check`` times
rng_top's view and the flat netlists under the same port constraints, in
both modes at every corner, and fails when the worst slack of a port group
differs by more than 0.1 ns.

The SDC files constrain rng_top at its ports alone and source no other
file, so they read on the Liberty view as on the netlist. A port budget
counts from the mean arrival of the port's clock at the block's registers
(see Port budgets), which differs between the corners, so each file begins
with that arrival as measured at its corner under the block's own
constraints. The clock of the record registers is not seen at the ports,
so the SDC files of func move the launch and capture of the record port
to every fourth clk_fast edge, where clk_quarter and rec_clk rise. The
resets keep their bound of one clk_fast period as an ordinary check,
because the recovery arcs already hold the clock latency inside the block.
The SDC files that the block is signed off with remain those of the
project, which name the root gates and source the sign-off helper.

Estimates
~~~~~~~~~

The following figures rest on an abstract or on a single extraction and are
estimates:

* The Liberty views and SPEF of rng_top and rng_channel scale one nominal
  extraction for the slow and fast corners. Sign-off extracts the slow
  corner with the kit's maximum and the fast corner with its minimum
  rules, which differ from nominal by about 11% in capacitance and 17% in
  resistance.
* The top's own flow and its sign-off run read each channel through the
  channel's abstract and timing views. Their timing, clock and port figures
  are estimates. Flat timing across the hierarchy, from both levels'
  netlists and sign-off parasitics, is the measured figure (document
  Sign-off).
* The top's IR drop counts each channel with the power of the channel's own
  run at the typical corner.

Outline and pins
----------------

The outline is 3,394.44 x 1,697.22 um. The core starts 9.60 um inside the
east and west edges and 7.56 um inside the north and south edges. The four
channels are strips of 2,863.68 x 400.68 um at a pitch of 427.14 um, with
u_channel0 at the north. Every signal pin is on Metal3 at the west or east
edge. The north and south edges have no pins.

The table was generated by ``scripts/pin_table.tcl`` from a floorplan and
placement of the top on the present outline built ahead of the
clean-checkout run at commit 38ac752, the one from which
signoff/rng_top.power.toml was also generated. The floorplan and the placed
database give the same table. The script reads build/top/4_place.odb, or
the database named by ``ODB``. Positions are the pin centres in um from the
south edge, and for a bus the first and last bit. The abstract LEF gives the
pin shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Layer
     - Position (um)
   * - east
     - rec_clk
     - output
     - 1
     - Metal3
     - 209.58
   * - east
     - rec_data
     - output
     - 32
     - Metal3
     - 226.38 to 254.10
   * - east
     - rec_valid
     - output
     - 1
     - Metal3
     - 227.22
   * - east
     - rec_ready
     - input
     - 1
     - Metal3
     - 228.06
   * - east
     - ring_clk
     - input
     - 1
     - Metal3
     - 486.78
   * - east
     - ring_rst_n
     - input
     - 1
     - Metal3
     - 487.62
   * - east
     - ring_out_frame
     - output
     - 1
     - Metal3
     - 488.46
   * - east
     - ring_out_data
     - output
     - 8
     - Metal3
     - 489.30 to 495.18
   * - east
     - ring_in_frame
     - input
     - 1
     - Metal3
     - 496.02
   * - east
     - ring_in_data
     - input
     - 8
     - Metal3
     - 496.86 to 502.74
   * - west
     - scan_out
     - output
     - 20
     - Metal3
     - 10.50 to 1302.42
   * - west
     - scan_in
     - input
     - 20
     - Metal3
     - 395.22 to 1686.30
   * - west
     - adc_if_data
     - input
     - 12
     - Metal3
     - 842.94 to 853.86
   * - west
     - clk_fast
     - input
     - 1
     - Metal3
     - 851.34
   * - west
     - test_clk
     - input
     - 1
     - Metal3
     - 852.18
   * - west
     - adc_epoch
     - input
     - 1
     - Metal3
     - 854.70
   * - west
     - rst_n
     - input
     - 1
     - Metal3
     - 888.30
   * - west
     - scan_mode
     - input
     - 1
     - Metal3
     - 1487.22
   * - west
     - scan_en
     - input
     - 1
     - Metal3
     - 1493.94

The clock of each port and its budget are given under Clocks and Port
budgets below.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V. Its grid ends at
TopMetal1, and its supply pins are the TopMetal1 straps themselves.
TopMetal2 carries no wiring of the block and is left to the chip's straps.

.. list-table:: Supply pins and chip straps
   :header-rows: 1

   * - Layer
     - Owner
     - Shape
   * - TopMetal1
     - block
     - upright VDD and VSS straps, 2.2 um wide, 75.6 um pitch for each net, VDD and VSS alternating 37.8 um apart. VSS centres are at x = 2.72 + 75.6k um and VDD centres at x = 40.52 + 75.6k um for k = 1 to 44, and the spine has one strap of each, VSS at x = 10.58 um and VDD at x = 49.34 um
   * - TopMetal2
     - chip
     - horizontal pairs across the whole block width, 10 um wide, 5 um apart, 142.38 um pitch. VSS centres at y = 58.02 + 142.38k um and VDD centres at y = 73.02 + 142.38k um, for k = 0 to 11
   * - TopVia2
     - chip
     - at every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net, five cuts of 0.9 um in one column

The pitch is a third of the channel pitch (427.14 um), so each of the four
channels lies under the straps in the same way. One pair crosses the middle
of each channel and one pair lies 142.38 um to either side, so every
TopMetal1 strap of a channel is fed at three points, the outer pairs
57.96 um from the channel's edges. Between two crossings the drop along a
TopMetal1 strap (0.021 ohm per square) that collects 75.6 um of rows is
J x 75.6 um x 9.5 mohm/um x 142.38^2 / 8, about 1.8 mV for each A/mm2. That
is small against the via stacks from the rails to TopMetal1, which bind
first (see Physical design, section Power grid). A finer pitch only lowers
the block's drop, but the top's drop is measured with the positions above.

The width follows the kit's TopMetal2 rules: at least 2.0 um wide, 5.0 um of
space beside a parallel run of over 50 um once a line is wider than 5 um,
and no slits below 30 um. A 10 um strap takes five TopVia2 cuts across a
2.2 um TopMetal1 strap with 0.5 um of enclosure on both layers. The straps
cover 14% of TopMetal2 over the block, so the chip's TopMetal2 fill must
bring the layer to the kit's density of 25% to 70%.

The static drop limit of 3% of the supply on each rail is shared between
the two levels, whose drops add:

.. list-table:: IR drop budget
   :header-rows: 1

   * - Level
     - Limit
     - Measured from
   * - rng_top, with the current of the four channels
     - 1.5% (18 mV)
     - the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps
   * - rng_channel
     - 1.5% (18 mV)
     - its own TopMetal1 supply pins

The top's drop is computed with an ideal source at each crossing above, 540
VDD and 540 VSS points, which ``scripts/power_sources.tcl`` writes into
signoff/rng_top.power.toml from the top's database. The channel's drop is
computed with a source on each of its TopMetal1 pin shapes.
``scripts/ir_split.py`` adds the two levels' drops for each rail and holds
the sum to 3%.

The two budgets take the whole 3%, so none of it is left for the chip's
grid. The drop from the chip's supply to the crossings comes on top of the
block's and belongs to the chip's own budget. In the build of the
repaired design (record Layout and sign-off of the repaired design, make
signoff of af7cf08) the two levels together measure 0.441% on VDD
(channel 0.169%, top 0.272%) and 0.396% on VSS (0.128% and 0.268%), which
leaves 2.56% and 2.60% of the block's 3% unused; the release 1.0 build
read 0.459% and 0.364%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Frequency
     - Mode
     - Notes
   * - clk_fast
     - in
     - 180 MHz (5.555 ns)
     - func
     - master; clk_half and clk_quarter are made from it inside the block
   * - ring_clk
     - in
     - 50 MHz (20 ns)
     - func
     - asynchronous to clk_fast
   * - test_clk
     - in
     - 25 MHz (40 ns)
     - shift
     - drives every clock tree of the block, ring_clk's too
   * - rec_clk
     - out
     - 45 MHz (22.22 ns)
     - func
     - forwarded clk_quarter, low during reset. In shift it carries test_clk

No source latency is set on clk_fast or ring_clk, so the block's clock
figures start at its pins. Every input, the clock pins included, is
assumed to be driven by an sg13g2_buf_4, which sets the transition at the
pin, and every output to drive 20 fF. The block's clock trees are balanced
inside it. The latency from a clock pin to the registers is in the Liberty
views, and the target for any flop or SRAM is 5.1 ns.

rec_clk is the clk_quarter root after its test multiplexer, driven out of
the east edge. It is a generated clock on its own output port, so the record
port is timed against rec_clk at that pin. rec_data and rec_valid change no
earlier than the rising edge of rec_clk at the pin and leave 11.1 ns of the
22.22 ns period to the host. rec_ready may change from that edge on and must
be settled 11.1 ns after it. The delay from clk_fast to rec_clk is in
the Liberty views, and the host needs no other clock from the chip.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin, except on the record port, which counts
from rec_clk at its pin. The chip must clock the logic on the other side of
these ports at that arrival, which the Liberty views give, or take the
difference from the budget.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
     - Requirement
   * - adc_if_data, adc_epoch (in)
     - clk_fast
     - 2.5 ns
     - 0.0 ns
     - 2.5 ns input delay
   * - rec_data, rec_valid (out), rec_ready (in)
     - rec_clk at its pin
     - 11.1 ns
     - 0.0 ns
     - 11.1 ns output delay
   * - ring_in_data, ring_in_frame (in), ring_out_data, ring_out_frame (out)
     - ring_clk
     - 9.0 ns
     - 0.0 ns
     - 9.0 ns each way
   * - scan_in (in), scan_out (out), rst_n, ring_rst_n (in, shift)
     - test_clk, shift
     - 10.0 ns
     - 0.0 ns
     -
   * - rst_n, ring_rst_n (in, func)
     - asynchronous
     - 5.555 ns inside the block
     -
     -

In shift the functional ports keep their budgets, counted from test_clk.

Resets
------

rst_n resets the core domains and ring_rst_n the ring. Both are active low,
may be asserted asynchronously and at any time, and are released inside the
block through two-stage synchronizers. Either may be asserted alone, with the
results given in the document Interface, sections Clocks and the divider and
Register ring, and the two need no order between them. Inside the block each
path from a reset pin is bounded to one clk_fast period (5.555 ns) and has
no hold check.

clk_fast must run while rst_n is low: the divided clocks and rec_clk stop
within three clk_fast cycles after rst_n falls and rest low. After rst_n
rises, the reset passes two synchronizer stages and two more run stages, and
the divider is held for four further clk_fast cycles, so the first rising
edges of clk_half, clk_quarter and rec_clk come about ten clk_fast cycles
after the release, in a cycle with div_phase 0. Each channel then zeroes
both of its banks in 256 clk_half cycles before it starts.

ring_clk must run while ring_rst_n is released. After ring_rst_n rises, the
ring master waits three ring_clk cycles before its first frame.

Register ring
-------------

The block is node 2 of the chip's configuration ring, 8 data bits and a
frame flag in each direction on ring_clk at the east edge. A frame for
another node leaves on ring_out one ring_clk cycle after it arrived,
unchanged. A frame for node 2 is held while the access crosses to the core
domains and leaves with the read data and status byte. The master must have
only one frame on the ring at a time. The frame format and the registers are
given in the document Interface, sections Register ring and Registers.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clock
   * - func
     - 0
     - 0
     - clk_fast and ring_clk
   * - shift
     - 1
     - 1
     - test_clk on every tree

scan_mode is static and must be held at 0 in normal operation. In scan_mode
the reset synchronizers are bypassed, so the tester drives rst_n and
ring_rst_n directly, with the budgets of the scan inputs. The block has 20
chains, each with a lockup latch wherever it passes from one clock to the
next.

.. list-table:: Scan chains as placed
   :header-rows: 1

   * - Chains
     - Where
     - Flops
   * - scan_in[3:0] to scan_out[3:0]
     - the top's own flops
     - 928, 928, 928 and 925
   * - scan_in[4c+7:4c+4] to scan_out[4c+7:4c+4]
     - through u_channel{c}, c = 0 to 3
     - 838 each

The lengths are those of the scan reports of the placed databases
(reports/scan_chains.txt of each level): the channel's from the
clean-checkout run at commit 38ac752, and the top's from the placement
ahead of it, which stitches the same 3,709 scan flops.

Edge rules
----------

Every layer from Metal1 to TopMetal1 is the block's over its whole outline,
because the top routes signals up to TopMetal1. The chip may place only its
TopMetal2 straps, their TopVia2 cuts on the block's supply pins, and
TopMetal2 fill over the block.

An abstract written by OpenROAD carries no antenna values, so the chip's
router cannot judge the nets that cross the block's edge. A gate is
protected on a layer only by diffusion that the metal up to that layer
joins to it. The flow places an sg13g2_antennanp diode for each channel
input, each gate that a channel drives, each gate that a channel input
drives inside the channel, each SRAM input pin at both levels, and each
input pin of the block. Inside the channel each input gate's diode is
fixed on sites made free beside it; the other diodes are legalized with
the rest of the cells and can end some distance from their pins. The
chip must place an sg13g2_antennanp beside each of its own gates that a
block output drives. The block's GDS, with the channels and SRAMs merged,
is checked by the strict antenna check of Physical design, section
Antennas, and has not yet passed it (README, open items).
