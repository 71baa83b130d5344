Top level
=========

rng_top holds the logic shared by the four channel partitions: the clock
generator and reset synchronizers in the west spine, the IF fanout, and in the
east column the station time, predict table, range loop, estimator, result
FIFO, register-ring segment and the top side of every channel port. Ports,
registers and record formats are given in the document Interface. This
document describes how the top implements them, cycle by cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - rng_clock_gen
     - clk_fast pin
     - root gates, test muxes, divider
   * - rng_reset_sync (three)
     - clk_fast, clk_quarter, ring_clk
     - reset synchronizers of the top domains
   * - rng_if_fanout
     - clk_fast
     - IF pin registers and one register per channel
   * - rng_station_time
     - clk_fast, clk_quarter
     - epoch tick into clk_quarter, EPOCH_COUNT
   * - rng_channel_link (four)
     - clk_quarter
     - top boundary registers of ``cfg_``, ``dump_``, ``stat_`` and the ``bank_rd_`` answer
   * - rng_predict_table
     - clk_quarter
     - two 512x32 SRAMs, ready bits, delivery sequencer, ``pred_`` registers
   * - rng_range_loop
     - clk_quarter
     - discriminator and gains shared by the channels, ``loop_`` registers
   * - rng_estimator
     - clk_quarter
     - bank readout, sums and folds, ambiguity, records, ``bank_rd_`` requests
   * - rng_result_fifo
     - clk_quarter
     - 256x32 SRAM FIFO with prefetch, record port
   * - rng_ring_segment
     - ring_clk
     - ring node 2, frame handling
   * - rng_register_file
     - clk_quarter
     - registers and the core end of the ring handshake
   * - rng_sram_1p
     - clk_quarter
     - wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist

The top has no logic on clk_half. It only drives the clk_half trunks to the
channels.

Clock generator
---------------

Three sg13g2_slgcp_1 gates (rng_clock_gate) take the clk_fast pin. The
clk_fast gate is always enabled. The clk_half gate is enabled in every clk_fast
cycle with an odd divider count and the clk_quarter gate in the cycle with
count 3, so each divided clock passes one whole high phase of clk_fast and its
rising edge is a clk_fast rising edge delayed by the same cell. A
sg13g2_mux2_2 (rng_clock_mux) after each gate, and one on the ring_clk pin,
selects test_clk when scan_mode is 1. rec_clk is the clk_quarter root.

The divider count ``div_phase`` and both gate enables are registers on the
clk_fast root. The enables are registered outputs and change only just after a
clk_fast rising edge, while the gate latch is closed.

.. list-table:: Divider
   :header-rows: 1

   * - Count in the cycle
     - half_enable
     - quarter_enable
     - Edge at the start of the next cycle
   * - 0
     - 1
     - 0
     - clk_half
   * - 1
     - 0
     - 0
     -
   * - 2
     - 1
     - 1
     - clk_half and clk_quarter
   * - 3
     - 0
     - 0
     -

The enable shown is the one held during the cycle of the next count, so the
clk_quarter edge starts a cycle with count 0 and the clk_half edges start the
cycles with counts 0 and 2.

Divider reset
~~~~~~~~~~~~~

The divider flops have no asynchronous reset. The synchronized clk_fast reset
is sampled by two more flops (run_sync), and a counter then holds the divider
for four clk_fast cycles after they release.

.. list-table::
   :header-rows: 1

   * - Event
     - Divider
   * - rst_n falls
     - both enables are cleared on the third clk_fast edge. A pulse already enabled is passed whole with its own count, and the count then rests at 2
   * - stopped
     - clk_half, clk_quarter and rec_clk rest low, count 2
   * - rst_n rises
     - two edges in rng_reset_sync, two in run_sync, four in the hold counter
   * - first running edge
     - count 3, both enables set
   * - next edge
     - first clk_half and clk_quarter rising edges, count 0

