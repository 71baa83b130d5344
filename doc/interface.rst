Interface
=========

Aragonite-RNG is seen from outside through five interfaces of rng_top: the
clock and reset pins, the IF stream from the ADC capture block, the range
record port to the host interface, the register ring and the scan port.
This document gives every port, register and format that a testbench needs.
Arithmetic inside the channels and the top is defined in the specification,
section Signal processing.

Clocks and the divider
----------------------

clk_fast is the master clock. clk_half and clk_quarter are made on the block
by gating clk_fast. The divider counter ``div_phase`` counts clk_fast cycles
modulo 4 and is 0 in the clk_fast cycle that starts on an edge shared by all
three clocks. clk_half has a rising edge at the start of every clk_fast cycle
with an even ``div_phase``, and clk_quarter at the start of every cycle with
``div_phase`` 0. Both divided clocks are high for half a clk_fast period.

When rst_n falls, the divided clocks and rec_clk stop within three clk_fast
cycles. A pulse that starts in that time is whole, and none starts later
while rst_n is low, so the clocks rest low during reset. The stop waits for
the synchronized reset because a gate enable that changed at a clk_fast edge
could cut a pulse short. After
rst_n rises, rst_n is synchronized to clk_fast and the divider is held in
reset for at least four more clk_fast cycles. The first clk_quarter rising
edge then comes at the start of a cycle with ``div_phase`` 0, so clk_half and
clk_quarter never show a short pulse or a short period.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - clk_fast
     - in
     - 1
     - west
     -
     - 180 MHz master clock
   * - rst_n
     - in
     - 1
     - west
     -
     - core reset, active low, asserted asynchronously
   * - adc_if_data
     - in
     - 12
     - west
     - clk_fast
     - real IF sample, two's complement, one every clk_fast cycle
   * - adc_epoch
     - in
     - 1
     - west
     - clk_fast
     - station-time epoch tick, high for one clk_fast cycle, marks the sample on adc_if_data in the same cycle
   * - rec_clk
     - out
     - 1
     - east
     -
     - forwarded clk_quarter, low during reset
   * - rec_data
     - out
     - 32
     - east
     - rec_clk
     - range record word
   * - rec_valid
     - out
     - 1
     - east
     - rec_clk
     - rec_data holds a word
   * - rec_ready
     - in
     - 1
     - east
     - rec_clk
     - the host takes the word on a rising edge of rec_clk with rec_valid and rec_ready high
   * - ring_clk
     - in
     - 1
     - east
     -
     - 50 MHz ring clock, asynchronous to clk_fast
   * - ring_rst_n
     - in
     - 1
     - east
     -
     - ring reset, active low, asserted asynchronously
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - east
     - ring_clk
     - ring byte and frame flag from the previous segment
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - east
     - ring_clk
     - ring byte and frame flag to the next segment
   * - test_clk
     - in
     - 1
     - west
     -
     - scan shift clock, drives every tree when scan_mode is 1
   * - scan_mode
     - in
     - 1
     - west
     - static
     - 0 in functional mode, 1 in scan shift
   * - scan_en
     - in
     - 1
     - west
     - test_clk
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 20, 20
     - west
     - test_clk
     - scan chains: 0 to 3 in the top, 4 to 19 in u_channel0 to u_channel3 (four each)

IF input
--------

Every clk_fast cycle carries one sample on adc_if_data. There is no valid
signal and no stall. adc_epoch may be high in any clk_fast cycle, at any
``div_phase``, and marks that cycle's sample as the epoch sample. Epochs are
at least 4,096 clk_fast cycles apart. Samples and epochs are ignored while
rst_n or the synchronized core reset is active.

Range records
-------------

A channel writes one record of eight words at the end of each integration
interval. Words leave on rec_data in order, word 0 first, under a valid and
ready handshake on rec_clk. rec_valid may stay high across records. Records
of different channels leave in the order in which the estimator finished
them. Once rec_valid is high it stays high, and rec_data holds, until the
word is taken. A record is written to the result FIFO only whole: if the FIFO has
fewer than eight free words when the estimator finishes, the record is
dropped and FIFO_DROPS counts it. The estimator never waits on the FIFO.

.. list-table:: Record format
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - 0xA5, record marker
   * - 0
     - 23:22
     - channel number
   * - 0
     - 21
     - saturation: a bin of this interval's bank saturated
   * - 0
     - 20
     - predict late: the channel's PREDICT_LATE flag when the record was formed
   * - 0
     - 19
     - overrun: the bank had not been fully read when it became active again
   * - 0
     - 18:16
     - zero
   * - 0
     - 15:0
     - interval number of the channel, 0 for the first interval after reset
   * - 1
     - 31:16
     - zero
   * - 1
     - 15:0
     - epochs counted by the channel since its start epoch, at the interval's last output
   * - 2
     - 31:0
     - ``sum_i[31:0]``, sum of the I bank over all 256 bins
   * - 3
     - 31:0
     - ``sum_q[31:0]``, sum of the Q bank over all 256 bins
   * - 4
     - 31:24, 23:16
     - ``sum_i[39:32]``, ``sum_q[39:32]``
   * - 4
     - 15:0
     - ``cycles``, resolved range-clock cycle count
   * - 5
     - 31:0
     - ``fold_i[39:8]``, range-clock correlation of the I bank
   * - 6
     - 31:0
     - ``fold_q[39:8]``, quadrature range-clock correlation of the I bank
   * - 7
     - 31:0
     - ``component_sum``, sum of the interval's component correlator dumps

