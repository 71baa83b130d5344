Channel partition
=================

The channel partition rng_channel turns the real IF stream into loop
dumps and folded bank sums for one spacecraft. Data flows from west to east.
The IF registers, the carrier NCO and the mixer run on clk_fast. The
halfband filter pairs samples on clk_fast and filters them on clk_half. The
range NCO, the interval sequence, the correlators and the folding banks run
on clk_half. Every signal to and from the top passes a boundary register in
rng_channel_port at the east edge. The arithmetic is defined in the
specification, section Signal processing, and this document gives how the
channel meets it.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - rng_if_register
     - clk_fast
     - pin registers for if_data, if_epoch, if_epoch_offset and div_phase
   * - rng_carrier_nco
     - clk_fast
     - predict relay and pending set, load decision, accumulators P, R, A through rng_prefix_adder, rate tap and epoch event
   * - rng_mixer
     - clk_fast
     - rng_sine_table and two rng_booth_multiplier (12 by 10 bits)
   * - rng_halfband
     - clk_fast, clk_half
     - sample pairing on clk_fast, polyphase delay lines and sums on clk_half
   * - rng_range_nco
     - clk_half
     - pending and staged predict sets, aiding register and rng_booth_multiplier (48 by 16 bits), accumulators F and G, corrections CF and CG
   * - rng_interval_control
     - clk_half
     - start, loop and integration interval counters, bank select, configuration copies
   * - rng_correlator
     - clk_half
     - range-clock and component correlators and their dump registers
   * - rng_fold_bank
     - clk_half
     - u_ping_i, u_ping_q, u_pong_i and u_pong_q (rng_sram_2p), update pipeline, readout and zeroing
   * - rng_channel_port
     - all three
     - boundary registers, phase enables and the bank readout answer path

rng_halfband has the parameter HALFBAND_TAPS (11, 15, 19 or 23) with the
default 11. No instance sets it, so the channel is built with 11 taps. Other
values are not supported. The reference model takes the tap count as an
option, and the testbench vectors must be generated with the same count.

The tap count was chosen by a trial synthesis of rng_channel in Yosys
(``synth -flatten``, ``dfflibmap`` and ``abc`` on the slow library, before
scan). 11 taps come nearest the estimate of 16,000 cells.

.. list-table:: Trial synthesis of rng_channel
   :header-rows: 1

   * - HALFBAND_TAPS
     - Cells
     - Flip-flops
   * - 15
     - 17,364
     - 3,433
   * - 11
     - 16,309
     - 3,317

The cell counts include the four SRAM macros.

Clock phase
-----------

The top delivers div_phase in step with the sample, through the same two
clk_fast registers as if_data. The channel registers it once more and adds
3 to obtain the divider count of the current clk_fast cycle, called the
cycle phase below. Phase 0 is the clk_fast cycle that starts on an edge
shared by all three clocks. If the top's IF path changes depth, the
parameter TOP_STAGES of rng_if_register must follow it.

A clk_fast flop (half_hint) is high in phases 2 and 3 and changes only on
clk_half edges. clk_half samples it into ``slot``, which is high in the
clk_half cycle that starts on a clk_quarter edge. Every enable below is
derived from the cycle phase or from ``slot``.

.. list-table:: Transfers between clocks
   :header-rows: 1

   * - Transfer
     - Signals
     - Rule in the channel
   * - clk_quarter to clk_fast
     - pred_valid, pred_word, pred_carrier, pred_commit
     - captured at the end of phase 0, used once in phase 1
   * - clk_quarter to clk_half
     - ``cfg_``, ``pred_`` (range part), ``loop_``, ``bank_rd_``
     - captured at the end of the slot cycle, strobes used once in the next cycle
   * - clk_quarter to clk_quarter
     - cfg_soft_reset
     - captured on clk_quarter
   * - clk_fast to clk_half
     - sample pairs, epoch marker, epoch event, carrier rate tap, half_hint
     - launched only on clk_half edges and held for two clk_fast cycles
   * - clk_half to clk_quarter
     - ``dump_``, ``stat_`` and ``bank_rd_`` outputs
     - loaded only in the cycle before a clk_quarter edge and held for a whole clk_quarter cycle

Every path is single-cycle to the next edge of the capturing clock, so no
multicycle path or false path is needed.

Pipelines
---------

Cycles are counted in clk_fast cycles from the cycle in which sample n is on
the top's adc_if_data pin, so sample n reaches the channel pins in cycle
n + 2. The cycle of output m is the clk_half cycle that starts at clk_fast
cycle 2m + 16. It starts on a clk_quarter edge for every even m, as the
specification requires.