No enable changes asynchronously, so a reset asserted at any phase never
shortens a pulse or a period. The divided clocks need clk_fast to run for
three cycles with rst_n low before they rest. At power-up in a four-state
simulation they are unknown until then.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized to
     - What it does alone
   * - rst_n
     - clk_fast (rst_fast_n), clk_quarter (rst_quarter_n)
     - resets the IF path, station time and every clk_quarter unit and register, stops the divided clocks. The ring keeps passing frames and answers node 2 accesses with the error bit. The raw rst_n goes to each channel, which has its own synchronizers
   * - ring_rst_n
     - ring_clk (rst_ring_n)
     - resets the ring segment and ends a held frame without an answer. Core registers keep their values
   * - CONTROL.soft_reset of channel c
     - clk_quarter register
     - resets the partition through cfg_soft_reset, removes the channel's waiting dump from the loop, clears its component sum, aborts its estimator job without a record and empties its pending predict set. The sequencer pointer stays

In scan_mode the synchronizers pass the reset pins through.

Each domain's reset reaches the other through rng_sync. The ring segment sees
``~rst_quarter_n`` and the register file sees ``~rst_ring_n``, both after two
stages. Each side clears its own end of the handshake synchronously on that
signal and never takes the other domain's asynchronous reset. The access
fields held by the ring segment and the answer held by the register file
(read data, error and refused bits) have no reset, so they stay still while
the other side may sample them.

An access whose request has not reached the register file when either reset
is asserted is dropped. One that the register file has already taken is done
whole, and with a ring reset it has no answer. No register is ever written in
part.

IF path and station time
------------------------

.. list-table:: IF pipeline (clk_fast)
   :header-rows: 1

   * - Stage
     - Registers
   * - 1, pin
     - pin_data, epoch_pin, pin_phase (divider count of the pin cycle)
   * - 2, channel c
     - if_data, if_epoch, div_phase, if_epoch_offset (loaded with bit 0 of pin_phase when epoch_pin is high)

A sample on adc_if_data in cycle n is on the channel's if_data pins in cycle
n + 2, together with its own divider count d(n). The true divider count in the
cycle in which the channel sees a value on its div_phase pins is therefore
that value plus 2, modulo 4. Both stages are cleared by rst_fast_n, so samples
and epochs are ignored in reset.

rng_station_time keeps epoch_pin in a waiting flag until the last clk_fast
cycle of a clk_quarter period (count 3) and then moves it into a held flag,
which changes only on the shared edge and holds for the whole clk_quarter
cycle. A clk_quarter register takes it once. With 4q the first cycle with
count 0 at or after n + 2, the held flag is high in clk_quarter cycle q and
the clk_quarter tick (``epoch_tick``) in cycle q + 1. EPOCH_COUNT counts the
ticks.

Channel boundary
----------------

Every channel port has a register on the top side, placed next to the
channel's east or west pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top register in
     - Loaded
   * - ``if_``, div_phase
     - rng_if_fanout
     - every clk_fast cycle
   * - ``cfg_``
     - rng_channel_link
     - every clk_quarter cycle from the register values
   * - ``pred_``
     - rng_predict_table
     - strobes every cycle, data when a word for the channel is read
   * - ``loop_``
     - rng_range_loop
     - strobe every cycle, data when the channel is served
   * - bank_rd_valid, bank_rd_addr
     - rng_estimator
     - every cycle
   * - ``bank_rd_`` answer, ``dump_``, ``stat_``
     - rng_channel_link
     - strobes and levels every cycle, data under its strobe

Every top register toward a channel is a clk_quarter register, so its value
is held for the whole clk_quarter cycle and the channel takes it under its
phase enable. Values from the channel change only on a shared edge and are
taken by the top on the next clk_quarter edge. stat_in_reset is taken into a
register that resets to 1, so nothing is sent to a channel until it reports
that it is out of reset.

Register ring
-------------

rng_ring_segment decodes byte 0 of every frame combinationally. A frame for
another node, or with another operation, goes to ring_out through a single
register. A frame for node 2 with operation 01 or 10 is taken into the
segment while ring_out_frame stays low. A frame that starts while the segment
holds one is dropped, and so is a frame of node 2 that ends before byte 7.

