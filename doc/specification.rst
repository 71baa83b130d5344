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
first full layout pass of both levels. The outline follows from that
netlist's area after scan at the starting utilization of 56%: rng_channel
2,863.68 x 400.68 um and rng_top 3,394.44 x 1,697.22 um (2:1), derived in
the document Physical design, section Outline (design review F1). A later
change to rtl/ needs a reason from a timing or sign-off report, a review
finding or a failing test, and that reason is given in its commit message
and in the document Design review.
One such change has been made: rng_prefix_adder keeps its prefix levels
through synthesis and the fold bank's sums use it (design review T1). The
function is unchanged.

Planned size
~~~~~~~~~~~~

The requirements estimate about 78,000 cells and 19 SRAMs as placed: 16,000
cells in each channel and 14,000 at the top. The block is larger. After
synthesis it holds 4 x 25,850 + 15,119 = 118,519 standard cells, and as
placed each channel holds 28,113. The top's placed figures follow with the
run's top placement. The SRAM count is as planned. The outline is derived
from area, which has grown far less than the cell count, and both levels
start within the floorplan check's 3% band around the starting utilization
(the channel at 58.9% in this run, document Physical design, section
Outline).

The tables give the cells and standard-cell area of each unit in the
clean-checkout run at commit 38ac752 (its synthesis and placement equal those of record Clean-checkout sign-off at 819d8a6), after synthesis
(1_synth.v) and as placed (4_place.odb), as counted by
scripts/unit_size.tcl. Fill and decap cells, the SRAMs and the channels are
not counted. Cells that the flow added outside every unit (port buffers,
repeaters, scan lockup latches and their ties) form a row of their own. The
first column repeats the trial synthesis by which the halfband tap count was
chosen (document Channel partition) on the frozen RTL, with the hierarchy
kept: Yosys synth, dfflibmap and abc on the slow library, before scan. That
trial met the estimate with 16,360 cells in the channel and 11,082 at the
top, so it stands for the estimate unit by unit.

The difference has three causes:

* The flow's synthesis (ORFS with its ABC area script, mapped against the
  clock period) builds the same logic from about 40% more cells than the
  trial, for 15% more area in the channel and 8% more at the top. It buffers
  nets of high fanout (1,513 buffers in the channel, removed again before
  placement) and maps to two-input NAND, NOR and inverter cells where the
  trial uses XNOR, multiplexer and AND-OR cells. The cell count therefore
  overstates the growth.
* The prefix adders kept by design review T1 add 2,165 cells and 16,453 um2
  to the channel at the trial's count, in the carrier NCO and the fold bank.
* After synthesis the synthesis buffers are removed, every tied pin gets a
  tie cell of its own (1,016 on the fold bank's SRAM pins, from 8 after
  synthesis), every flop is replaced by its larger scan twin, and placement
  adds port buffers and repeaters for slew, capacitance and fanout. The
  channel goes from 370,392 um2 after synthesis to 409,953 um2 after scan
  and 440,602 um2 as placed.

.. list-table:: rng_channel by unit (cells, standard-cell area in um2)
   :header-rows: 1

   * - Unit
     - Trial
     - Synthesis
     - Area
     - Placed
     - Area
   * - u_range_nco
     - 6,778
     - 9,818
     - 130,700
     - 9,859
     - 142,029
   * - u_carrier_nco
     - 1,559
     - 4,241
     - 52,779
     - 4,066
     - 57,653
   * - u_fold_bank
     - 1,599
     - 3,730
     - 49,227
     - 4,778
     - 65,260
   * - u_halfband
     - 2,840
     - 3,431
     - 58,226
     - 3,513
     - 67,695
   * - u_mixer
     - 1,439
     - 1,823
     - 23,849
     - 1,869
     - 26,167
   * - u_correlator
     - 985
     - 1,345
     - 19,015
     - 1,376
     - 21,546
   * - u_interval_control
     - 640
     - 908
     - 14,368
     - 913
     - 16,121
   * - u_channel_port
     - 487
     - 498
     - 20,719
     - 786
     - 32,672
   * - u_if_register
     - 19
     - 20
     - 860
     - 23
     - 1,145
   * - four reset synchronizers
     - 12
     - 28
     - 581
     - 28
     - 697
   * - rng_channel outside the units
     - 2
     - 8
     - 69
     - 3
     - 33
   * - flow
     -
     -
     -
     - 899
     - 9,584
   * - total
     - 16,360
     - 25,850
     - 370,392
     - 28,113
     - 440,602

