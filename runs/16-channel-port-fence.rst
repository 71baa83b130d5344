Channel port registers fenced east
==================================

The sign-off run of the routed channel (record Channel sign-off, first
run) found the port registers of u_channel_port driving up to 535 fF and
their output buffers seeing slews of 3.6 ns, because the placer spread them
along the 2.8 mm strip while their pins are on the east edge. The plan puts
them in a 120 um east zone beside the pins.

As a placement trial, every cell of u_channel_port (491 cells, 26,151 um2)
went into an exclusive region over the last 120 um of the core (about
48,000 um2 of rows), with the placement stage otherwise unchanged. The
trial ran from the channel's power-grid database in a scratch folder; the
flow was not changed.

.. list-table:: Placed, ideal clocks, slow corner (ns)
   :header-rows: 1

   * - Placement
     - Worst setup
     - Port output paths
   * - flow as committed (record Both levels placed)
     - -0.254 (clk_half, range NCO)
     - not in the worst 25
   * - u_channel_port fenced east
     - -4.711 (range NCO aid multiplier to increment)
     - +6.3 and more

The port paths themselves came out with 6 ns to spare, but the worst
paths were then inside the range NCO and the carrier NCO (-2.6 ns), far
from the fence. Many of u_channel_port's cells are configuration copies
whose loads are in the west datapath, so fencing the whole unit pulls
those loads east or stretches their nets. The trial was rejected. The
next placement should fence only the dump, status and readout registers
that drive east pins, and leave the configuration copies free.