The fields are defined in the specification, section Estimator.

Register ring
-------------

The ring carries frames of eight bytes. ring_in_frame is high for all eight
bytes of a frame and low between frames. Frames are at least two ring_clk
cycles apart. The ring master has at most one frame on the ring and waits
for it to return.

.. list-table:: Frame format
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: bits 7:6 operation (01 write, 10 read, other values pass unchanged), bits 5:4 ignored, bits 3:0 node number
   * - 1, 2
     - word address, bits 15:8 then 7:0
   * - 3 to 6
     - data, bits 31:24 first
   * - 7
     - status: bit 0 done, bit 1 error, bit 2 refused; the master sends 0

The block is ring node 2. A frame for another node, or with another
operation, leaves on ring_out one ring_clk cycle after it arrived, unchanged.
A frame for node 2 is held while the access completes and then leaves with
the read data in bytes 3 to 6 (a write returns its own data) and the status
byte set. A held frame delays nothing else, because the master has only one
frame on the ring. A frame that arrives while another is held is discarded.

An access to a register of the core domains crosses to clk_quarter by a
handshake through two-stage synchronizers. While the core reset is active,
the access is answered at once: a write is dropped, a read returns zero, and
both set the error bit. An address that holds no register reads zero, drops
writes and sets the error bit. A write to a predict segment that the
sequencer is delivering is refused: the word is not written and the refused
bit is set.

A frame that starts within three ring_clk cycles after ring_rst_n rises, or
that is already running when the segment leaves reset, is discarded whole
and not answered, so the master waits three ring_clk cycles after the ring
reset before it sends.

Reset of the ring domain alone (ring_rst_n) ends any held frame without an
answer and leaves every core register as it was. Reset of the core domains
alone (rst_n) answers every later access with the error bit until the core
reset has ended, and leaves the ring passing frames. Each reset is passed to
the other domain through a two-stage synchronizer, and the other domain's end
of the handshake is cleared synchronously there, so no register of the
running domain changes inside its setup window. An access that is in flight
when either reset is asserted is either dropped or completed whole; no
register is written in part.

Registers
---------

Addresses are word addresses. Fields not listed read zero and ignore writes.
W1C marks a sticky flag that a write of 1 clears.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - read
     - 0x524E4701
   * - 0x001
     - FIFO_DROPS
     - read, write clears
     - 15:0 records dropped at a full FIFO, stops at 0xFFFF
   * - 0x002
     - EPOCH_COUNT
     - read
     - 31:0 epochs since reset
   * - 0x003
     - FIFO_LEVEL
     - read
     - 8:0 words in the result FIFO

Each channel c (0 to 3) has eight registers at 0x010 + 8c.

.. list-table:: Channel registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0
     - CONTROL
     - read, write
     - 0 enable, 1 soft reset (held while 1)
   * - 1
     - INT_LEN
     - read, write
     - 31:0 integration interval in loop intervals, at least 1
   * - 2
     - LOOP_LEN
     - read, write
     - 15:0 loop interval in clk_half samples, at least 64
   * - 3
     - AID_RATIO
     - read, write
     - 15:0 carrier aiding ratio, signed, in units of 2^-14
   * - 4
     - LOOP_GAIN
     - read, write
     - 4:0 phase gain shift K1, 12:8 rate gain shift K2, 16 loop enable
   * - 5
     - COMPONENT
     - read, write
     - 3:0 component order k, 1 to 8
   * - 6
     - STATUS
     - read, W1C on 2 to 4
     - 0 in reset, 1 zeroing the banks, 2 predict late, 3 saturation, 4 overrun
   * - 7
     - AMBIGUITY
     - read, write
     - 7:0 component signs, bit k-1 for order k

Registers written while a channel is enabled take effect at the channel's
next loop interval boundary. The reset value of every register is zero except
INT_LEN (1), LOOP_LEN (64) and COMPONENT (1).

The predict table takes two windows of 512 words, and 0x600 to 0xBFF and
0xE00 to 0xFFFF hold no register:

.. list-table:: Predict table
   :header-rows: 1

   * - Address
     - Content
   * - 0x400 + 128c + 8s + w
     - carrier predict of channel c, segment s (0 to 15), word w (0 to 7)
   * - 0xC00 + 128c + 8s + w
     - range predict of channel c, segment s, word w

.. list-table:: Predict segment words
   :header-rows: 1

   * - Word
     - Carrier table
     - Range table
   * - 0
     - phase[47:32] in bits 15:0
     - phase[55:32] in bits 23:0
   * - 1
     - phase[31:0]
     - phase[31:0]
   * - 2
     - rate[63:32]
     - rate[63:32]
   * - 3
     - rate[31:0]
     - rate[31:0]
   * - 4
     - rate-rate, signed
     - rate-rate, signed
   * - 5 to 7
     - unused, written as zero
     - unused, written as zero

