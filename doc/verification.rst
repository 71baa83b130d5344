Verification
============

Reference model
---------------

The reference model (model/rng_model.py) computes the range records of
rng_top from the specification, section Signal processing, and the
interface, sections Range records, Registers and Channel operation, and not
from the RTL. It works on clk_fast samples n and halfband outputs m with
plain Python integers, and needs no package beyond the standard library.

A run is cut at every core reset into stretches that start again at
d = 0, and each stretch is computed in three passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Contents
   * - control
     - predict table words and ready bits, sequencer pointer and pending set,
       delivery and commit, the load or late decision at every epoch, channel
       start, soft reset and zeroing, event by event in samples
   * - front end
     - carrier NCO, mixer and halfband decimator of each channel, giving yI(m),
       yQ(m) and the carrier rate R(2m) for the aiding term
   * - back end
     - range NCO with aiding, epoch load and loop corrections, correlators,
       folding banks with saturation, loop and integration intervals, the
       range loop with its slot rule, the estimator and the record words,
       AMBIGUITY, STATUS and register reads, output by output

HALFBAND_TAPS is a parameter of the model (11, 15, 19 or 23). The cases in
tests/cases are generated for 11, the default of the RTL. The model does
not stop a run when CONTROL.enable is cleared; the enable run checks that
behaviour through the ports without the model.

Where the documents leave a time to the implementation, or where the ring
makes it uncertain, the model takes a bound instead of a value. Every case
is computed three times, with all times at their lower bound, in the middle
and at their upper bound, and the generator stops unless the records and the
read data agree in all three. A case therefore holds only records that do
not depend on when a ring write lands or on how the estimator and sequencer
are pipelined.

.. list-table:: Timing bounds of the model
   :header-rows: 1

   * - Quantity
     - Lower
     - Upper
     - Unit
   * - ring access reaching the core, after the action starts
     - 15
     - 180
     - samples
   * - ring action, start to end
     - 40
     - 200
     - samples
   * - commit on ``pred_`` after the delivery starts
     - 20
     - 120
     - samples
   * - end of zeroing after the end of a reset
     - 520
     - 700
     - samples
   * - estimator start after the dump slot of the last loop interval
     - 0
     - 8
     - outputs
   * - order of banks waiting for the estimator
     - lowest channel first
     - lowest channel first
     -
   * - readout of one bank, start to record
     - 500
     - 580
     - outputs
   * - PREDICT_LATE set after a late epoch
     - 2
     - 140
     - samples
   * - epochs counted up to the last output of an interval
     - -16
     - +40
     - samples

The generator also rejects a case in which an epoch lies within 16 samples
of a commit, within 64 samples of the end of an interval, or before the end
of zeroing plus 64 samples, in which an epoch reaches a disabled channel or
one in soft reset, in which a bank is not read before it becomes active
again, or in which a record would be formed within 400 samples of the end
of the testbench's drain time.

The model is checked against hand-computed values by

.. code-block:: sh

   python3 model/test_model.py

