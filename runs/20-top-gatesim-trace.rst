Top gate-level trace
====================

The top's sign-off run (record Top sign-off) failed its gate-level item
from random starts on both netlists, while the RTL bench and the all-ones
starts passed. The failing runs were repeated with the model that sign-off
built (the .cmd file beside each log), traced in VCD, and rebuilt with one
change at a time. Every run set is 11 bench runs at seeds 1 to 3 and all
ones, 44 runs.

At the top, sign-off simulates the top as its netlist and each rng_channel
as its RTL. In the netlist every flip-flop also fires on a power-on event,
so a reset that is low at time zero clears it. The channel RTL gets no such
event: rst_n is low from time zero and never falls, and an asynchronous
reset in the simulator acts only on its edge. The divided clocks rest low
during reset and the port capture clocks are gated off, so the channel's
reset synchronizers and port registers keep their random start values.

First wrong values:

* synthesized netlist, enable, seed 1: u_channel1.u_channel_port
  carrier_valid and carrier_commit are 1 from time zero; the carrier NCO
  loads a random set at the epoch and record 0 has sum_i 2020 where 5109760
  is expected.
* ring, seed 1: channel 2's clk_half reset synchronizer starts at 1, 1 and
  never asserts; fold_bank done_overrun stays 1 and the read of address 026
  returns 0x10.

.. list-table:: Runs failing out of 44
   :header-rows: 1

   * - Model
     - As built by sign-off
     - Channel RTL with the power-on event
   * - synthesized netlist
     - 17
     - 0
   * - final netlist
     - 19
     - 0
   * - RTL bench with random starts
     - 16
     - 0
   * - synthesized netlist, rst_n driven 1 then 0 at 1 ns
     - 16
     - not built

The top netlist was the same in every run, so its registers without a reset
(the ring segment's access and answer registers, the register file's read
data, the clock divider's phase) start at random in the passing runs too
and are not involved. Silicon clears the channel's registers while rst_n is
low, so no RTL or testbench change was made. The item stays open as a tool
limit (signoff/pending, rng_top:gatesim), with the channel's own gate-level
runs (22 of 22 from random starts, record Channel sign-off) standing in.
The modified models were diagnostic builds in a scratch folder and are not
part of the project.
