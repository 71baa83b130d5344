Design review
=============

The implementation plan was reviewed before design work by readers who had
no part in it and were given only the requirements and the plan. Each
finding below came with a concrete failing case. The plan and this
specification carry the fix. A second reading of the plan and the
requirements gave the findings S1 to S6, which are handled the same way.
The findings G1, T1, F1 to F7 and F9 came from the implementation's own
runs, F8 from the antenna rule read on the top's merged GDS, and P1 to P4
from simulation at the ports of rng_top after layout.
The last column names the testbench run (see Verification, section Runs) or
the flow step that covers the finding, and says where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Channels receive the divided clocks without their phase. A clk_quarter strobe is then taken twice by clk_half and four times by clk_fast, and a one-cycle clk_half dump is gone before clk_quarter samples it.
     - high
     - The divider exports div_phase to every channel. Transfers to a faster clock are captured under a phase enable, and transfers to a slower clock are held a whole slower cycle and change on a coincident edge. No path is excepted.
     - every model run (a transfer taken twice or lost changes the records); loop_latency
   * - R2
     - The epoch tick lands at a random clk_half phase and the halfband phase follows each channel's own reset, so range and IF-to-bank delay move by one sample between channels and between resets.
     - high
     - The halfband phase is taken from div_phase. The epoch's offset within the clk_half period travels with the tick, and the range NCO loads its predict advanced by half a step when the epoch is on the odd sample.
     - epoch_phase (epoch on all four phases, rst_n released at both parities)
   * - R3
     - Reading and clearing the idle bank in one pass puts a read and a write of one bin on the two SRAM ports in one cycle. Forwarding by bin alone carries ping's last sum into pong at a swap.
     - medium
     - The clear follows its read by one clk_half cycle and each request acts once. Forwarding compares bank and bin.
     - workload (readout during integration, same-bin runs across swaps)
   * - R4
     - Throughput taken from the design's own counters reads 100 while forwarding loses updates.
     - high
     - Both figures are computed by the testbench from records that match the model bit for bit. The design has no counter for the test.
     - workload, and a hand-made fault that drops one update (Verification, section Throughput)
   * - R5
     - With a rotating four-slot loop, a lone dump just after its slot reaches the range NCO after 8 clk_quarter cycles.
     - medium
     - A waiting dump is served at once. Channel order only ranks dumps that arrive in one slot. The latency is counted stage by stage in the top document.
     - loop_latency (lone dumps at each slot phase, four dumps in one slot)
   * - R6
     - A four-phase ring handshake hangs while rst_n is low, and a toggle handshake repeats or misdirects a write after one domain's reset.
     - high
     - Both ends of every ring-to-core handshake are cleared when either domain is in reset. An access to a core domain in reset is answered at once with the error bit.
     - resets (ring access during rst_n and in the first ring_clk cycle after each release)
   * - R7
     - A channel's soft reset leaves the loop and the estimator working on that channel's old state.
     - high
     - The soft reset clears the channel's loop slot, aborts its estimator job without a record and empties its pending predict set. The channel answers bank reads with zero and an error bit while in reset.
     - soft_reset
   * - R8
     - rec_ready held low until the FIFO fills stalls the estimator, so banks are never cleared and later records are wrong without a flag.
     - high
     - The estimator never waits on the FIFO. A record that finds fewer than eight free words is dropped whole and counted in FIFO_DROPS.
     - fifo
   * - R9
     - A host writing a segment while the sequencer reads it makes the NCO load half of a new predict and half of an old one.
     - medium
     - A ready bit per segment and table, set by word 7 and cleared by any other word. A missing segment keeps the current polynomial and sets PREDICT_LATE.
     - predict_late
   * - R10
     - Four 390 um strips and three 30 um channels exceed a 1,600 um die, and the gap between the stacked two-port SRAM rows has no room for the bank logic and its hold buffers.
     - high
     - The outline is derived from the placed partition stack. The gap between the SRAM rows is sized for bank logic and hold buffers, and the bank logic may extend west of the cluster.
     - channel placement and the floorplan check (Physical design)
   * - R11
     - The east column is narrower than a 512x32 SRAM with halos, and counting the channels in the top's utilization hides a crowded column.
     - high
     - The column is at least 0.55 mm wide, and the top's utilization counts only the spine and the column.
     - top placement and the floorplan check (Physical design)
   * - R12
     - Spine flops clocked near the root are 1.6 to 2.7 ns early against partition flops, which costs hold delay on every IF fanout bit.
     - high
     - The whole top tree is balanced to the partitions' insertion delay from their timing views.
     - flat skew and insertion scripts; not run yet (clock tree stage)
   * - R13
     - OCV alone takes most of the 0.7 ns cross-ratio spread.
     - medium
     - Budget of 3.0 ns insertion after the root gates and 0.35 ns mismatch at crossing registers, judged with derated arrivals at both corners.
     - cross-ratio clock spread report; not run yet (clock tree stage)
   * - R14
     - TopMetal2 straps in the block collide with the chip's own straps.
     - medium
     - The block's grid and power pins end at TopMetal1. The top's drop is measured from where the chip's TopMetal2 straps cross those pins.
     - sign-off routing and IR checks of rng_top; floorplan check of the routing layers
   * - S1
     - A loop correction added to the range phase is lost at the next epoch load, so an interval that spans the epoch mixes two alignments.
     - high
     - The range NCO keeps the accumulated phase and rate corrections (CF, CG) in their own registers and adds them to every predict it loads. Only reset and soft reset clear them.
     - workload and loop_latency (loop enabled across epochs)
   * - S2
     - A segment rewritten in place, or finished just before the epoch, is delivered half old and half new.
     - high
     - Any write other than word 7 clears the segment's ready bit, writes to a segment under delivery are refused, and the NCOs load a pending set only after its commit.
     - predict_late
   * - S3
     - Banks keep old sums after a reset, and after power-up hold random data.
     - high
     - After rst_n and after a soft reset every bin of both banks is written with zero before folding starts, shown by STATUS.zeroing.
     - saturation and soft_reset (reset in mid-interval); gate-level runs from random memory contents
   * - S4
     - The asynchronous assertion of one domain's reset clears flops of the other domain's running handshake inside their setup window.
     - medium
     - Each domain's reset reaches the other through a two-stage synchronizer, and the other end is cleared synchronously. An access in flight is dropped whole.
     - resets
   * - S5
     - Asserting rst_n while running puts a short pulse or a 180 MHz burst on rec_clk.
     - high
     - rst_n is synchronized to clk_fast before the divider, the divider is held in reset for four more cycles, and the reset state disables both divided gates, so rec_clk rests low.
     - resets (rec_clk pulse and period measured at the pin)
   * - S6
     - Record outputs timed against clk_quarter at the gate, not against rec_clk at its pin, can change before the host's capturing edge.
     - medium
     - rec_clk is a generated clock on its output port, and every ``rec_*`` port delay is referenced to it at both corners.
     - sign-off timing of rng_top (output hold against rec_clk); not run yet
   * - G1
     - The gate-level runs of rng_top from random starts fail (enable, seed 1: record 0 of channel 1 has sum_i 2020 where 5109760 is expected). The top runs as its netlist, whose flip-flops are cleared by a reset that is already low at power-up, but each rng_channel runs as its RTL, where a reset that is low from time zero and never falls clears nothing. The divided clocks are stopped and the port capture clocks gated off during reset, so the channel's reset synchronizers and port registers (carrier_valid, carrier_commit, loop_captured) keep their start values and load a random predict set or loop correction once the reset ends.
     - low
     - None in the RTL or the testbench, because silicon clears these registers while rst_n is low. Both netlists pass every run when the channel RTL gets the same power-on reset as the netlist. The remedy lies in how the channel is simulated at the top: the top's sign-off configuration now gives the channel's final netlist as its simulation model (24ca586), so that the top's gate-level runs simulate the whole design as gates.
     - gate-level runs of rng_top; 17 of 44 runs fail on the synthesized netlist and 19 of 44 on the final one; 4 of 22 items pass in record Release run with the SRAM cluster at the west end. With the channel's final netlist as its model, the same databases pass 22 of 22 (a sign-off run of the gate-level check alone, record Release run with the top's pin skew in the channel's constraints)
   * - T1
     - The channel's sign-off run missed setup on clk_half by 2.515 ns, on the fold bank's update from add_bin through the bank sums to the write-back registers. Placed with the calibrated wire model, clk_fast missed by 0.889 ns on the carrier NCO's 64-bit rate accumulator, 45 cells deep although the RTL writes it as a Kogge-Stone adder: synthesis maps for area and turns the prefix tree into a ripple carry.
     - medium
     - The levels of rng_prefix_adder carry a keep attribute, so that synthesis keeps the tree, and the fold bank's two 33-bit sums use rng_prefix_adder in place of the + operator. Placed, clk_fast then missed by 0.056 ns and clk_half by 0.390 ns (range NCO), for 5% more cell area. The function is unchanged.
     - equivalence and bench of rng_channel at sign-off; channel placement (record Channel second pass)
   * - F1
     - The top logic sat at 41.4% of its rows against the 56% starting utilization, because the outline rule required a 550 um east column for an SRAM with logic beside it. That rule was the project's own, and the die (5,968,240 um2) exceeded the specification's outline goal of 5,800,000 um2.
     - medium
     - The column need only be as wide as its widest SRAM with halos (436.64 um; it comes out at 451.2 um) and the top logic fills the rows above, between and below the macros. The outline was derived again from the freeze's scan areas: channel 2,863.68 x 400.68 um, die 3,394.44 x 1,697.22 um, top at 55.4%. The column SRAMs stand against the east edge, since a centred macro left 7 um of rows on each side that the grid could not reach.
     - floorplan check of both levels (top at 55.9% placed); record Channel on the new outline. Flat against the east edge the SRAMs left about 25 um in front of the end channels' east pins, and the top did not route (record Clean-checkout sign-off). Turned a quarter (R270), they leave a 250 um strip of rows the whole column height, and the top routes without global-route overflow (records Top floorplan on the new outline and Release sign-off)
   * - F2
     - Detailed routing of the channel stopped after seven passes at 586 markers, 533 of them in one spot in front of the Q column, and standard-cell area grew 23.6% from scan to routing. A 60% slew margin placed 976 wire buffers, most over the SRAMs, which legalization pushed into the gap between the SRAM rows.
     - high
     - A 30% slew margin, the gap held to 55% during global placement, and a clock tree with fewer stages and buf_4 leaves. Global-route overflow went from 157 to 14 gcell edges on the new outline.
     - record Channel on the new outline; not closed: the clean-checkout run moved the spot to the fold bank's I/Q join (1,308 router markers), a corridor of rows between the I and Q columns made global routing worse (record Top floorplan on the new outline), and the release run kept 1,285 markers there (record Release sign-off). Closed by the SRAM cluster at the west end: the channel of record Release run with the SRAM cluster at the west end routes clean in seven passes with DRC 0 and LVS clean
   * - F3
     - At the slow corner the top's clocks missed their budgets (skew within a domain 1.073 ns, launch-to-capture spread 1.124 ns against 0.7 ns). The clk_half tree of each channel, up to 21 buf_16 stages across the strip, set the arrival to which every other tree was padded with buf_2 chains, and buf_2 scales 2.9 times from the fast to the slow corner where buf_16 scales 2.2 times.
     - high
     - Clocks on upper metal at both levels with the trees built for that wire: in the channel a buffer every 600 um and one at every branch of 100 um or more (fanout within 8); at the top buf_16 roots and column trunk stages every 1,000 um, separate taps for plain registers and clock gates, every gate a padded branch, and balancing on global routes to the middle of the channel view's insertion (Physical design, section Clock structure).
     - record Clock structure at the slow corner (tree stage); not measured routed: the release build stopped in detailed routing (record Release sign-off); with the previous trees the turned-column top reads 1.251 ns slow spread (record Top sign-off on the turned column). Routed in record Release run with the SRAM cluster at the west end: spread 0.839 ns slow and 0.476 ns fast, insertion after the root gates 3.377 ns and mismatch 0.523 ns slow; in record Release run with the top's pin skew in the channel's constraints 0.813 ns slow and 0.482 ns fast (insertion 3.366 ns, mismatch 0.489 ns). In record Release 1.0: clean-checkout sign-off of c578d35 the clock report fails at the slow corner on the skew within a domain only (0.932 ns, clk_half between two channels), with crossing skew 0.674 ns, register-pair spread 0.642 ns and mismatch 0.310 ns within their limits, and the spread report reads 0.990 ns at the slow corner at the enable of a clock gate on clk_quarter whose clock pin sits ahead of its leaves. In record Layout and sign-off of the repaired design (the top with P1 to P4) the slow corner reads 1.059 ns skew within a domain, 0.882 ns crossing skew (clk_fast to clk_quarter inside the top), 0.982 ns register-pair and spread-report spread, insertion after the root gates 3.511 ns and mismatch 0.650 ns, and the fast corner passes; not closed; record Diodes beside their gates and clock branches on the routed wires: on the routed top of record 47 the column's branches arrive 0.4 to 0.6 ns after the tree stage's target, and the ECO stage's functional round now pads every early branch at its head on its own extraction (e5ba403), not yet through a layout and the clock report
   * - F4
     - The channel's own run read -0.357 ns of setup on the fold bank's saturation path where flat timing across the top read -0.626 ns inside the channels.
     - medium
     - Flat timing now reads the flow's platform Liberty, which gives -0.355 ns against sign-off's -0.357 ns, and the channel's constraints carry the top's trunk skews and register spread (record Channel constraints against flat timing).
     - record Channel constraints against flat timing. In record Release run with the SRAM cluster at the west end flat setup passes, and flat hold reads -0.099 ns inside the channels on clk_fast to clk_half paths, about 0.1 ns worse than the channel's own run. The top delivers clk_half up to 0.161 ns after clk_fast at the channel's pins (fast corner, scripts/channel_pin_arrivals.tcl), and the channel's constraints now carry it as 0.25 ns of hold uncertainty on that pair (4c17096). Closed in record Release run with the top's pin skew in the channel's constraints: flat hold passes in both modes at both corners, and flat setup misses only where the channel's own run does
   * - F5
     - Both levels kept over a hundred antenna nets (channel 144, ratio up to 561; top 132, up to 890), because antenna repair on the global routes stopped on the overflow left over (GRT-0232) and the round after detailed routing was taken out.
     - medium
     - With the overflow removed, diodes go in on the global routes with a 20% margin on the ratio, and one round after detailed routing takes what is left.
     - channel sign-off of the clean-checkout run: 107 nets, since global routing kept overflow and detailed routing kept markers, so neither repair ran. Closed in record Release run with the SRAM cluster at the west end: the channel's three rounds after detailed routing leave 0 nets, and the top's ECO stage 0
   * - F6
     - The top's detailed routing converges slowly at one spot of the east column, (3030 to 3100, 600 to 660) um, where the estimator's record registers and multiplexer (a22oi and nand2 cells beside their scan flops) fill 80% of the rows after placement and 95% with the clock tree's leaf buffers, under the links' wires to the channels. The release run of 62d13fd stayed at 97 markers there from its tenth pass to its twelfth, at 3 to 6 minutes a pass, and was stopped; the run of adaa293 had 19 left after 16 passes.
     - medium
     - A partial blockage holds the spot to 55% of the rows during global placement, as the gap between the channel's SRAM rows is held (a9ba377). Detailed routing keeps its 64 passes, and up to three spot rounds take what they leave (ff6fd99). A lower density target for the whole top (0.624 in place of 0.714) did not thin the spot and cost 0.048 ns of setup; spot rounds after only 16 passes (adaa293) restarted the router's schedule and ended at 46 and 72 markers.
     - record Release run with the estimator spot held to 55%: the spot holds 41% of its rows placed and 49% with the tree in, and the release build of a9ba377 routes clean in its twelfth pass (20,788 to 9 markers in ten passes, then 0), so no spot round runs. Closed
   * - F7
     - The top's ECO stage converges slowly in the column after the estimator's job slots (P3). The repaired top routes clean in 22 passes, and the ECO stage's functional round (17 drivers over their margin, hold -0.238 ns at the fast corner, 158 antenna nets) kept 1,322 router markers after nine passes, at 2 to 10 minutes a pass, in one spot, (3000 to 3100, 950 to 1,050) um, where the register file fills 94 to 103% of the rows with the clock tree and the shift-mode hold buffers in. The round's legalization had moved 279 placed cells and the resized register flops up to 389 um.
     - high
     - The ECO rounds route with the route stage's 64 passes (30cd9cd), keep the placed cells locked while hold delay cells and diodes go in (3f79684), and leave a resized driver that would move more than 10 um in its cell, with a buffer halfway to its far loads (2891e92). A partial blockage that holds the register file's spot to 60% during global placement, as the estimator's spot is held (F6), leaves 53 to 63% of the spot's rows with the tree in on a scratch placement. It is not in the flow.
     - record ECO of the repaired top in the full column: with 2891e92 the functional round reached 0 markers in its 28th pass, after two hours, and 0 antenna nets after two antenna passes (602 markers after ten passes with 3f79684); the shift round routed clean, and the top's sign-off run, stopped after gatesim, failed grid, routing and LVS on drivers taken back with a wrong orientation, and electrical on one scan-enable net. The scratch placement's route had 19 markers after 17 passes, as the flow's had. Record Layout of the dropped-job repair, the top laid out again with P4: the column east of x 2,900 um holds 69% of its rows placed and 80% with the tree in, 90 to 103% in 50 um bins from y 800 to 1,250 um, so the slow ECO is not the register file's spot alone; detailed routing was clean in 17 passes, and the functional round (296 cells, 354 nets) routed clean in its 23rd pass after two hours and ten minutes, with 13 antenna nets left; the run was stopped in its first antenna pass (29 markers after six passes) so that the work could land. Record Layout and sign-off of the repaired design: the same round ran to its end (clean in its 23rd pass and after two antenna passes, 09:27 to 12:04), the shift round routed clean in 8 passes, and the top gives SIGNOFF PASS, 30 passed, with none of record 44's sign-off failures; the ECO stage took 3 h 26 min. Open: the column's capacity, which sets the stage's time
   * - F8
     - The top's GDS breaks the antenna rule on nets from the top into the channels, which sign-off passes. On the build of 7f80dbf, 13 such nets read over the limit (worst u_channel2/cfg_int_len[12], 483 on Metal4 against 200) on the GDS with the channels and SRAMs merged, with the kit's antenna deck counting on each layer only the diffusion that the metal up to that layer joins. check_antennas, which sign-off runs on each level's routed database, does not see the metal and gates inside the channels and SRAMs, and the kit's deck as it stands counts diffusion that only a higher metal joins. The channel had a diode beside the first gate of each input only.
     - high
     - Diodes beside every gate that a channel input drives and beside each SRAM input pin, at both levels, and at the top beside each channel input outside its halo (cb318f3); in the channel they go in after the route stage's repairs, which put delay cells on the inputs (f2b8423). The strict check of each level's GDS (scripts/antenna_strict.py) runs in make signoff, and make antenna-test shows it flagging a bare gate and a gate whose diffusion joins only through Metal5 (Physical design, section Antennas). Each input gate is legalized with three free sites on its west side, and its diode is fixed there while the other cells are legalized round the fixed gates (9470d0b).
     - record Antenna diodes and the strict GDS check: the channel's GDS passes alone in every run (0 gates over 200). With the channel's diodes placed before the hold repair, the top's route-stage GDS read 36 gates inside the channels over 220 (worst 410.8 on Metal3), each a delay cell or input buffer that the repair had put on an east input, and 281 gates of the top's own cells, which check_antennas sees and the ECO stage repairs (149 nets). With them placed after the repairs (run e), the channel signs off and its GDS passes alone, and the same route-stage DEF merged with that channel read 16 gates inside the channels over 220 (worst 486.2 on Metal3): legalization still moves 197 of 241 diodes over 20 um from their gates. Open: the top's final GDS with the diodes has not been checked; record Diodes beside their gates and clock branches on the routed wires: with 9470d0b, 231 of the 241 input gates of a scratch channel have a diode within 5 um (12 on the channel of record 47's run a), and record 47's top route-stage DEF streamed with that channel reads no gate inside the channels over 200; the top's final GDS has not been checked
   * - F9
     - The channel's ECO stage passes hold that sign-off fails. Its extraction took the LEF's resistance, where sign-off takes the rules' own, and read long nets slow: on the channel with the diodes of cb318f3 it read +0.313 ns from scan_in[3] into u_range_nco/stage_rate[59] and +0.045 ns into u_fold_bank/clear_address[3], where sign-off read -0.009 and -0.008 ns, and SIGNOFF FAIL rng_channel on slack.
     - medium
     - The stage extracts with the rules' resistance, as sign-off does (each of sign-off's 60 worst hold endpoints then read within 0.005 ns of sign-off), and puts a chain of delay cells in front of an endpoint that hold repair leaves, one for each 0.085 ns that it lacks, three at most, counted before any is inserted (3344a13).
     - record Antenna diodes and the strict GDS check: with the extraction alone, SIGNOFF PASS at hold +0.00006 ns (one delay cell on a path 0.191 ns short); with a cell added in each of three rounds, setup -0.033 ns at sign-off; with the cells counted from the shortfall, SIGNOFF PASS rng_channel, 29 passed, setup +0.052 ns, hold +0.035 ns (run d); the channel of f2b8423 gives SIGNOFF PASS, setup +0.133 ns, hold +0.028 ns (run e)
   * - P1
     - A read of an address that holds no register returns a channel register. After 0x00000012 is written to 0x0027 (AMBIGUITY of channel 2), a read of 0x0007 answers status 0x03 with data 0x00000012, and every address of 0x0004 to 0x000F and 0x0030 to 0x03FF answers with the channel register that address bits 5:3 minus 2 and bits 2:0 select. The register file loaded its read data with the global or the channel register and had no term for an address that is neither.
     - medium
     - The read data is zero unless the address hits a global or a channel register (Interface, section Register ring).
     - ring: every empty address up to 0x03FF and a sample of the empty predict windows, read with every channel register holding its own value. On the unmended RTL all 1,020 reads fail (read of 007: 000000a7, expected 00000000)
   * - P2
     - A core reset during the acknowledge clears the error and refused bits of the answer. A write to 0x0007 is answered 0x01 (done, no error) when rst_n falls about 20 to 50 ns after core_ack rises, and a refused write to a predict segment under delivery can be answered as done in the same way. The register file cleared both bits with its asynchronous reset while the ring segment's synchronizer could already hold the acknowledge, and the ring segment then took them asynchronously to ring_clk.
     - high
     - The error and refused bits have no reset, as the read data, and are loaded with the rising acknowledge, so they stay still while the ring segment may sample them (Top level, section Resets). The crossing entry that has the register file hold them while it acknowledges is then true.
     - resets: rst_n swept in 3 ns steps across a write and a read of 0x0007, and in 4 ns steps across a refused write. On the unmended RTL the answers to falls 103.5 to 148.5 ns after the last byte are 0x01, and 9 of the 36 refused-write steps fail
   * - P3
     - A channel's next estimator job shares the state of the job that is still finishing. With one channel at INT_LEN 1 and LOOP_LEN 523, the record of interval 0x0F comes out as a5580010 00000000 ffffad44 00000000 ff000000 ffffffad ffffffad 00003460, with the number, overrun flag and component sum of interval 0x10 and the sums of 0x0F. The estimator kept one set of job fields and one live bit per channel, while the channel's next job may start one idle cycle after the last request and the finish or an error answer of the previous job comes up to six cycles later. A later stat_bank_done overwrote the fields that the finish read, an error answer to the old job ended the new one, and a finish ended a newer job of the same channel.
     - high
     - A job that starts takes one of two job slots, which holds its fields until the record, and each request carries its slot through a five-stage tag pipeline to the select stage. An error answer drops only the job of its own request, a finish ends only its own job, and a dropped job's requests in flight lose their tag (Top level, sections Estimator and Readout).
     - jobs: LOOP_LEN 518 to 538 on one channel and a channel beside channel 3, at the ports. On the unmended RTL it fails 18 times, among them a record of interval 0x0018 at the finish of the job of 0x0017 (overrun 1/0, interval 24/23) and interval 0x001d reported twice. A job ended by the previous job's error answer cannot be told at the ports from one that started late and was refused, which the Interface allows below the 2,560-sample rule, so the run does not catch that effect alone
   * - P4
     - The reads of an estimator job dropped at a swap clear bins of the bank just filled. The channel refused a read only inside the window around a swap, and the estimator drops a job when the error answer comes back, four clk_quarter cycles after the request. Up to three later reads of the dropped job were decided after the window and accepted from the bank that had become idle at the swap, so they cleared bins that belonged to the next interval and counted toward its 256 reads. That interval's record came without the overrun flag and with wrong sums, and a bank could be marked clean with unread bins. It needs an interval below the 2,560-sample rule.
     - high
     - rng_fold_bank refuses every read of a bin other than 0 while the channel's last read was refused, so a dropped job's reads are refused up to the first read of the next job (Interface, section Channel operation).
     - jobs, last phase: channel 1 at LOOP_LEN 389 with a range rate of 2^56, so that every bin holds outputs, and the job of interval 0 refused at bins 189 and 190. On the unmended RTL the record of interval 1 comes without the overrun flag as a5400001 00000000 000baa34 00000000 00000000 fffffcbd 00000065 0003710c, where the documents give 000bd8fc in word 2 and fffffc8e 00000074 in words 5 and 6: bins 191 to 193 were cleared
