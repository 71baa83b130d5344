Aragonite-RNG specification
===========================

Aragonite-RNG is the four-channel sequential-tone ranging correlator of a
ground-station ranging receiver, built in IHP SG13G2. Each of four identical
channel partitions (rng_channel) tracks one spacecraft in the antenna beam.
A channel mixes the real 12-bit IF stream to baseband with a carrier NCO
driven by open-loop polynomial predicts, decimates it by 2 with a halfband
filter, and folds it into 256-bin SRAM banks indexed by a range-clock NCO.
The top (rng_top) holds the clock divider, the predict table, a range-clock
phase loop shared by the four channels, the estimator that turns each
completed bank into a range record, the result FIFO and the register-ring
segment. The ports, registers and formats are given in the interface
document (doc/interface.rst).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Clock
     - Function
   * - rng_channel
     - rng_if_register
     - clk_fast
     - registers IF, epoch and divider phase at the west pins
   * - rng_channel
     - rng_carrier_nco
     - clk_fast
     - carrier phase, rate and rate-rate accumulators, predict shadow sets, sine and cosine table
   * - rng_channel
     - rng_mixer
     - clk_fast
     - complex mixer of the real IF
   * - rng_channel
     - rng_halfband
     - clk_fast into clk_half
     - halfband decimator by 2 on I and Q
   * - rng_channel
     - rng_range_nco
     - clk_half
     - range-clock NCO with carrier aiding and loop corrections, bin index and models
   * - rng_channel
     - rng_correlator
     - clk_half
     - direct range-clock and component correlators
   * - rng_channel
     - rng_fold_bank
     - clk_half
     - ping-pong folding banks in four two-port 256x32 SRAMs
   * - rng_channel
     - rng_channel_port
     - clk_half, clk_quarter
     - boundary registers of every signal to and from the top
   * - rng_top
     - rng_clock_gen, rng_reset_sync
     - clk_fast
     - root clock gates, test muxes, divider, reset synchronizers
   * - rng_top
     - rng_if_fanout
     - clk_fast
     - IF pin registers and one register stage for each channel
   * - rng_top
     - rng_station_time
     - clk_fast, clk_quarter
     - epoch counter
   * - rng_top
     - rng_predict_table
     - clk_quarter
     - two single-port 512x32 SRAMs and the delivery sequencer
   * - rng_top
     - rng_range_loop
     - clk_quarter
     - discriminator and loop filter shared by the four channels
   * - rng_top
     - rng_estimator
     - clk_quarter
     - bank readout, sums, folding correlations, ambiguity, records
   * - rng_top
     - rng_result_fifo
     - clk_quarter
     - single-port 256x32 SRAM FIFO with prefetch
   * - rng_top
     - rng_ring_segment
     - ring_clk, clk_quarter
     - register-ring segment and register file

Channel ports
-------------

Every channel port is registered inside the channel next to its pin, and
inside the top next to the channel. Signals launched on clk_quarter are
captured by a faster clock only in the clk_fast or clk_half cycle selected
by div_phase, so each value is taken once. Signals launched on clk_half
toward the top change only on a clk_half edge that coincides with a
clk_quarter edge, and are held for the whole clk_quarter cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Launch to capture
   * - clk_fast, clk_half, clk_quarter, rst_n
     - in
     - 1 each
     - west
     -
   * - if_data
     - in
     - 12
     - west
     - top clk_fast to clk_fast
   * - if_epoch, if_epoch_offset
     - in
     - 1, 1
     - west
     - top clk_fast to clk_fast
   * - div_phase
     - in
     - 2
     - west
     - top clk_fast to clk_fast
   * - scan_mode, scan_en, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 4, 4
     - west
     - test_clk
   * - cfg_enable, cfg_soft_reset
     - in
     - 1, 1
     - east
     - top clk_quarter to every channel domain
   * - cfg_int_len, cfg_loop_len, cfg_aid_ratio, cfg_component
     - in
     - 32, 16, 16, 4
     - east
     - top clk_quarter to clk_half
   * - pred_valid, pred_word, pred_carrier, pred_range, pred_commit
     - in
     - 1, 3, 32, 32, 1
     - east
     - top clk_quarter to clk_fast and clk_half
   * - loop_valid, loop_phase, loop_rate
     - in
     - 1, 32, 32
     - east
     - top clk_quarter to clk_half
   * - bank_rd_valid, bank_rd_addr
     - in
     - 1, 8
     - east
     - top clk_quarter to clk_half
   * - bank_rd_ack, bank_rd_error, bank_rd_data_i, bank_rd_data_q
     - out
     - 1, 1, 32, 32
     - east
     - clk_half to top clk_quarter
   * - dump_valid, dump_last, dump_rc_negative, dump_rc_q, dump_comp_i
     - out
     - 1, 1, 1, 32, 32
     - east
     - clk_half to top clk_quarter
   * - stat_bank_done, stat_interval, stat_epochs, stat_saturated, stat_overrun
     - out
     - 1, 16, 16, 1, 1
     - east
     - clk_half to top clk_quarter
   * - stat_predict_late, stat_in_reset, stat_zeroing
     - out
     - 1, 1, 1
     - east
     - clk_half to top clk_quarter