which prints PASS or FAIL for each of 42 checks (sine table, mixer,
halfband coefficients and responses, carrier NCO and epoch load, aiding
term, epoch output and offset, arrival slots, loop step, sat32, Gray code,
record packing, one interval of one channel computed by hand, and the output
at which a lone dump's correction is applied) and closes with
``N passed, M failed``. It exits non-zero when a check fails.

Test cases
----------

``python3 model/make_cases.py`` regenerates every folder of tests/cases in
about a minute. ``--taps T`` sets HALFBAND_TAPS, ``--out DIR`` writes
elsewhere, and case names select some of the cases. The output is the same
on every run. Each folder holds the files below and a README that names the
generator, the tap count, the epochs and the number of records per channel.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - if.hex
     - one line per clk_fast cycle from sample 0 (d = 0): bit 12 adc_epoch, bits 11:0 adc_if_data
   * - ring.txt
     - ``# preload`` first, then one action per line: ``<sample> W|R|WE|RST|RRST|READY ...``
   * - expect.txt
     - one record per line, ``<channel> <w0> ... <w7>`` in hex, in the order of formation
   * - figures.txt
     - ``<channel> <interval> <updates> <if_samples> <i_const> <q_const>`` for intervals of constant baseband (workload only)

The cases assume that actions at sample 0 are performed before the IF
stream starts, that an action at sample s is performed before sample s is
driven, and that after ``RST 0`` and ``RST 1`` at sample s the stream resumes
with sample s at d = 0. Outside the preload, ring actions are placed 250
samples apart wherever their landing matters, so that none waits for
another. Configuration and predict bursts come well before the epoch that
needs them. Records formed during the 20,000-cycle drain after the last
sample, when the IF is 0, are part of expect.txt.

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Records
     - Contents
     - Findings
   * - workload
     - 117,350
     - 81
     - All four channels with their own predicts over six epochs (segments 2 to
       5 written during the run), AID_RATIO nonzero on channels 0, 1 and 3,
       loop gain shifts K1 of 5 to 7 and K2 of 10 to 13, loop intervals of 256, 320, 384 and 448
       outputs (808 dumps, of which 158 slots take two, 33 take three and 2 take
       four), COMPONENT stepped once per interval on every channel, and
       AID_RATIO moved by a few units 5 or 6 times per channel, each write
       landing clear of the loop interval boundaries. Between
       epochs 3 and 4 every carrier has rate 0 and the IF is constant for one
       whole interval of each channel (figures.txt).
     - R1, R4
   * - epoch_phase
     - 80,547
     - 37
     - Start at an epoch with d = 0 and a load at d = 1, then ``RST 1 ODD`` and a
       start at d = 2, then ``RST 1`` and a start at d = 3, with the block
       configured again after each reset.
     - R2
   * - predict_late
     - 57,700
     - 54
     - Channel 0 completes a segment after its epoch. Channels 1 and 2 rewrite
       carrier words 0 to 3 of a segment in place and finish it with words 4 to 7
       before (channel 1) or after (channel 2) its epoch. Channel 3 has no
       segment for two epochs. PREDICT_LATE is read and cleared between records.
     - R9
   * - soft_reset
     - 80,518
     - 42
     - Channel 2 is soft reset during the readout of its bank and channel 3 in
       the middle of an integration interval. During each reset STATUS is read
       and cleared and AMBIGUITY written, INT_LEN is read and LOOP_GAIN written
       at once after the release, and both channels restart from interval 0 at
       a later epoch. Channels 0 and 1 are unchanged.
     - R7
   * - loop_latency
     - 75,453
     - 32
     - Constant baseband and range NCOs parked at F = 2^46 with high loop gains,
       so each correction moves outputs between bins 63 and 64. Loop intervals
       of 65, 91, 105 and 117 outputs give lone dumps at every output phase
       modulo 8 on every channel and six slots with four dumps. After three
       records of every channel a core reset follows, and the block starts
       again from the same settings and predicts. Channel 0's carrier
       accelerates from one LSB below a bin edge (rate-rate 0x3000, phase
       bit 0 clear), so its baseband steps once about 5,000 samples after
       each load.
     - R1, R5
   * - saturation
     - 43,454
     - 24
     - Near full-scale IF into one bin per channel (a same-bin run across every
       swap), a core reset while one bank is read and others wait, the block
       configured again with the IF of opposite sign, and intervals that must
       start from zero. Channel 3 runs with its loop disabled.
     - R3

For loop_latency the generator also recomputes the records with the
correction applied at t + 7 and at t + 9 instead of t + 8, and with dumps
served only in a fixed rotation of slots. Each of the three changes 6 or 7
of the 8 records of every channel, so a latency or service-order error shows
in the records.

Some cases also hold values chosen to expose small arithmetic and reset
faults that the ordinary traffic hides:

* A wrong carry in the carrier rate accumulator, or bit 0 of a loaded carrier
  phase set, moves F by far less than a bin. In loop_latency the channel 0
  carrier passes a bin edge from one LSB below it, so the step in I moves by
  hundreds of samples or by one.
* The loop corrections CF and CG stay far below a bin in tracking cases. In
  loop_latency the range NCOs sit at a bin edge, so phase and rate
  corrections that survive the core reset change the first records after it.
* A new AID_RATIO that acts at once, or never, during a run shifts the range
  model by several bins within a loop interval, which the workload records
  show on every channel.

No case makes a bin saturate. One output adds at most about 5,300 to a bin
(4,088 for a steady full-scale IF), so a bin needs more than 400,000 outputs
(800,000 samples) to pass 2^31, far beyond the sample budget of a run. The
saturation case reaches about 2^23 per bin and checks that the flag stays
clear and that negative 40-bit sums keep their sign bits. sat32 and the
saturation flag are covered by the self-test only.

Open points of the specification
--------------------------------

Where the documents leave a choice that changes records, the model takes
the reading below and the cases are built so that the other readings give
the same records.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading of the model
     - How the cases avoid it
   * - COMPONENT used for the AMBIGUITY bit: the value in force in the channel
       during the interval, or the register when the record is formed
     - the value in force during the last loop interval
     - COMPONENT is written only after the previous record is formed and lands
       inside a loop interval, so both values agree; the generator checks it
   * - AMBIGUITY for ``cycles``: before or after the update of the record
     - after the update
     - none; every record depends on it
   * - when a new AID_RATIO or LOOP_GAIN acts within the pipelines
     - from the first output of the next loop interval, and at service time
     - LOOP_GAIN is written only before the channel starts. AID_RATIO writes
       in workload land at least 16 outputs away from a loop interval
       boundary at every timing bound, where the document Interface, section
       Registers, makes the first reading the only one
   * - whether a soft reset clears AMBIGUITY and the sticky STATUS flags
     - it does not
     - both are written while the channel is held in soft reset
   * - ready bits after a core reset
     - cleared
     - every segment written before a core reset has been delivered before it
   * - an epoch at a channel that is disabled, zeroing or in soft reset
     - not modelled
     - no case has one
   * - a delivery to a channel held in soft reset
     - not modelled
     - no segment is valid at the pointer of a channel in soft reset
   * - epochs counted for record word 1 at the interval's last output
     - epochs after the start epoch with a sample at or before N(m) of the
       last output
     - no epoch is within 64 samples of the end of an interval

Testbench
---------

The testbench (tb/) is written from the documents Interface and
Aragonite-RNG specification, and sees the design only at the ports of
rng_top. It instantiates the design once, as ``dut``, with no parameter
override, and reaches no signal inside it. The partition rng_channel is
tested where it stands, as ``dut.u_channel0`` to ``dut.u_channel3``, by the
same runs. The bench reads the case files of tests/cases and writes no file.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - rng_tb
     - clocks, the design, run selection, watchdog, verdict and the steps shared by the model-free runs
   * - rng_bench_pkg
     - register map, record fields, failure count and the expected records of the constant traffic
   * - rng_if_source
     - drives adc_if_data and adc_epoch from if.hex or from a generator, and counts samples
   * - rng_ring_master
     - ring master: sends frames on ring_in, collects frames from ring_out, checks each answer's header
   * - rng_record_monitor
     - drives rec_ready, takes words and records, checks the handshake and measures rec_clk; a rec_clk
       period counts only from a rising edge after reset has acted (rst_n low for three clk_fast
       periods), since a netlist that starts from random register values may run rec_clk at any
       rate before then
   * - rng_case_player
     - runs a case of tests/cases, compares the records and computes the throughput figures
   * - rng_ring_test, rng_reset_test, rng_fifo_test, rng_enable_test, rng_delivery_test, rng_jobs_test
     - the model-free runs ring, resets, fifo, enable, delivery and jobs

tb/monitor/rng_monitor_check_tb.sv drives the record monitor alone, and
scripts/monitor_check.sh (part of ``make ci``) runs it twice: rec_clk at
half its period before reset and at its period after reset must give no
failure, and at half its period after reset must give failures.

clk_fast has the period given by ``+period_ns`` (5.555 ns if absent) and
ring_clk a period of 20 ns, started 3.1 ns after time 0 so that its edges
drift against those of clk_fast. scan_mode, scan_en and scan_in are held at
0. test_clk runs at 40 ns in the ring run, where the clock muxes must keep
it away from every tree, and rests at 0 in the others.

Timing of the bench
~~~~~~~~~~~~~~~~~~~

The simulation has no delays, and rec_clk rises in the same time step as
clk_fast. Every input therefore changes away from the edges that capture
it, and every output is sampled just before the edge at which the receiver
would take it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven or sampled
   * - adc_if_data, adc_epoch
     - driven at the falling edge of clk_fast, for the cycle that started at the rising edge before it
   * - ring_in_data, ring_in_frame
     - driven at the falling edge of ring_clk
   * - ring_out_data, ring_out_frame
     - sampled at the falling edge of ring_clk
   * - rec_ready
     - driven a quarter clk_fast period after the rising edge of rec_clk
   * - rec_data, rec_valid
     - sampled at the falling edge of clk_fast before each rising edge of rec_clk

A ring byte driven or seen after falling edge k belongs to the rising edge
k + 1 that captures it. A frame for another node must leave on ring_out one
such cycle after it arrived.

Cases
~~~~~

A case folder is read whole before the run starts. A missing if.hex,
ring.txt or expect.txt, or a line that cannot be read, fails the run with
``case missing`` or ``not understood``. The run then goes as follows:

#. rst_n and ring_rst_n are held low, ring_rst_n is released after four
   ring_clk cycles and rst_n four ring_clk cycles later, and the bench waits
   for the first rising edge of rec_clk.
#. With ``# preload`` on the first line of ring.txt, every action at sample
   0 is performed.
#. Sample 0 is driven in the next clk_fast cycle that starts with a rising
   edge of rec_clk, and one sample follows in every cycle.
#. Each action is started when sample s is next to be driven (or when the
   previous action has finished, if later).