Each segment has a ready bit in each table. A write of word 7 sets that
table's bit and a write of any other word clears it. A segment is valid when
both bits are set. The sequencer keeps a pointer for each channel, starting
at segment 0. When the channel's pending predict set is empty and the
pointer's segment is valid, the sequencer delivers the eight carrier and
eight range words to the channel, commits them, clears both ready bits and
advances the pointer by one (modulo 16). A write that reaches a segment
while it is being delivered is refused. The pending set becomes empty when
an epoch takes it, at reset and at the channel's soft reset. rst_n clears
the ready bits and the pointers and leaves the stored words.

At an epoch a channel loads its NCOs from the pending set only if a commit
has arrived. Otherwise both NCOs keep running on the current polynomial and
the channel's PREDICT_LATE flag is set. The carrier and range NCOs always
take the same decision.

Ring writes and sequencer reads share the predict SRAMs. The sequencer has
priority, and a ring access waits at most eight clk_quarter cycles. Reads of
the predict window return the stored word.

Channel operation
-----------------

A channel with CONTROL.enable set starts at the first epoch after the banks
have been zeroed. From that sample it counts loop intervals of LOOP_LEN
clk_half samples and integration intervals of INT_LEN loop intervals. An
INT_LEN written below the loop intervals already counted ends the interval
at the next loop interval boundary. At the end of each loop interval its correlators are dumped to the top; at the end
of each integration interval its banks swap, and the estimator reads and
clears the bank just filled. The bank must be read before it becomes active
again. With all four channels ending their intervals together the last bin
of channel 3 is read about 2,060 samples after the interval ended, so INT_LEN
times LOOP_LEN must be at least 2,560 samples in every channel, or the
overrun flag can be set in any channel. Below it, a stat_bank_done of a
channel whose job has not started replaces that job, the job after a dropped
one may start at any later cycle, and the sums of a record with the overrun
flag are undefined.

Clearing CONTROL.enable stops the channel at the end of the integration
interval in progress. The channel samples enable at the last output of every
integration interval, so that interval is completed, read and reported as
usual, and an enable that is cleared and set again within one interval does
not stop the channel. A stopped channel starts a new run at the first epoch
after enable is set again, and the new run folds into the other bank.
Interval numbers (record word 0) continue across runs and restart at 0 only
after rst_n or a soft reset. The epoch count (record word 1) restarts at 0 at
the start epoch of every run.

A COMPONENT value of 0 acts as 1 in the component correlator, and values
above 8 act as 8. For these values the estimator changes no AMBIGUITY bit.
LOOP_LEN values below 64 are not supported.

After rst_n and after a soft reset, every bin of both banks is written with
zero before folding starts. STATUS.zeroing is set meanwhile (256 clk_half
cycles).

A bank read that the channel cannot serve is refused. It is answered at the
same time as an accepted read, with bank_rd_data_i and bank_rd_data_q zero
and bank_rd_error set. It clears nothing and does not count toward the 256
reads that complete the bank. With the cycles of outputs as defined in the
specification, section Range loop, a read presented for the clk_quarter
cycle that starts with the cycle of output t is refused when, in the
clk_half cycle that follows the cycle of output t:

* the channel is in reset (rst_n or its soft reset) or its banks are being
  zeroed, or
* that cycle is the cycle of one of the outputs m_end + 1 to m_end + 3, or
  of m_end when the run goes on after it, where m_end is the last output of
  an integration interval, or
* the read is not of bin 0 and the channel's read before it was refused.

Around a swap the window refuses the reads presented at t = m_end - 1 (when
the run goes on) and m_end + 1 when m_end is odd, and at t = m_end and
m_end + 2 when m_end is even. The last rule refuses the reads that a job
dropped by a refusal has already sent, up to the first read of the next
job, so they clear nothing in the bank that became idle at the swap. The
estimator reads a bank well clear of its swaps, so in normal operation only
resets and overruns lead to refused reads.

Soft reset of channel c resets the whole partition, clears the channel's
slot in the range loop, aborts an estimator job on the channel without a
record, and empties its pending predict set. The sequencer's pointer and the
channel's registers stay.
The other channels go on unchanged.

Resources where requests meet
-----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - predict SRAM port
     - ring access and sequencer read in one clk_quarter cycle
     - sequencer first, ring access in a later cycle
   * - predict segment
     - ring write during its delivery
     - write refused, refused bit set, delivery unchanged
   * - result FIFO
     - write and read in one cycle
     - both take place; a full FIFO drops whole records
   * - fold bank
     - readout of the idle bank and folding into the active bank
     - independent SRAMs; both go on every cycle
   * - fold bank bin
     - updates of one bin in consecutive cycles
     - each update adds to the result of the previous one
   * - range loop
     - dumps of several channels in one clk_quarter cycle
     - served one per cycle in channel order 0 to 3; a lone dump is served at once
   * - estimator
     - banks of several channels waiting for readout
     - one channel at a time, the lowest-numbered waiting channel first