Strobes toward the channel (pred_valid, pred_commit, loop_valid,
bank_rd_valid) are high for exactly one clk_quarter cycle per transfer.
Strobes toward the top (dump_valid, bank_rd_ack, stat_bank_done,
stat_predict_late) are high for exactly one clk_quarter cycle per event. The
levels (``cfg_``, stat_in_reset, stat_zeroing) are held.

The IF path keeps if_data, if_epoch, if_epoch_offset and div_phase in step:
in the cycle in which the channel registers sample n, div_phase is d(n), the
divider count of the cycle in which sample n was on adc_if_data, and
if_epoch_offset is bit 0 of d(n) when if_epoch is high, so it is 1 when the
epoch sample is the odd sample of its clk_half period. div_phase at the channel pins
therefore trails the divider itself by the two register stages of the IF
path.

Clocking and physical targets
-----------------------------

clk_fast (5.555 ns) enters at the west edge and is the master. clk_half
(11.11 ns) and clk_quarter (22.22 ns) are made by root clock gates on
clk_fast in the top's west spine, so their rising edges align with clk_fast
by construction. ring_clk (20 ns) is asynchronous to all three, and test_clk
(40 ns) drives every tree in scan shift. Every path between the three core
clocks is timed single-cycle on the coincident edge.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup, slow corner (1.08 V, 125 C) with 5% OCV, every mode
     - slack of 0 or more
   * - hold, slow and fast corners, every mode
     - slack of 0 or more
   * - setup uncertainty
     - 3% of each period (0.167, 0.333, 0.667 ns; ring_clk 0.6 ns)
   * - hold uncertainty
     - 0.05 ns
   * - skew within each clock domain
     - 0.7 ns
   * - skew between clk_fast and each divided clock at crossing registers
     - 0.7 ns
   * - launch-to-capture clock spread on every cross-ratio path, extracted parasitics, both corners
     - 0.7 ns
   * - insertion delay from the clk_fast or ring_clk pin of rng_top to any flop or SRAM
     - 5.1 ns
   * - starting utilization of each partition and of the top's logic
     - 56%
   * - plain channels between partitions
     - 30 um
   * - static IR drop per rail, partition and top each
     - 1.5% (3% in all)

The clock tree is budgeted at most 3.0 ns of insertion after the root gates
and at most 0.35 ns of physical mismatch at crossing registers, at both
corners. With 5% derates on 3.0 ns the three clocks, which diverge at the
root gates, take about 0.3 ns of the 0.7 ns spread from variation alone, so
the mismatch gets the rest less a margin. The floorplan, the grid and these
budgets are derived in the document Physical design.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f8b537e, the netlist that went through the
first full layout pass of both levels. The outline is fixed with it at the
starting utilization of 56%: rng_channel 2809.92 x 408.24 um and rng_top
3454.92 x 1727.46 um (2:1). A later change to rtl/ needs a reason from a
timing or sign-off report, a review finding or a failing test, and that
reason is given in its commit message and in the document Design review.
One such change has been made: rng_prefix_adder keeps its prefix levels
through synthesis and the fold bank's sums use it (design review T1). The
function is unchanged.

Signal processing
-----------------

Samples are numbered n in clk_fast cycles. The halfband output numbered m
is the one whose newest input sample N(m) has an odd d(N(m)), so N(m) = 2m
+ 1 counted from the first even sample after the divider reset. Two's
complement wraps at the stated width unless saturation is stated. floor()
rounds toward minus infinity, and every right shift of a signed value is
arithmetic (floor division by a power of two). sext extends the sign.