.. list-table:: Ring segment states (ring_clk)
   :header-rows: 1

   * - State
     - Action
   * - IDLE
     - pass frames, watch for byte 0 of a node 2 frame
   * - RECEIVE
     - store bytes 1 to 6 into the access fields
   * - REQUEST
     - wait for the acknowledge of the previous access to fall, then raise the request. With the core in reset, answer at once
   * - WAIT
     - on the acknowledge, take the read data and status and drop the request. With the core in reset, drop the request and answer at once
   * - SEND
     - send the eight answer bytes

The handshake is four-phase. The register file takes the access fields on
the synchronized request, performs the access and raises its acknowledge with
the read data and flags held. The status byte has the done bit set on every
answer of node 2, with the error or refused bit beside it. A core in reset
gives status 0x03 with zero read data, and a write returns its own data.

Register file
~~~~~~~~~~~~~

.. list-table:: Register file states (clk_quarter)
   :header-rows: 1

   * - State
     - Action
   * - IDLE
     - take address, data and operation on the synchronized request
   * - ACCESS
     - read or write a register in this cycle, or go to PREDICT for the predict window
   * - PREDICT
     - hold access_request to rng_predict_table until access_done
   * - ANSWER
     - hold the acknowledge until the request falls

An address outside the registers and the predict window sets the error bit
and reads zero.
Writes to read-only registers are ignored without an error. Where the ring and
the hardware change a register in the same cycle, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - Register
     - Same cycle
     - Result
   * - STATUS bits 2 to 4
     - write of 1 and a new event
     - the bit stays set
   * - FIFO_DROPS
     - write and a dropped record
     - 1
   * - AMBIGUITY
     - ring write and the estimator's update
     - the written value with the estimator's bit applied

Bit 0 of STATUS shows the channel's stat_in_reset and bit 1 its stat_zeroing.
LOOP_GAIN is read by the range loop when a dump is served, which is always at
a loop interval boundary.

Predict table
-------------

Two rng_sram_1p of 512 words hold the carrier and the range predicts at
address 128c + 8s + w, which is bits 8:0 of the ring address. Each segment has
a ready bit in each table. A ring write of word 7 sets the table's bit, a
write of another word clears it, and a commit clears both. A segment is valid
when both bits are set.

Port arbitration
~~~~~~~~~~~~~~~~

A delivery reads word w of both tables in the same cycle and keeps the port
for its eight reads. A ring access that is waiting is served before the next
delivery starts, so it waits at most eight cycles. A ring write to the
segment being delivered (from its first read to its commit) is refused at
once and answered one cycle later. Any other ring access is answered one
cycle after it takes the port, with the SRAM output as read data.

Delivery
~~~~~~~~

A channel is eligible when its pending set is empty, its pointer's segment is
valid and it is neither in soft reset nor reporting stat_in_reset. The lowest
eligible channel starts.

.. list-table:: Delivery timing (clk_quarter cycles)
   :header-rows: 1

   * - Cycle
     - Sequencer
     - ``pred_`` pins of the channel
   * - k to k + 7
     - read words 0 to 7
     -
   * - k + 2 to k + 9
     -
     - pred_valid with words 0 to 7
   * - k + 8
     - commit step: clear both ready bits, advance the pointer
     -
   * - k + 10
     -
     - pred_commit

A soft reset or a channel reset during a delivery ends it without a commit.
The pointer does not move and the same segment is delivered again later.

Pending set
~~~~~~~~~~~

The top does not see when the channel takes the pending set, so it keeps its
own view of it. The age of a commit is the number of clk_quarter cycles since
the cycle in which pred_commit was presented. The epoch sample reaches the
channel's west pins in cycle n + 2, and the top's epoch_tick follows in
clk_quarter cycle q + 1, as above. A commit of age 3 or more at the tick was
presented at least one clk_quarter cycle before the epoch reached the channel
and was taken. A commit of age 0 was presented after it and was not. Ages 1
and 2 fall in the cycle in which the specification allows either outcome.

.. list-table:: Pending set of each channel
   :header-rows: 1

   * - State
     - Leaves on
     - To
   * - EMPTY
     - delivery start
     - DELIVERING
   * - DELIVERING
     - commit presented
     - COMMITTED
   * - COMMITTED
     - epoch_tick with age 3
     - EMPTY
   * - COMMITTED
     - epoch_tick with age 1 or 2
     - CHECKING
   * - CHECKING
     - stat_predict_late from the channel
     - COMMITTED
   * - CHECKING
     - 32 clk_quarter cycles without it
     - EMPTY