#. After the last line of if.hex the bench drives zeros. The run ends
   20,000 clk_fast cycles after the last sample, or when the last action has
   finished, if later. An action numbered beyond the last sample is never
   reached by the stream. It fails the run and is not performed, and neither
   are the actions after it.

The reset actions are timed as below.

.. list-table::
   :header-rows: 1

   * - Action
     - Timing
   * - ``RST 0``
     - the stream stops before sample s, and rst_n falls at the falling edge of clk_fast where sample s would have been driven
   * - ``RST 1``
     - at least 16 clk_fast cycles after ``RST 0``, rst_n rises at a falling edge of clk_fast in a cycle whose count since the last rising edge of rec_clk is a multiple of 4, that is where the divider count would have been 0 had it kept running
   * - ``RST 1 ODD``
     - one clk_fast cycle later than ``RST 1``
   * - ``RRST 0``, ``RRST 1``
     - ring_rst_n changes at a falling edge of ring_clk
   * - any ring action that directly follows ``RST 1`` or ``RRST 1`` at the same sample
     - its first byte is captured by the first rising edge of ring_clk after the release

After ``RST 1`` the stream is paused until the next cycle that starts with a
rising edge of rec_clk, and resumes there with sample s.

At the end the records of each channel are compared with expect.txt in
order, all 256 bits, and each channel must have given exactly as many
records as expect.txt lists. The first three differences of each channel
are printed field by field.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - record handshake
     - once rec_valid is high at a rising edge of rec_clk with rec_ready low, rec_valid stays high and rec_data keeps its value at the next rising edge
   * - record framing
     - word 0 of every record carries 0xA5 in bits 31:24 and zero in bits 18:16. A record cut by rst_n is discarded and counted
   * - rec_clk in reset
     - rec_clk never rises while rst_n is low, and is low a quarter clk_fast period after every rising edge of clk_fast while rst_n is low
   * - rec_clk shape
     - every high pulse lasts half a clk_fast period (within 10 ps) and every period is at least four clk_fast periods (within 10 ps)
   * - ring frames
     - ring_out_frame is high for a whole number of eight-byte frames
   * - ring answers
     - an answer keeps the command and address bytes, a write returns its own data, and one access gives one frame