Carrier NCO
~~~~~~~~~~~

Phase P (48 bits), rate R (64 bits, 16 fractional bits below the phase LSB)
and rate-rate A (32 bits, signed, in units of R's LSB). For every sample:

* P(n+1) = P(n) + R(n)[63:16] modulo 2^48
* R(n+1) = R(n) + sext(A) modulo 2^64

At an epoch sample n_e that takes a committed predict set, P(n_e), R(n_e)
and A become the set's phase, rate and rate-rate. At reset all three are 0.
Each accumulator closes in one clk_fast cycle.

Mixer
~~~~~

With k = P(n)[47:40], C(k) = floor(511 cos(2 pi k / 256) + 0.5) and
S(k) = floor(511 sin(2 pi k / 256) + 0.5):

* I(n) = floor(x(n) C(k) / 256)
* Q(n) = floor(-x(n) S(k) / 256)

where x(n) is the 12-bit IF sample. I and Q fit in 14 bits.

Halfband decimator
~~~~~~~~~~~~~~~~~~

HALFBAND_TAPS = T is 11, 15, 19 or 23, and c = (T - 1) / 2. The
coefficients are h[c] = 512, h[c + j] = h[c - j] for odd j from the table,
and zero for even j other than 0.

.. list-table::
   :header-rows: 1

   * - T
     - h[c+1]
     - h[c+3]
     - h[c+5]
     - h[c+7]
     - h[c+9]
     - h[c+11]
   * - 11
     - 299
     - -45
     - 2
     -
     -
     -
   * - 15
     - 311
     - -71
     - 18
     - -2
     -
     -
   * - 19
     - 317
     - -84
     - 31
     - -9
     - 1
     -
   * - 23
     - 320
     - -92
     - 40
     - -17
     - 6
     - -1

For each output m, on I and Q alike:

* yI(m) = floor( sum over j of h[j] I(N(m) - j) / 1024 ), and yQ(m) the same with Q

Samples before the end of reset count as zero. yI and yQ fit in 16 bits.
The filter takes one sample every clk_fast cycle and gives one output every
clk_half cycle, whatever T is.

Range NCO
~~~~~~~~~

Phase F (56 bits), rate G (64 bits, 16 fractional bits below the phase
LSB), rate-rate B (32 bits, signed), phase correction CF (56 bits) and rate
correction CG (56 bits). F[47:40] is the bin index b(m), and F[55:48] counts
range-clock cycles. For every output m:

* F(m+1) = F(m) + sext(G(m)[63:16]) + aid(m) + CG + L(m+1) modulo 2^56
* G(m+1) = G(m) + sext(B) modulo 2^64
* aid(m) = sext( floor( R(N(m) + 3)[63:16] K / 2^13 ) ), with K the signed
  16-bit AID_RATIO and R the carrier rate taken as a signed 48-bit value.
  R of samples before reset is 0. The sample N(m) + 3 lies ahead of output m
  in sample time but is already in the carrier NCO when output m leaves the
  halfband, so the aiding pipeline needs no delay line.

L(m) is the sum of the loop phase steps applied at output m (normally 0).
A loop correction applied at output m adds sext(loop_phase) to F(m) and to
CF, and sext(loop_rate) to CG, so CG acts from F(m+1) on. CF and CG are
cleared only by reset and soft reset.

Let m_e be the first output whose even sample N(m) - 1 is at or after the
epoch sample n_e, and o = 1 if n_e is odd (n_e = N(m_e) - 2), else 0. When the
epoch takes a predict set:

* F(m_e) = phase + CF + (o ? floor(sext(rate[63:16]) / 2) : 0)
* G(m_e) = rate, B = rate-rate

so the tracked offset continues across the epoch and the model does not move
with the epoch's phase.

Models at output m, each +1 or -1:

* range clock rc(m) = F(m)[47] ? -1 : +1
* quadrature range clock rq(m) = (F(m)[47] xor F(m)[46]) ? -1 : +1
* chopped component of order k (COMPONENT): ch(m) = rc(m) (F(m)[47+k] ? -1 : +1)

Correlators
~~~~~~~~~~~

Over each loop interval, with 32-bit wrapping sums cleared at its start:

* rc_i = sum yI(m) rc(m), rc_q = sum yI(m) rq(m)
* comp_i = sum yI(m) ch(m)

At the end of the interval rc_q and comp_i are dumped to the top on
dump_rc_q and dump_comp_i. Only the sign of rc_i is dumped, on
dump_rc_negative (1 when rc_i is negative), because the range loop uses
nothing else of it. dump_last is set for the last loop interval of an
integration interval.

Folding banks
~~~~~~~~~~~~~

For every output m of an integration interval, with b = b(m):

* bank_i[b] = sat32(bank_i[b] + yI(m)), bank_q[b] = sat32(bank_q[b] + yQ(m))

sat32 limits to the signed 32-bit range, and a limited sum sets the
interval's saturation flag. Ping and pong alternate at every integration
interval, ping first. The bank just filled is read and cleared by the
estimator during the next interval. An update of a bin reads the sum left
by the update of the previous cycle, whatever the SRAM's latency, because
every write still in flight is forwarded by bank and bin.

Start and intervals
~~~~~~~~~~~~~~~~~~~

After reset the channel zeroes all 256 bins of both banks (256 clk_half
cycles). An enabled channel then starts at the output m_e of the next epoch.
From m_e it counts loop intervals of LOOP_LEN outputs and integration
intervals of INT_LEN loop intervals. Interval numbers start at 0. The
channel counts the epochs after its start epoch; stat_epochs is that count
at the last output of each integration interval.

Range loop
~~~~~~~~~~

For a dump of channel c, with K1, K2 and the enable from LOOP_GAIN:

* e = (rc_i >= 0) ? rc_q : -rc_q, modulo 2^32
* loop_phase = e >> K1, loop_rate = e >> K2

A dump of a channel whose loop is disabled is served like any other, but no
correction is sent (loop_valid stays low). A soft reset of a channel removes
its waiting dump.

The range NCO takes output m in a clk_half cycle, called the cycle of output
m, and the cycle of every even output starts on an edge shared with
clk_quarter. Even outputs are the loop's slots.

* A dump whose last output is m_end is presented on the channel's ``dump_``
  ports for the clk_quarter cycle that starts with the cycle of output a, the
  first even output at or after m_end + 3. a is the dump's arrival slot.
* In each slot the top serves one arrived dump, the lowest channel number
  first, so a lone dump is served in its arrival slot.
* A dump served in slot t is presented on that channel's ``loop_`` ports for the
  clk_quarter cycle that starts with the cycle of output t + 4.
* The range NCO applies it at output t + 8.

A lone dump is therefore applied at most 12 outputs (6 clk_quarter cycles)
after its last output, within the 7 clk_quarter cycles allowed.
stat_bank_done and its fields are presented like a dump, in the clk_quarter
cycle that starts with the first even output at or after the interval's last
output + 3.

Bank readout is pipelined. A request presented on ``bank_rd_`` for the
clk_quarter cycle that starts with the cycle of output t is answered on
bank_rd_ack for the clk_quarter cycle that starts with the cycle of output t
+ 4. The bin is cleared one clk_half cycle after it is read. While the
channel is in reset every request is answered the same way with data 0 and
bank_rd_error set.

A commit on ``pred_`` counts for an epoch if it is presented at least one
clk_quarter cycle before the epoch sample reaches the channel's west pins,
and not if it is presented after. Within that one cycle either outcome may
occur, but the carrier and range NCOs always take the same one. An epoch that
finds no committed set raises stat_predict_late within 32 clk_quarter cycles
of the epoch sample reaching the channel's west pins, so the top's sequencer
knows whether its pending set was taken.

Estimator
~~~~~~~~~

For each completed bank, over all bins b:

* sum_i = sum bank_i[b], sum_q = sum bank_q[b], 40 bits
* fold_i = sum bank_i[b] (b < 128 ? +1 : -1), 40 bits
* fold_q = sum bank_i[b] ((b < 64 or b >= 192) ? +1 : -1), 40 bits
* component_sum = sum of dump_comp_i over the interval's loop intervals, 32 bits wrapping

When the record is formed, bit k-1 of the channel's AMBIGUITY register
becomes 1 if component_sum is negative, else 0, with k the COMPONENT value.
cycles[7:0] is AMBIGUITY[7:0] converted from Gray code to binary (bit 7
unchanged, each lower bit the xor of the bits above it), and cycles[15:8] is 0.