Reset, soft reset and stat_in_reset return the state to EMPTY. The channel
must present stat_predict_late for an epoch within 32 clk_quarter cycles after
the top's epoch_tick for that epoch.

Range loop
----------

The loop serves one dump per clk_quarter cycle. Every clk_quarter cycle starts
on an even output, so every cycle is a slot. A dump taken into the link
register competes at once with any dump still waiting, and the lowest channel
number wins. The others wait in a register per channel (dump_rc_negative and
rc_q). A channel has at most one dump waiting, because dumps of one channel
are at least 32 slots apart. A soft reset clears the waiting dump.

In the same cycle the served dump gives

* e = dump_rc_negative ? -rc_q : rc_q
* loop_phase = e >>> K1, loop_rate = e >>> K2

into the channel's ``loop_`` registers, with loop_valid set only if the loop is
enabled. The path is a 4 to 1 select, one 32-bit negation and two barrel
shifters within one clk_quarter cycle.

Loop latency
~~~~~~~~~~~~

The table counts a lone dump, in outputs (clk_half cycles), from its last
output m_end to the output at which the range NCO applies it. The stages in
the channel follow the specification, section Range loop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Outputs
   * - correlator dump to the channel's ``dump_`` registers, presented in slot a, the first even output at or after m_end + 3
     - channel
     - 3 or 4
   * - ``dump_`` taken into the top link register at output a + 2
     - rng_channel_link
     - 2
   * - slot select, discriminator and gains into the ``loop_`` registers, presented at t + 4 with t = a
     - rng_range_loop
     - 2
   * - channel port register and range NCO, applied at output t + 8
     - channel
     - 4
   * - total
     -
     - 11 or 12

The total is at most 12 outputs, which is 6 clk_quarter cycles against the 7
allowed. With several dumps in one slot, each one after the first adds 2
outputs per channel served ahead of it.

Estimator
---------

At stat_bank_done the estimator latches the channel's interval number,
saturation and overrun bits, stat_epochs (record word 1) and the component
sum. The component sum adds dump_comp_i of every dump of the
channel and is closed by the dump with dump_last, which arrives in the same
cycle as stat_bank_done. These fields wait with the channel's pending job,
and a stat_bank_done that arrives before the job has started replaces them.

Readout
~~~~~~~

Pending jobs start in channel order 0 to 3. A job sends ``bank_rd_`` requests for
bins 0 to 255 in 256 consecutive clk_quarter cycles. The next job's requests
follow after one idle cycle, while the last answers of the previous job are
still arriving. Answers are taken from whichever link register holds an
acknowledge, one per cycle, and are counted in order, so the count is the bin.

A job that starts takes the next of two job slots, which holds its fields
until the record is formed. The channel's next stat_bank_done can then
arrive, and its job can start, while the answers of the previous job are
still in flight. Each request carries its slot number through a tag
pipeline of five registers, from the request register to the select stage,
which matches the answer latency below. A job starts only when its slot is
free, which delays a start only when the job started in between was dropped
within a few cycles.

.. list-table:: Readout pipeline (clk_quarter cycles)
   :header-rows: 1

   * - Cycle
     - Stage
   * - Q
     - request on the channel's ``bank_rd_`` pins
   * - Q + 2
     - answer on the channel's ``bank_rd_`` pins
   * - Q + 3
     - answer in the link register
   * - Q + 4
     - select register (channel, data_i, data_q)
   * - Q + 5
     - four 40-bit accumulators hold the bin. After bin 255 the finish flag is high and the FIFO check is made
   * - Q + 6 to Q + 13
     - record words written to the FIFO

Each accumulator stage is one 40-bit add or subtract per clk_quarter cycle.
An answer with bank_rd_error drops the job of its own request, and a soft
reset of the channel drops the channel's jobs. The dropped job's requests
still in flight lose their tag, so their answers are ignored, and no record
is formed. A newer job of the same channel goes on.

The first request is presented 4 clk_quarter cycles after stat_bank_done is
presented on the channel's pins. With all four channels completing together,
the last request of channel 3 is presented 1,030 cycles after it.