A run prints ``BENCH FAIL`` with the time for each failure (the first 40
are printed, all are counted), ``FIGURE cycles N`` with the clk_fast cycles
simulated, and ``BENCH PASS`` as its last line only when nothing failed. A
watchdog ends the run with a failure after a number of clk_fast cycles set
by each run (about twice the length of a case).

Runs
----

Each run is selected by ``+test=NAME``. ring, resets, fifo, enable,
delivery and jobs are written in the bench. Any other name is a case folder of
tests/cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Findings
   * - workload
     - case workload, and the figures below
     - R1, R3, R4
   * - epoch_phase
     - case epoch_phase
     - R1, R2
   * - predict_late
     - case predict_late
     - R1, R9
   * - soft_reset
     - case soft_reset
     - R1, R6, R7
   * - loop_latency
     - case loop_latency
     - R1, R5
   * - saturation
     - case saturation
     - R1, R3
   * - ring
     - register map and ring node, no traffic, test_clk running
     - R6 (ring answers)
   * - resets
     - rst_n swept across single accesses, then rst_n and ring_rst_n each alone in mid-traffic
     - R6, S4, S5
   * - fifo
     - rec_ready low until the FIFO overflows
     - R8
   * - enable
     - CONTROL.enable cleared and set again during the constant traffic
     -
   * - delivery
     - ring reads and writes of a predict segment around its delivery
     - R9
   * - jobs
     - consecutive estimator jobs of one channel, LOOP_LEN 518 to 538 and beside channel 3, then the reads of a job dropped at a swap, on channel 1 and on channel 0
     -

R1 has no check of its own at the ports: a transfer between clock ratios
taken twice or lost changes the records, so it shows in every case.

Model-free traffic
~~~~~~~~~~~~~~~~~~

ring, resets, fifo, enable, delivery and jobs run without the model. The
traffic of resets, fifo, enable and jobs is chosen so that every record can be written
down by hand. No predict is loaded (the last phase of jobs aside), so the
carrier phase stays 0, the mixer gives I = floor(1000 x 511 / 256) = 1,996
and Q = 0 for the constant sample 1,000, and the halfband, whose
coefficients sum to 1,024, passes that value unchanged. The range NCO stays
at F = 0, so every output adds 1,996 to bin 0 of the I bank. Every channel
runs with LOOP_LEN 256, INT_LEN 10, COMPONENT 1 and the loop off, and epochs
come every 4,096 samples from sample 400 on.

.. list-table:: Record of the constant traffic
   :header-rows: 1

   * - Field
     - Value
   * - sum_i, component_sum
     - 2,560 x 1,996 = 5,109,760
   * - fold_i, fold_q
     - equal to sum_i, so words 5 and 6 hold sum_i / 256
   * - sum_q, cycles, saturation, overrun
     - 0
   * - interval
     - 0, 1, 2 and so on from each start
   * - predict late, word 1 bits 15:0
     - not checked, because they depend on where the epochs fall