.. list-table:: IF path
   :header-rows: 1

   * - Cycle
     - Register contents
   * - n + 3
     - x(n), epoch flag and its parity (rng_if_register)
   * - n + 4
     - P(n), R(n), A, and the load decision of an epoch at n
   * - n + 5
     - C(k), -S(k) and x(n)
   * - n + 6
     - booth products reduced to carry-save form
   * - n + 7
     - I(n), Q(n)
   * - N + 9
     - pair (N - 1, N) on clk_fast, N odd
   * - 2m + 12 (output cycle m - 2)
     - pair on clk_half, heads of the delay lines, epoch marker of output m
   * - output cycle m - 1
     - pair sums and centre tap
   * - output cycle m
     - inner and outer partial sums
   * - output cycle m + 1
     - yI(m), yQ(m)

.. list-table:: Stage counts
   :header-rows: 1

   * - Unit
     - Clock
     - Stages
   * - rng_if_register
     - clk_fast
     - 1
   * - rng_carrier_nco (predict relay)
     - clk_fast
     - 2, then the pending set
   * - rng_carrier_nco (accumulators)
     - clk_fast
     - 1
   * - rng_mixer
     - clk_fast
     - 3 (table, carry-save, final sum)
   * - rng_halfband
     - clk_fast, clk_half
     - 3 on clk_fast (two sample delays, pair), 1 line head and 3 on clk_half
   * - rng_range_nco (aiding)
     - clk_half
     - 1 rate register, 2 product, 1 increment
   * - rng_range_nco (accumulators)
     - clk_half
     - 1
   * - rng_correlator
     - clk_half
     - 1 model, 1 accumulator, 1 dump
   * - rng_fold_bank
     - clk_half
     - 4 (read, capture, add, write)
   * - rng_channel_port
     - all
     - 1 in each direction

The carrier accumulators add with a Kogge-Stone prefix adder of 48 and 64
bits, followed only by the load multiplexer. The rate tap copies R[63:16]
at every even sample, and one clk_half register brings R(N(m) + 3) to the
multiplier for output m. The product is formed two cycles before output m,
and the increment sext(G[63:16]) + aid + CG one cycle before it. G is
therefore kept one output ahead of F.

Predicts and epochs
-------------------

Carrier words pass two relay registers toward the west edge and are written
into the carrier pending set. Range words are written into the range pending
set on clk_half. A commit marks the carrier set committed. Any word clears
that state until the next commit, and so does an epoch that takes the set.

The decision is made once, in the clk_fast cycle after the epoch sample is
registered. A committed set is loaded into P, R and A at once. Otherwise
the carrier NCO keeps running and the decision is recorded as late. The
decision travels in two ways:

* as an event, held for one clk_half cycle, that copies the range pending
  set into a staged set with phase + (o ? floor(sext(rate[63:16]) / 2) : 0)
  already formed, and raises stat_predict_late when late, and
* as a marker beside the samples through the mixer and the pairing, which
  reaches the range NCO two cycles before output m_e.

The staged copy is needed because the next set may start to arrive before
the epoch reaches the range NCO. With the marker the range NCO loads G and B
in the cycle before output m_e and F at m_e, from the staged set plus CF and
any phase correction applied at m_e.

Intervals
---------

A run starts at output m_e of the first epoch seen while CONTROL.enable is
set and the banks are not being zeroed. LOOP_LEN, INT_LEN and COMPONENT are
copied at the start of a run and at every loop interval boundary, and
follow the registers while no run is active. AID_RATIO is copied four
outputs ahead of the boundary, because the aiding product for an output is
formed three cycles before it. Its value is constant within every loop
interval.

The captured enable is tested at the last output of every integration
interval, and a run ends there when it is low. The bank select toggles at
that output whether or not the run goes on. The interval number is cleared
only by rst_n and the soft reset. The epoch count is cleared at every
start, and stat_epochs is its value at the last output of the integration
interval. rng_correlator uses component order 1 for a COMPONENT value of 0
and order 8 for values above 8. What these rules mean at the ports is given
in the document Interface, section Channel operation.

Range loop timing
-----------------

The channel meets the timing of the specification, section Range loop, as
follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle of output
     - Channel action
   * - last output of a loop interval
     - m_end
     - F(m_end) in the range NCO
   * - dump register loaded
     - m_end + 2
     - sums including output m_end, dump ready
   * - dump presented
     - a, first even at or after m_end + 3
     - port registers loaded on the clk_quarter edge that starts output a
   * - ``loop_`` presented by the top
     - t + 4
     - captured at the end of output t + 4
   * - correction staged
     - t + 7
     - L and the rate step held for one cycle
   * - correction applied
     - t + 8
     - F(t + 8) includes loop_phase, CF and CG updated
   * - ``bank_rd_`` request presented
     - t
     - captured at the end of output t, memory read at the start of t + 2
   * - bin cleared
     - t + 2
     - write of zero at the start of t + 3, one cycle after the read
   * - bank_rd_ack presented
     - t + 4
     - data captured at the start of t + 3

