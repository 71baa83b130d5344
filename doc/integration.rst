Integration notes
=================

rng_top is delivered as one hard block for the receiver chip. It contains
four copies of the hardened channel rng_channel, the top logic and three
SRAMs, and is placed unchanged in R0. Its ports are given in the document
Interface, section Top ports, and its clocking in the specification, section
Clocking and physical targets. These notes give what the chip needs around
the block: views, outline and pins, supplies, clocks, resets, test modes and
the rules at its edge.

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
     - timing model of rng_top at the slow, typical and fast corners
   * - netlist
     - gate-level Verilog of rng_top, with rng_channel as a hard cell
   * - SPEF
     - parasitics extracted from the routed layout with the kit's nominal rules, one file used at every corner
   * - SDC
     - one set for each mode: func and shift
   * - rng_channel netlist and SPEF
     - for flat analysis of the hierarchy (the channel's layout is already in the GDS)

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - slow
     - slow_1p08V_125C
     - setup with 5% OCV, hold
   * - typical
     - typ_1p20V_25C
     - power and static IR drop
   * - fast
     - fast_1p32V_m40C
     - hold

The SRAMs have no fast view at -40 C, so their fast_1p32V_m55C view is used
at the fast corner.

Outline and pins
----------------

The outline is 3,454.92 x 1,727.46 um. The core starts 9.60 um inside the
east and west edges and 7.56 um inside the north and south edges. Every
signal pin is on Metal3 at the west or east edge. The north and south edges
have no pins.

.. list-table:: Pin sides (positions from the present floorplan, measured from the south edge)
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - west
     - clk_fast, adc_if_data, adc_epoch, rst_n, test_clk
     - 858 to 904 um, clk_fast at 866.46 um beside the middle of the edge
   * - west
     - scan_mode, scan_en, scan_in, scan_out
     - along the whole edge
   * - east
     - rec_clk, rec_data, rec_valid, rec_ready
     - 199 to 245 um, below the result FIFO
   * - east
     - ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
     - 486 to 503 um, above the result FIFO

The abstract LEF gives the exact pin positions.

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
     - upright VDD and VSS straps, 2.2 um wide, 75.6 um pitch for each net, VDD and VSS alternating 37.8 um apart. Over the channels the VSS centres are at x = 2.72 + 75.6k um and the VDD centres at x = 40.52 + 75.6k um
   * - TopMetal2
     - chip
     - horizontal pairs across the whole block width, 10 um wide, 5 um apart, 144.9 um pitch. VSS centres at y = 59.28 + 144.9k um and VDD centres at y = 74.28 + 144.9k um, for k = 0 to 11
   * - TopVia2
     - chip
     - at every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net, five cuts of 0.9 um in one column

The pitch is a third of the channel pitch (434.7 um), so each of the four
channels lies under the straps in the same way. One pair crosses the middle
of each channel and one pair lies 144.9 um to either side, so every
TopMetal1 strap of a channel is fed at three points, the outer ones 59.22 um
from the channel's edges. Between two crossings the drop along a TopMetal1
strap (0.021 ohm per square) that collects 75.6 um of rows is
J x 75.6 um x 9.5 mohm/um x 144.9^2 / 8, about 1.9 mV for each A/mm2. That
is small against the via stacks from the rails to TopMetal1, which bind
first (see Physical design, section Power grid). A finer pitch only lowers
the block's drop, but the top's drop is measured with the positions above.

The width follows the kit's TopMetal2 rules: at least 2.0 um wide, 5.0 um of
space beside a parallel run of over 50 um once a line is wider than 5 um,
and no slits below 30 um. A 10 um strap takes five TopVia2 cuts across a
2.2 um TopMetal1 strap with 0.5 um of enclosure on both layers. The straps
cover about 14% of TopMetal2 over the block, so the chip's TopMetal2 fill
must bring the layer to the kit's density of 25% to 70%.

The static drop of 3% of the supply on each rail is shared between the two
levels, whose drops add:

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

The drop in the chip's grid up to those crossings is outside this budget.
The feed points of the top's run are generated from the routed database by
``scripts/power_sources.tcl``, and ``scripts/ir_split.py`` adds the two
levels' drops for each rail and holds the sum to 3%.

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

Every input is assumed to be driven by an sg13g2_buf_4, and every output
to drive 20 fF. The block's clock trees are balanced inside it. The latency
from a clock pin to the registers is in the Liberty views, and the target
for any flop or SRAM is 5.1 ns.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
   * - adc_if_data, adc_epoch (in)
     - clk_fast
     - 2.5 ns
     - 0.0 ns
   * - rec_data, rec_valid (out), rec_ready (in)
     - rec_clk at its pin
     - 11.1 ns
     - 0.0 ns
   * - ring_in_data, ring_in_frame (in), ring_out_data, ring_out_frame (out)
     - ring_clk
     - 9.0 ns
     - 0.0 ns
   * - scan_in (in), scan_out (out)
     - test_clk, shift
     - 10.0 ns
     - 0.0 ns

Resets
------

rst_n resets the core domains and ring_rst_n the ring. Both are active low,
may be asserted asynchronously and at any time, and are released inside the
block through two-stage synchronizers. Either may be asserted alone, with the
results given in the document Interface, sections Clocks and the divider and
Register ring. Inside the block each path from a reset pin is bounded to one
clk_fast period (5.555 ns) and has no hold check. After
ring_rst_n rises, the ring master waits three ring_clk cycles before its
first frame.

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
chains: bits 0 to 3 are the top's own chains and bits 4c + 4 to 4c + 7 run
through u_channel{c}. As placed, a chain holds 913 to 916 flops in the top
and 838 in a channel, with a lockup latch wherever it passes from one clock to the next.

Edge rules
----------

Every layer from Metal1 to TopMetal1 is the block's over its whole outline,
because the top routes signals up to TopMetal1. The chip may place only its
TopMetal2 straps, their TopVia2 cuts on the block's supply pins, and
TopMetal2 fill over the block.

An abstract written by OpenROAD carries no antenna values, so the chip's
router cannot judge the nets that cross the block's edge. Inside the block,
an sg13g2_antennanp diode stands beside each channel input and beside each
gate that a channel drives, and another beside each input pin of the block.
The chip must place an sg13g2_antennanp beside each of its own gates that a
block output drives.