The interval of 2,560 outputs is the shortest that the document Interface,
section Channel operation, allows with all four channels ending together.
The same-bin run of every output into bin 0 is the hardest case of the
bank's forwarding, and a bank swap falls inside it at every interval.

ring
~~~~

After both resets the run reads ID, FIFO_DROPS, EPOCH_COUNT, FIFO_LEVEL and
all 32 channel registers at their reset values, then checks:

* frames for nodes 0, 1, 3, 6 and 15, and frames for node 2 with operation
  00 or 11, leave unchanged one cycle after they arrive;
* a write to AMBIGUITY of channel 3 that arrives two cycles after a held read
  is discarded, the read is answered with its own header, and AMBIGUITY stays
  0;
* two patterns in every writable channel register, written to all four
  channels before any is read back, read back under the field masks of the
  document Interface, section Registers;
* soft reset through CONTROL, shown by STATUS.in_reset, and STATUS at 0 after
  the zeroing that follows;
* words 0 to 7 of segments 0, 7 and 15 of the carrier table and words 0 to 6
  of the range table for every channel, read back after all are written
  (no segment becomes valid, so the sequencer leaves them alone);
* addresses that hold no register, with every channel register holding a
  value of its own and every channel in soft reset. Every address from 0x004
  to 0x00F and from 0x030 to 0x3FF is read, and 32 addresses of 0x600 to
  0xBFF and 0xE00 to 0xFFFF, among them 0x810 and 0x1011, whose low bits
  select a channel register, and 0x1400 and 0x8C00, whose low twelve bits
  select a predict word. Each read must return zero with status 0x03.
  Writes to 194 of these addresses, each with the inverse of the channel
  register that address bits 5:3 and 2:0 would select, must return status
  0x03 and change no register, nor the predict words that a decoder of too
  few address bits would fold them onto;
* EPOCH_COUNT against the epochs driven.

resets
~~~~~~

Before any traffic, rst_n is swept across single accesses. Each time it
falls at a set delay after the last byte of the frame was taken, asynchronous
to every clock, and rises at the twelfth falling edge of clk_fast after that.

#. A write and a read of 0x007, which holds no register, with the fall moved
   from 10.5 ns after the last byte in steps of 3 ns until the answer leaves
   before it (111 steps). Every answer must carry status 0x03, and the read
   must return 0. An access that the reset lets complete sets the error bit,
   and one that it drops is answered as an access to a core in reset, also
   with the error bit.
#. A write refused during a delivery. After each rst_n, segment 0 of channel
   0 is made valid and delivered at once, segment 1 is made valid, and a
   single epoch starts its delivery. A write of range word 7 of segment 1 is
   first sent 64 samples before to 32 samples after the epoch, in steps of
   8, with rst_n falling after the answer, to find where it is refused. The
   documents give no latency from adc_epoch to the sequencer, and the run
   fails if no write is refused. The write is then sent in the middle of
   those offsets, with the fall 100 to 240 ns after its last byte in steps
   of 4 ns. Every answer must be 0x05 (refused) or 0x03, and at least one
   must be 0x05.

Then, with the constant traffic running on all four channels:

#. ring_rst_n is asserted while a write to LOOP_GAIN is held. No frame
   leaves the ring during the reset, every channel gives at least one record
   during it, and after the release CONTROL, INT_LEN and LOOP_LEN of every
   channel keep their values and LOOP_GAIN holds either the old or the new
   value whole. A read started in the first ring_clk cycle after the release
   is either answered correctly or not answered at all.
#. rst_n is asserted while a write is held. That write must still be
   answered (status 0x01 or 0x03). During the reset, frames for other nodes
   pass unchanged in one cycle, and reads and writes of channel registers,
   the predict table, FIFO_LEVEL and EPOCH_COUNT are answered with status
   0x03 and data 0. rst_n is then released at a falling edge of ring_clk
   with a read of INT_LEN started in the same cycle, which must return either
   status 0x03 with 0 or status 0x01 with the reset value. Registers are back
   at their reset values.
#. The traffic is set up again and every channel gives a record.
#. The second rst_n is the same with a write in the first cycle after the
   release. Its status decides what a later read must return.
#. Every record must be a record of the constant traffic, with intervals
   counting from 0 after each rst_n and no interval missing.

The run prints the shortest rec_clk period and high pulse it measured
(``FIGURE rec_clk_shortest_period_ns``, ``FIGURE rec_clk_shortest_high_ns``).

fifo
~~~~

rec_ready is held low for 51,200 clk_fast cycles of constant traffic, in
which every channel ends nine intervals, 36 records against room for 32.
No word may be taken,
FIFO_LEVEL must show fewer than eight words free and FIFO_DROPS must be
above 0. rec_ready then alternates for two intervals (the handshake check
sees a stall in every other cycle) and stays high for two more. Every record
that leaves must be a whole record of the constant traffic, the intervals
missing between records must add up to FIFO_DROPS, and a write to
FIFO_DROPS must clear it.