stat_bank_done and its fields are presented like the dump with dump_last.
The saturation of the last update is still being computed in cycle
m_end + 2, so stat_saturated is taken from the adder in that cycle when the
clk_quarter edge follows it directly.

Predict late
~~~~~~~~~~~~

An epoch that finds no committed set is marked late in the clk_fast cycle
after the epoch sample is registered. The epoch event leaves rng_carrier_nco
on the next clk_half edge, clk_half takes it one clk_half cycle later, and
rng_range_nco raises late_ready one cycle after that. The port register
presents stat_predict_late from the next clk_quarter edge. Counted from the
clk_fast cycle in which the epoch sample is on the west pins, the
presentation starts after 8 to 11 clk_fast cycles, so the channel answers
within 3 clk_quarter cycles of the 32 that the specification allows.

.. list-table:: stat_predict_late latency, measured in the unit simulation
   :header-rows: 1

   * - Divider count of the epoch sample
     - clk_fast cycles from the west pins to the presenting clk_quarter edge
   * - 0
     - 10
   * - 1
     - 9
   * - 2
     - 8
   * - 3
     - 11

Folding banks
-------------

Each update of output m reads the bin F(m)[47:40] of the active bank at the
start of cycle m + 1, captures the memory output at the start of m + 2, adds
yI(m) and yQ(m) in cycle m + 2 with 32-bit saturation, and writes the sum at
the start of m + 4. An update therefore misses the writes of the three
updates before it, and the last of them meets the read in one cycle. The
adder takes its operand from the newest of those three writes that matches
both bank and bin, and from the memory only when none matches. A swap
therefore never carries a sum into the other bank, and the array is never
read and written at one address in one cycle. The match is decided one
cycle ahead, in cycle m + 1, against the update that is then being added
and the two writes then in flight, which in cycle m + 2 are the three
writes before it; the choice is held in a one-hot register, so that the
adder's operand comes from a register-driven multiplexer. With the compare
in cycle m + 2, the path from the pipeline's valid register through the
compare, the 33-bit adder and the saturation flag into stat_saturated
missed setup by 1.247 ns at the slow corner (record Release sign-off).

The saturation flag of an interval is sticky over its updates and is
cleared after its last update. Ping is used first after every reset.

The estimator reads the idle bank. A request captured at the end of the
cycle of output t is decided by rng_fold_bank in the next cycle. It is
accepted only when no update of that bank is in flight or about to start,
so the clear and the last updates of a bank never meet. It is refused while
the core is in reset or zeroing, and when the deciding cycle is one of the
cycles of outputs m_end + 1 to m_end + 3 around a swap, or of m_end when the
run goes on after it. In m_end the next update of the idle bank is then
about to start, and in the three cycles that follow the
last update of the bank just filled is captured, added and written. The window
at the ports is given in the document Interface, section Channel operation.

The estimator sees a refusal in the error answer, four clk_quarter cycles
after its request, and by then the dropped job has sent up to three more
reads, which the window no longer covers. A register in rng_fold_bank
(readout_blocked) is set by every refused request and cleared by every
accepted one, and while it is set only a read of bin 0, the first read of a
job, can be accepted. The dropped job's later reads are therefore refused
and neither clear a bin nor count toward the bank's 256.

A bank is clean after zeroing and after 256 accepted reads since it was
filled. When a bank becomes active again without being clean, stat_overrun
is set for the interval that uses it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Clears
   * - rst_n
     - rng_reset_sync on clk_quarter and clk_half
     - cfg_soft_reset register, readout answer path and every output register
   * - rst_n or soft reset
     - rng_reset_sync on clk_half and clk_fast
     - everything else: NCOs, pending and staged sets, CF, CG, counters, correlators, bank pipeline, input registers

After either reset the banks are zeroed for 256 clk_half cycles with all
four memories written at once, and stat_zeroing is high. stat_in_reset is
high while the core of clk_half is held in reset. The output registers stay
under rst_n alone, so the strobes fall within one clk_quarter cycle of a
soft reset and every ``bank_rd_`` request is still answered. Samples, epochs,
predict words, loop corrections and configuration are ignored while the
core is in reset. The soft reset is blocked while scan_mode is high, because
its register is on a scan chain.

Scan and clock gating
---------------------

Every flop is a scan flop. scan_in is unused and scan_out is tied low in the
RTL, because the chains are stitched by the flow. Register groups with a
real enable are clocked through rng_clock_gate with test_enable tied to
scan_en: the predict relay, pending and staged sets, the rate tap, the
sample pair, the configuration copies, the dump registers, the readout
data, the interval status and the boundary registers of both directions.