u_range_nco
   Its 930 flops (pending and staged predict sets, the 56-bit corrections and
   their steps, the pipelined 48 by 16 bit aiding multiplier) are the same in
   the trial, and the flow's mapping of the four-operand increment adder, the
   phase adder and the multiplier adds 3,040 cells and 20% area.
u_carrier_nco
   The 48-bit phase and 64-bit rate accumulators keep their prefix trees
   (design review T1), which nearly doubles the unit at the trial's count,
   and the two adders hold 2,848 of its 4,241 cells after synthesis.
u_fold_bank
   The two 33-bit bank sums use the kept prefix adder (727 cells at the
   trial's count), and the scan stage gives each constant SRAM input (test
   port, bit masks, the read port's data and the delay selects) a tie cell of
   its own, 1,016 in all.
u_halfband
   The RTL is unchanged since the trial, and the 616 flops of the 11-tap
   delay lines, pair sums and constant products map to 21% more cells and 8%
   more area in the flow.
u_mixer
   The two pipelined Booth multipliers and the sine table map to 27% more
   cells and 12% more area in the flow.
u_correlator
   The three 32-bit wrapping accumulators and their dump registers map to
   37% more cells and 12% more area in the flow.
u_interval_control
   The interval counters and the comparisons against the configuration
   copies map to 42% more cells and 16% more area in the flow.
u_channel_port
   Its 394 boundary registers match the trial, and placement adds 295
   repeaters and fanout buffers on the nets between the registers at the
   east edge and the units along the strip.
u_if_register and the reset synchronizers
   The IF register takes one cell more. Each synchronizer maps its scan-mode
   multiplexer to three NAND gates and an inverter and takes a tie cell for
   the constant input of its first stage, seven cells against the trial's
   three.
flow
   Port buffers (409), repeaters and fanout buffers at the level (482), and
   the scan chains' two lockup latches, their ties and four scan-out
   buffers.

.. list-table:: rng_top by unit (cells, standard-cell area in um2)
   :header-rows: 1

   * - Unit
     - Trial
     - Synthesis
     - Area
   * - u_estimator
     - 4,246
     - 6,169
     - 94,621
   * - u_register_file
     - 1,778
     - 2,420
     - 39,710
   * - u_predict_table
     - 1,540
     - 1,939
     - 35,903
   * - u_range_loop
     - 1,113
     - 1,826
     - 32,197
   * - g_link[0] to g_link[3].u_link
     - 1,020
     - 1,032
     - 48,031
   * - u_result_fifo
     - 619
     - 820
     - 12,781
   * - u_ring_segment
     - 527
     - 613
     - 9,968
   * - u_station_time
     - 113
     - 137
     - 2,689
   * - u_if_fanout
     - 83
     - 95
     - 4,030
   * - u_clock_gen
     - 32
     - 40
     - 804
   * - three reset synchronizers
     - 9
     - 21
     - 436
   * - rng_top outside the units
     - 2
     - 7
     - 51
   * - flow
     -
     -
     -
   * - total
     - 11,082
     - 15,119
     - 281,219

u_estimator
   Its 1,026 flops hold the captured outputs, component sums and status of
   the four channels, the 40-bit sums and folds and the record, and the
   flow's mapping of the 40-bit adders and the channel selection adds 45%
   cells and 13% area.
u_register_file
   The configuration registers of the four channels (476 flops) and the
   read multiplexer over them map to 36% more cells and 7% more area.
u_predict_table
   The delivery sequencer, the ring access and the pending-set state of each
   channel around the two SRAMs map to 26% more cells and 6% more area.
u_range_loop
   The dump registers of the four channels, the discriminator and the shifts
   by the loop gains map to 64% more cells and 10% more area.
g_link[0] to g_link[3].u_link
   The 241 boundary registers of each channel link match the trial.
u_result_fifo
   The prefetch queue and the pointers beside the SRAM map to 32% more cells
   and 10% more area.
u_ring_segment, u_station_time, u_if_fanout and u_clock_gen
   These take 14% to 25% more cells from the flow's mapping.
u_fast_reset, u_quarter_reset and u_ring_reset
   These reset synchronizers take seven cells each against the trial's
   three, as in the channel.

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
channel counts each epoch after its start epoch at that epoch's output m_e,
and stat_epochs is that count at the last output of each integration
interval.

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
cycles[7:0] is AMBIGUITY[7:0] converted from Gray code to binary (bit i the
xor of Gray bits 7 down to i), and cycles[15:8] is 0.