enable
~~~~~~

With the constant traffic running from the epoch at sample 400, intervals
end every 5,120 samples. Each write below is sent in the middle of an
interval, far from its last output, where the channel samples enable:

* channel 3 clears enable in interval 1 and must give exactly the records
  of intervals 0 and 1;
* channel 1 clears enable in interval 2 and sets it again in the same
  interval, and must never stop;
* channel 0 clears enable in interval 2, must give no record in the two
  intervals that follow, and sets it again a quarter of an epoch spacing
  after epoch 7. Its new run starts at epoch 8 and gives three more records.

Every record must be a record of the constant traffic, and the interval
numbers of every channel must have no gap, so those of channel 0 go on
from 3 after the restart. Word 1 must count the epochs since the start of
each run (1, 2 and 3 in the first three intervals of a run), except where an
epoch falls within 64 samples of an interval's last output. The run answers
a channel enable that is stuck, or sampled anywhere but at the end of an
integration interval, and an epoch count or interval number that restarts
with the wrong run.

delivery
~~~~~~~~

The IF is 0 and every channel stays disabled. Channel 0 has segment 0
committed and segment 1 waiting before the first epoch, so each epoch k
(from sample 6,000, every 4,096 samples) takes segment k and the sequencer
then delivers segment k + 1. The run writes segment k + 2 after each epoch,
for 14 epochs. At each epoch one probe to the segment being delivered is
sent, starting between 40 samples before and 8 samples after the epoch
sample, in steps of 8 samples over each pair of epochs: a read of one of
words 0 to 4 at even epochs, and a write of range word 7 at odd ones. The
offsets straddle the delivery as the RTL times it, because the documents
give no latency from adc_epoch to the sequencer.

* A read must return the stored word with status 0x01, whether or not it
  met a delivery.
* A write must return status 0x01 or 0x05 (refused), and at least one write
  must be refused. Otherwise the sweep missed the deliveries and the run
  fails.
* Words 0 to 4 of the segments read are read back unchanged at the end.

The run answers a refusal that also takes reads, which none of the cases
can show, because they place no access near a delivery.

jobs
~~~~

Only channel 1 is enabled, with INT_LEN 1 and the constant traffic from the
epoch at sample 400. Its first two intervals have 538 outputs. LOOP_LEN then
goes from 518 to 538 in steps of one, four intervals each, and enable is
cleared in the last of the 86 intervals. Each new LOOP_LEN is written in the
middle of the interval before it, and the run fails if the write's first
byte or its answer comes within 32 outputs of either end of that interval.
An interval of n outputs gives the constant record of n outputs, so word 7
(n x 1,996) shows which interval a record's fields come from and confirms
where each write landed.

From the start epoch and the lengths the run computes, for every interval,
its last output m_end, the slot a of its stat_bank_done (the first even
output at or after m_end + 3) and the output a + 8 + 2b at which its job
reads bin b when the job starts 4 clk_quarter cycles after stat_bank_done.
A read is refused by the window of the document Interface, section Channel
operation. These intervals are below the 2,560-sample rule, so a job with a
refused read is dropped, its bank is not clean when it becomes active two
intervals later, which sets the overrun flag, and the job after it starts at
no defined cycle.

The first record sets the latency from stat_bank_done to the record on the
port. A record that arrives within one clk_quarter cycle of a job's on-time
finish is taken as that job's record, and any other as the record of its own
interval. The margin is allowed because the documents give no cycle count
from the FIFO writes to rec_data. A job starts on time when the job before it
started on time without a refused read, or when the record of the job before
it came on time. The run checks that:

* records come in strictly increasing interval order, with no interval twice;
* every record carries the interval number, saturation and overrun bits,
  cycles and word 7 of the job that gave it, and a record without the
  overrun flag is the constant record of its interval (word 1 and predict
  late aside);
* a job that starts on time and reads clear of every swap gives its record,
  and one that starts on time with a refused read gives none;
* the overrun flag is set exactly on the intervals whose bank was left
  unclean, wherever that is known, and STATUS.overrun is then set;
* FIFO_DROPS stays 0, and at least 50 records are checked.

After a core reset, channel 1 runs with INT_LEN 4 beside channel 3 with
INT_LEN 1 for 32 intervals of channel 1. Channel 1's LOOP_LEN is written in
the second loop interval of each of its intervals, in turn 155, 152 and 153,
so that neighbouring intervals have 610, 614 or 616 outputs. Channel 3 runs a
third of the time each at LOOP_LEN 124, 105 and 98. Every job of channel 3
reads across one of its own swaps and is dropped, so channel 3 must give no
record. Channel 1 waits behind those jobs, and its jobs start at no defined
cycle. Its records must come in increasing order without a repeat, each must
match its own interval as above (overrun is expected clear only when the
record of the interval two before it came), none may come earlier than its
job can finish, and at least 16 must come.