Record
~~~~~~

At the finish the AMBIGUITY bit of the current component k becomes the sign of
the component sum (no change for k outside 1 to 8) and ``cycles`` is
computed from the new value. If FIFO_LEVEL is at most 248, the eight words are
written in the next eight cycles. Otherwise the record is dropped and
FIFO_DROPS counts it. The AMBIGUITY update is made in both cases.

Result FIFO
-----------

The FIFO holds at most 256 words, counted by FIFO_LEVEL. A write is always
accepted. The SRAM port is given to a write first and to a read in any other
cycle. Read data arrives one cycle after the read and enters a prefetch queue
of three registers, whose first entry drives rec_data and rec_valid. A read
is only issued when the queue has room for it. A word is written straight
into the queue when the SRAM is empty and no read is in flight, which keeps
the order. A pop and a write in the same cycle both take place.

With rec_ready held high the port delivers one word per clk_quarter cycle,
except for the few cycles in which the eight writes of a record take the
SRAM port.

Clock gating
------------

rng_clock_gate with test_enable = scan_en gates these register groups:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Enable
   * - rng_register_file
     - configuration of channel c
     - ring write to channel c
   * - rng_predict_table
     - ``pred_`` data of channel c
     - word for channel c read
   * - rng_range_loop
     - waiting dump, ``loop_`` data of channel c
     - dump_valid, channel served
   * - rng_estimator
     - job fields of channel c
     - stat_bank_done
   * - rng_estimator
     - fields of job slot s
     - start of a job in slot s
   * - rng_estimator
     - select stage, accumulators, record
     - answer present, answer accepted, finish
   * - rng_result_fifo
     - prefetch queue
     - push or pop
   * - rng_channel_link
     - answer data, dump data, interval status
     - their strobes

Every gate is also enabled while its unit is in reset. The gated registers
then take their reset value on the clk_quarter edges before the release, as
the plain registers do, also in a simulation whose reset shows no falling
edge.

Scan
----

scan_in and scan_out bits 4c + 4 to 4c + 7 connect to u_channel{c}. Bits 0
to 3 are the top's own chains. Until scan insertion stitches them, scan_out
bits 0 to 3 are driven low.

Four-state reset check
----------------------

``scripts/xprop_check.sh`` simulates the rng_top RTL, with the four channel
partitions as RTL, in Icarus Verilog with the kit's standard-cell models and
the functional SRAM models. Its bench is ``tb/xprop/rng_xprop_tb.sv``. rst_n
and ring_rst_n are low from time zero with the clocks running and show no
falling edge, so every register must take its reset on clock edges. ring_rst_n
is released after 8 ring_clk cycles and rst_n after 40 more clk_fast cycles.
Checking starts one clk_fast and one ring_clk rising edge after the later
release and goes on through:

* 4 us with idle ports (adc_if_data 0, no epoch, rec_ready high), which
  covers the zeroing of the banks,
* ring frames that read ID, STATUS, FIFO_LEVEL and a predict word, write
  INT_LEN, CONTROL.enable and a predict word, soft-reset channel 3, and pass
  a frame for another node,
* a pulse of rst_n alone with a ring read during it, which must return the
  error bit, and
* a pulse of ring_rst_n alone.

The signals below are sampled 1 ns after every edge of clk_fast and of
ring_clk, and each sample must be free of X and Z.

.. list-table::
   :header-rows: 1

   * - Signals
     - Checked
   * - rec_clk, rec_valid, ring_out_frame
     - always
   * - rec_data
     - while rec_valid is high
   * - ring_out_data
     - while ring_out_frame is high
   * - dump_valid, bank_rd_ack, bank_rd_error and every ``stat_`` output of u_channel0 to u_channel3
     - always
   * - cfg_enable, cfg_soft_reset, pred_valid, pred_commit, loop_valid and bank_rd_valid at u_channel0 to u_channel3
     - always

The script prints XPROP PASS or XPROP FAIL and exits nonzero on an unknown
sample, on a ring frame that does not return or returns the wrong error bit,
on a missing tool or file and on a failed compilation. RTL_DIR selects
another RTL folder and XPROP_BUILD the output folder (build/xprop by default).