The run answers an estimator that keeps one set of job fields for each
channel: a job that finishes after the next stat_bank_done of its channel
gives a record with that interval's header and component sum, and the
interval is then reported twice. A job that is ended by the error answer of
the job before it cannot be told at the ports from a job that started late
and read across a swap, which the document Interface allows below the
2,560-sample rule, so the record of a job after a dropped one is not
required.

After a further core reset, channel 1 runs once more on the constant
sample, now with segment 0 of its predicts written. The carrier words are
zero and the range words give phase 0 and rate 2^56, so F steps one bin per
output from the start and every bin of a bank collects one or two outputs
of 1,996. With F left at 0 every output would land in bin 0, which a job
reads first, so the reads below would clear nothing that is held. The
start epoch is at sample 402, so the run starts at output S = 201. With
LOOP_LEN 389 and INT_LEN 1, interval 0 ends at output S + 388 and interval
1 at S + 777, an even output. A LOOP_LEN of 2,560 written in the middle of
interval 1 makes interval 2 long enough for the job of interval 1, and
enable is cleared in interval 2. The job of interval 0 starts on time and
presents bin b at output S + 399 + 2b, so bins 189 and 190 fall in the
refusal window of the swap at S + 777 and the job is dropped. Its requests
for bins 191 to 193 are presented before the error answer of bin 189
reaches the estimator, and they reach the bank that became idle at that
swap, which holds the sums of interval 1.

The phase checks that interval 0 gives no record and that the record of
interval 1 either carries the overrun flag or equals the record of the
outputs that the interval folded, computed in the bench (word 1 and
predict late aside). For the steps j = 389 to 777 after the start, output j
adds 1,996 to bin j mod 256, the range clock is F[47] and COMPONENT 1 chops
it with F[48], which gives sum_i, fold_i, fold_q, component_sum and cycles.
The record of interval 1 must come, although the documents let the job
after a dropped one start at any later cycle, because interval 2 leaves it
2,560 outputs. The record of interval 2, whose bank the dropped job left
unread, must carry the overrun flag, and STATUS.overrun must be set.
STATUS.predict_late must be clear after the start epoch, which shows that
segment 0 was taken.

The phase is then repeated on channel 0, after another core reset, with the
same segment, lengths and checks. The bench of the partition rng_channel
acts on ``dut.u_channel0``, which the earlier phases of the run leave idle.

The constant sample was chosen because it turns the sums of interval 1 into
a count of outputs per bin, which follows from the documents in a few
lines. A case of the model cannot hold this phase, because the generator
rejects a case in which a bank is not read before it becomes active again
and takes the estimator's start as a bound, while the refused bin depends
on its exact cycle. A second run of the same interval at a LOOP_LEN that
keeps the job clear of the swap would compare the RTL only with itself. A
cleared bin lowers sum_i by 1,996 or 3,992, so no cleared bin is missed,
but a sum moved to another bin shows only through fold_i and fold_q.

Throughput
~~~~~~~~~~

The workload run prints two figures, computed only from the records at the
port and from figures.txt, never from a counter in the design. Each line of
figures.txt names an interval of one channel over which the baseband is
constant (yI = i_const, yQ = q_const), with its bank updates (the clk_half
cycles of the interval) and IF samples (its clk_fast cycles). For each such
interval:

* updates landed = floor(sum_i / i_const) from the record (sum_q / q_const
  when i_const is 0), limited to 0 and the interval's updates. An update that
  is lost or carried over a swap changes sum_i by i_const.
* IF samples reached = the interval's IF samples when the record matches the
  model bit for bit, otherwise twice the updates landed (limited likewise).

For each channel, over all its intervals in figures.txt:

* bank_throughput_pct = 100 x (updates landed) / (bank updates)
* if_throughput_pct = 100 x (IF samples reached) / (IF samples)

Each printed figure is the least over the four channels, rounded down to
0.001. A channel with no interval in figures.txt counts as 0. The run fails
unless both figures are 100.

Results
~~~~~~~

The bench was built with Verilator 5.046 as the sign-off bench check builds
it (``--binary --timing``, ``-DFUNCTIONAL``, the kit's SRAM models, and
behavioural models of sg13g2_slgcp_1 and sg13g2_mux2_2 kept outside the
repository), and every run was started from the project root with
``+period_ns=5.555``, on the RTL with HALFBAND_TAPS = 11 and the cases
generated for 11 taps. The figures below are those of
``signoff run signoff/rng_top.toml --only bench -j 3 -D channel_model=rtl/rng_channel.sv``,
which ran three at a time on a machine shared with layout runs, so the CPU
times are upper figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - clk_fast cycles
     - CPU (s)
     - Remark
   * - workload
     - pass
     - 151,897
     - 3.8
     - both figures 100.000
   * - epoch_phase
     - pass
     - 115,147
     - 3.3
     -
   * - predict_late
     - pass
     - 109,591
     - 2.5
     -
   * - soft_reset
     - pass
     - 129,337
     - 3.0
     -
   * - loop_latency
     - pass
     - 103,686
     - 2.3
     -
   * - saturation
     - pass
     - 71,687
     - 1.7
     -
   * - ring
     - pass
     - 174,349
     - 3.3
     - 1,020 reads of empty addresses
   * - resets
     - pass
     - 100,110
     - 2.9
     - shortest rec_clk period 22.224 ns, high pulse 2.778 ns, 23 of 36 writes in the second sweep refused
   * - fifo
     - pass
     - 73,359
     - 1.9
     - one record of each channel dropped and counted
   * - enable
     - pass
     - 52,667
     - 1.2
     -
   * - delivery
     - pass
     - 62,862
     - 1.3
     - 4 of 7 writes refused
   * - jobs
     - pass
     - 156,062
     - 3.5
     - 64 records checked in the sweep (2 with the overrun flag), 31 records of channel 1 in 32 intervals beside channel 3, record of interval 1 after the swap reads without the overrun flag and equal to the computed one on channels 1 and 0

The twelve runs took 30.6 s of simulation together. The bench of
rng_channel has the same twelve runs, and in
``signoff run signoff/rng_channel.toml --only bench,mutants -j 3`` they took
28.9 s together and all passed, with the same cycle counts.

The jobs run was also made on the RTL before rng_fold_bank refused every
read of a bin other than 0 that follows a refused read of the same channel,
up to the next read of bin 0. The swap reads phase then failed and every
other check passed. The three reads of the dropped job after its refused
ones were accepted from the bank of interval 1 and cleared bins 191 to 193,
which hold 3,992 each, and the record of interval 1 came without the
overrun flag:

.. code-block:: none

   got       a5400001 00000000 000baa34 00000000 00000000 fffffcbd 00000065 0003710c
   expected  a5400001 00000000 000bd8fc 00000000 00000000 fffffc8e 00000074 0003710c

A fault that drops one bank update was made by hand in a copy of the RTL
outside the repository: in rng_fold_bank the last update of every
integration interval writes the forwarded sum back without adding to it.
The workload run then gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - bank_throughput_pct
     - if_throughput_pct
     - Channel 0 updates landed
   * - as written
     - 100.000
     - 100.000
     - 3,072 of 3,072
   * - one update dropped per interval
     - 99.967
     - 99.967
     - 3,071 of 3,072

Mutants
~~~~~~~

The mutant check of signoff was run for rng_channel with the twelve runs
above, by the command given under Results, and its draw covers the
channel's modules in ``dut.u_channel0``. The row of rng_top is from an
earlier run with ``-j 4``, made before the swap reads phase was repeated on
channel 0, and was not repeated.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - rng_top
     - 26 of 30 caught (bar 26)
     - 15 of 20 caught (bar 14)
   * - rng_channel
     - 29 of 30 caught (bar 26)
     - 19 of 20 caught (bar 14)

Two mutants of rng_fold_bank that the bench of rng_channel did not catch
while it left out the jobs run are now caught by it. With the refusal after
a refused read kept up for reads of bin 0 too, channel 0 gives no record of
interval 1 in the swap reads phase. With refused reads clearing their bins,
its record of interval 1 comes without the overrun flag and with sum_i
760,476 instead of 776,444. The mutants are made in the module, so the
phase on channel 1 and the sweep fail as well.

The mutants that survive change nothing that the documents define at the
ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - estimator select registers loaded in every cycle
     - they are read only in the cycle after an answer, when they load anyway
   * - fold bank's pending bank-done flag not held in a slot cycle
     - it is set in a slot cycle and sent in the next one, so it is never held
   * - channel clk_quarter reset synchronizer, first stage without reset
     - the early release takes a soft reset input that is still 0
   * - carrier word strobe on three divider phases instead of one
     - the same word is written three times
   * - mixer product and carrier commit relay without reset
     - clk_fast runs through every reset, so both load zero from reset
       inputs at the first edge
   * - register file blind to the ring reset
     - the only difference is whether a core access in flight at the ring
       reset is dropped or completed whole, and the document Interface,
       section Register ring, allows both
   * - range NCO late flag without reset
     - differs only when a soft reset lands within two clk_half cycles after
       a late epoch, an order that the documents leave open
   * - divider counting on through rst_n
     - moves only the first rec_clk edge after rst_n later, for which the
       document Interface, section Clocks and the divider, gives only a
       lower bound
   * - reset synchronizer bypass stuck off
     - differs only with scan_mode at 1, which no functional run drives

