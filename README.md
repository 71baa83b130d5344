# Aragonite-RNG

Aragonite-RNG is the four-channel sequential-tone ranging correlator of a
ground-station ranging receiver, implemented in IHP SG13G2. Each of four
identical hardened channel partitions (`rng_channel`) mixes the 12-bit IF
stream to baseband with a predict-driven carrier NCO, decimates it by 2 with a
halfband filter, correlates it against a carrier-aided range-clock model and
folds it into 256-bin ping-pong SRAM banks. The top (`rng_top`) holds the
clock divider (clk_fast 180 MHz, clk_half 90 MHz, clk_quarter 45 MHz), the
predict table, the range-clock loop shared by the four channels, the
estimator that turns each completed bank into a range record, the result FIFO
and the register-ring segment.

![rng_top of the repaired design (record 46, make signoff of af7cf08), with the channels' GDS of that build and the SRAMs merged](runs/rng_top_layout.png)

The channel's layout picture, [runs/rng_channel_layout.png](runs/rng_channel_layout.png), is of main's channel (record 48, make signoff of 9470d0b, with each input gate's diode fixed beside it; drawn by flow/layout_picture.py); the top's picture above is of record 46, since no top with the diodes has reached its GDS.

**Status: main fixes each channel-input gate's antenna diode on sites made free beside the gate (9470d0b), and pads the top's clock branches at their heads on the routed wires in the ECO stage's functional round (e5ba403). The channel of 9470d0b, built from synthesis by `make signoff`, gives **SIGNOFF PASS rng_channel, 29 passed** (setup +0.090 ns slow, hold +0.031 ns fast, mutants 96.7% and 95.0%, record 48); the top has not been laid out with either change, and record 48 judges them there on scratch stages only. On a scratch channel of 9470d0b, 231 of the 241 gates on the input nets have a diode within 5 um of them (12 on the channel of record 47's run a), and record 47's top route-stage DEF streamed with that channel reads no gate inside the channels over 200 on the strict check (16 over 220 with run e's channel); on record 47's routed top the padding brings the clock branches' mean arrivals at the slow corner to 3.77 to 3.89 ns, from 3.14 to 3.87 ns, with the pads' nets unrouted. `make signoff` of 9470d0b from an empty build folder was cut at the end of the working window, so the top has still not been laid out with main's channel, and the strict check of the top's final GDS and the clock and spread reports of a padded top have not run (open items, signoff/pending). Record 46 (af7cf08, before the diodes) is the last build with SIGNOFF PASS at both levels, and release 1.0 stays the last tagged release.**

- **rng_channel of record 47, run e (f2b8423, main's channel before the diodes were fixed beside their gates):** **SIGNOFF PASS rng_channel, 29 passed**, setup +0.133 ns at the slow corner, hold +0.028 ns at the fast corner in both modes, mutants 96.7% and 95.0%, lines and branches 100% and 99.1%, IR drop 0.175%, power 36.93 mW, clock slew 86 ps, port skew 0.339 ns, cell area 503,685 um2; the strict check of its GDS passes (0 gates over 200).
- **rng_top of main:** not laid out (see above). Record 47's top (run a, cb318f3) routed clean in 34 passes with 45 gcells over after global routing in the east column; its ECO stage was still running when the record was written.

Record 46 (make signoff of af7cf08), the last sign-off of both levels:

- **rng_channel (record 46, make signoff of af7cf08, on the channel laid out in record 45 with the ECO stage of ef78c6f):** **SIGNOFF PASS rng_channel, 29 passed**, setup +0.141 ns at the slow corner, hold +0.005 ns at the fast corner in both modes, DRC 0, LVS clean, antennas 0, bench 17 of 17, gate-level runs 24 of 24, mutants 96.7% and 95.0%, IR drop 0.169%, power 36.91 mW.
- **rng_top (record 46, make signoff of af7cf08):** **SIGNOFF PASS rng_top, 30 passed**, setup +0.369 ns at the slow corner, hold +0.042 ns at the fast corner in both modes, DRC 0 (main rules), LVS clean, antennas 0, bench 17 of 17, gate-level runs 24 of 24, mutants 90.0% and 75.0%, IR drop 0.272%, power 157.17 mW. The run started at the top's ECO stage (the stages before it were up to date from record 45): its functional round routed clean in 23 passes and two antenna passes (09:27 to 12:04), its shift round in 8 passes (to 12:52), and sign-off ended at 13:17. The grid, routing, LVS and electrical failures of record 44's sign-off run do not recur (58f4dce, a34d121).
- **Flat timing and clocks (record 46):** flat timing across the hierarchy passes in both modes at both corners (setup +0.088 ns slow, hold +0.005 ns fast). At the slow corner the clock report fails on the skew within a domain (1.059 ns), the skew at crossing registers (0.882 ns) and the register-pair spread (0.982 ns), and the spread report reads 0.982 ns, each against 0.7 ns; the fast corner passes both.
- **Testbench and CI on the repaired RTL:** the bench passes 17 of 17 (twelve runs); the jobs run's last phase, the reads of a job dropped at a swap with a range NCO that steps one bin per output, fails on the RTL before P4. CI passed on a80c796, 702ddd9 and eed3a44 (record 45) and on af7cf08 (record 46).

The RTL was frozen at f8b537e (specification, section RTL freeze). The changes after it each have their reason in the design review: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (T1, 0f466a3); an address that holds no register reads zero, and the answer's error and refused bits have no reset, so a core reset during the acknowledge cannot change them (P1 and P2, c1065a4); the estimator's jobs take one of two job slots that carry their fields through the readout pipeline (P3, 9183e68); a channel refuses every read of a bin other than 0 after a refused read, up to the next read of bin 0, so the reads of a job dropped at a swap clear nothing (P4, a80c796). No ECO script or patch of an earlier layout was set aside: every layout is built by make from the RTL, with the flow's own ECO stages.

## Targets and results

Both columns come from `make signoff` of af7cf08 (record 46), with the sign-off command and the project's scripts run by make, in the build folder of record 45: the channel's stages and the top's stages up to detailed routing were up to date there and were not run again. The hand-off read-back ran on the same build after make. Release 1.0's figures (record 42, clean-checkout build of c578d35, the RTL before the repairs) are in that record and under the tag.

| Target | Limit | rng_channel (record 46, make signoff of af7cf08) | rng_top (record 46, make signoff of af7cf08) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| Testbench, RTL | pass | 17 of 17 | 17 of 17 |
| Gate-level runs, 3 random starts and all ones | pass | 24 of 24 | 24 of 24 |
| IF and bank throughput | 100% | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 99.1% | 99.2%, 98.3% |
| Mutants caught, all and control | 85% and 70% | 96.7%, 95.0% | 90.0%, 75.0% |
| Setup, slow corner, 5% OCV | 0 ns | +0.141 ns | +0.369 ns |
| Hold, every corner | 0 ns | +0.005 ns func fast, +0.005 ns shift fast | +0.042 ns func fast, +0.042 ns shift fast |
| Slew, capacitance | Liberty and SDC limits | passes | passes |
| Clock slew, typical | 150 ps | 86 ps | 99 ps |
| Port skew at port registers | each clock's own limit in signoff/ | passes; worst 0.343 ns (clk_half, limit 0.5 ns) | passes; worst 0.431 ns (test_clk in shift, limit 1.2 ns) |
| Skew within a domain, flat | 0.7 ns | | **1.059 ns slow (fails)**, 0.614 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | **0.882 ns slow (fails)**, 0.526 ns fast |
| Launch-to-capture spread, flat, register pairs (clock report) | 0.7 ns | | **0.982 ns slow (fails)**, 0.526 ns fast |
| Launch-to-capture spread, flat, every cross-ratio endpoint (spread report) | 0.7 ns | | **0.982 ns slow (fails)**, 0.526 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns (plan) | | 3.511 and 0.650 ns slow; 1.620 and 0.382 ns fast |
| Flat timing across the hierarchy | 0 ns | | FLAT PASS in both modes at both corners: setup +0.088 ns slow, hold +0.005 ns fast |
| Crossings | pass | passes | passes |
| Router check | 0 | 0 | 0 |
| DRC deck | clean | 0 | 0 (main rules) |
| LVS | clean | clean | clean |
| Antennas | 0 | 0 | 0 |
| Antenna rule on the merged GDS (the project's strict check; design review F8) | no gate over 200 (220 may stand) | not run on this build; record 47's channel (run e, f2b8423): 0 gates over 200; main's channel (record 48, make signoff of 9470d0b): ANTENNA PASS, 0 over 220, 2 between 200 and 220 (worst 203.5 on Metal3, which may stand) | the GDS of the build of 7f80dbf: 13 nets over, worst 483 on Metal4; main: not checked (open items) |
| Static IR drop | 1.5% per level, 3% summed | 0.169% | 0.272%; sum 0.441% VDD, 0.396% VSS |
| Power on the workload | | 36.91 mW | 157.17 mW |
| Scan shift, all chains | pass | 4 chains pass | 20 chains pass |
| Four-state check after reset | pass | | passes |
| Floorplan and scan check | 56% | passes, 58.6% of rows | passes, 57.2% of spine and column rows |
| Hand-off views read back | pass | | HANDOFF PASS, 143 items; model within 0.028 ns of flat timing |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,419 um2 (passes) | 5,761,111 um2 (passes) |
| Cell area, routed | | 497,893 um2 | 449,968 um2 |

## Closed
- The channel's hold at sign-off after the diodes went in (design review F9): SIGNOFF FAIL rng_channel at hold -0.009 ns in record 47's run a (cb318f3); with the ECO stage's extraction on the rules' resistance and delay cells counted from the shortfall (3344a13), SIGNOFF PASS in runs d and e (hold +0.035 and +0.028 ns).

Closed in record 46:
- The repaired top (design review P1 to P4) is signed off: `make signoff` of af7cf08 gives SIGNOFF PASS rng_top, 30 passed, and SIGNOFF PASS rng_channel, 29 passed, with flat timing, scan shift, the four-state check, the IR split and both floorplan checks passing on the same build. The top's ECO stage ran to its end (functional round clean in 23 passes and two antenna passes, shift round clean in 8), and the grid, routing, LVS and electrical failures of record 44's sign-off run do not recur with the fixes of 58f4dce (orientation of drivers taken back) and a34d121 (grouping of the static scan nets).
- The top's functional-mode scan data paths that global routing read short in record 45 (clk_fast -0.356 ns, clk_quarter -0.508 ns) pass at sign-off: the top's setup is +0.369 ns at the slow corner.

Closed in record 45:
- The reads of an estimator job dropped at a swap cleared bins of the bank just filled, so the next interval's record came without the overrun flag and with wrong sums (design review P4). The channel now refuses them (a80c796); the jobs run's last phase, with a range NCO that steps one bin per output, fails on the previous RTL (ace572d).
- `make signoff` could pass on an earlier run's files when this run's build failed. It now removes every file that a verdict is read from before it starts, and fails a verdict whose file is older than its start stamp (0681db6); record 45 shows it failing, with exit status 2, when both levels' synthesis fails in a folder that holds passing logs.
- The channel with the repairs of P1 to P4 gives SIGNOFF PASS rng_channel, 29 passed, in make signoff of ef78c6f: its ECO stage puts a repeater beside each weak driver on a failing setup path before it sizes cells (ef78c6f), where sizing alone left setup at -0.213 ns at sign-off.
- The top's route stage's checksum now lists flow/eco_routing.tcl, which it sources (761f43c).

Closed in record 44:
- The repaired top's ECO stage did not finish in the full column (design review F7, partly). With 64 passes, locked placed cells and far-moving resized drivers left in place (30cd9cd, 3f79684, 2891e92) its functional round routes clean in 28 passes and takes the antenna nets from 158 to 0, and the shift round routes clean; the stage ends and the top's GDS is written. Its sign-off failures are open items.

Closed in record 43:
- A read of an address that holds no register returned a channel register (design review P1). It now reads zero; the ring run reads every empty address up to 0x3FF and a sample of the empty predict windows, and fails on the previous RTL (c1065a4).
- A core reset during the acknowledge could turn an error or refused answer into done (design review P2). The two bits now have no reset; the resets run sweeps rst_n across such accesses and fails on the previous RTL (c1065a4).
- A channel's next estimator job shared the fields and live bit of the job still finishing, so records carried the next interval's header, intervals were reported twice, and jobs were ended by another job's finish or error answer (design review P3). Jobs now take one of two job slots, tagged through the readout pipeline; the jobs run (LOOP_LEN 518 to 538 on one channel, and a channel beside channel 3) fails 18 times on the previous RTL (9183e68).
- `make signoff` ignored the exit status of every check and ended with success. It now goes on past a failed check, prints one line for each of its 16 verdicts and exits non-zero unless all pass (17d4e80); in record 43 it printed the failures of a top that did not route and exited 2. It also runs the IR split (ac9f2e6), which release 1.0 ran by hand.
- The Interface and the specification: three statements corrected (the Gray-to-binary rule, the predict table's address map, the window of refused bank reads) and seven gaps closed (5f97b43).

Closed in record 42:
- Both levels give SIGNOFF PASS from one clean-checkout `make signoff` (c578d35, 113 minutes), with flat timing, scan shift, the four-state check, the floorplan checks, the IR split and the hand-off read-back passing on the same build.
- The top's slew and capacitance after the ECO's diodes (record 41): with the shift round's repair (ad6171b) and the buffer of scan_en at its far loads' centroid (6ae2ba1), the electrical check passes at both modes and all corners; the worst slew is 0.281 ns on an SRAM data pin against 0.595 ns.
- The slow-corner crossing skew, register-pair spread and mismatch of the clock report pass in this build (0.674, 0.642 and 0.310 ns); the skew within a domain does not (open items).

Closed in record 41:
- The top's slow detailed routing at the estimator spot of the east column (design review F6, records 39 and 40): the partial blockage of a9ba377 holds the spot to 55% during global placement, and the release build's detailed routing is clean in its twelfth pass, with no spot round.
- A release build of the top with the passing channel ran to its sign-off: the build of a9ba377, where only the electrical check failed (closed in record 42).

Closed in record 40:
- The channel's slack in a release build (record 39: setup -0.052 ns, hold -0.008 ns): the clean-checkout build of adaa293, with the channel's ECO stage of 1e77142, gives SIGNOFF PASS rng_channel, 29 passed. Its pending row is removed.
- Flat timing with a passing channel: the probe of record 40 passes in both modes at both corners. Its pending row is removed. The release build of record 41 passes flat timing with its own channel and top.

Closed in record 39:
- Flat hold inside the channels (record 38: -0.099 ns fast, -0.037 ns slow, on clk_fast to clk_half paths): the channel's constraints carry the top's skew between its clk_fast and clk_half pins as 0.25 ns of hold uncertainty (4c17096, design review F4), read with scripts/channel_pin_arrivals.tcl. Flat hold passes in both modes at both corners in the release build.
- The top's gate-level runs (tool row since record 20; 4 of 22 in record 38): the top's sign-off simulates each channel as its final netlist (24ca586, design review G1), and the release build passes 22 of 22. The 'tool:' row is removed.
- The top's LVS: it passes in the release build with the channel not yet signed off.
- The channel's last setup and hold misses, on a scratch channel: the channel's ECO stage (1e77142), run as make runs it on a release build's routed channel, gives SIGNOFF PASS. Setup passes with it in the release build of 62d13fd; hold there still misses on one port path, which 1e77142 covers.

Closed in record 38:
- The channel's routing, DRC (154 before), LVS (27 shorts), antennas (125 nets), clock slew (165.7 ps) and setup (-0.677 ns) misses of record 36, in a release build: the SRAM cluster at the west end (5e38b36) and up to three antenna rounds after detailed routing (3c7c1e4). Their pending rows are removed.
- The top's DRC in the channel strips (616 violations, record 37): 0 with the new channel.
- The top's route stage no longer runs an antenna round after detailed routing. It cost about an hour and its route was not kept in record 36. The ECO stage repairs antennas instead (93 nets to 0 here). The top's detailed routing took 15 passes at twelve threads, 1 hour 16 minutes (39 passes at eight threads, about three hours, in record 36).

Closed in record 37:
- rng_top hold, slew, capacitance and antennas: the ECO stage on the routed database (144da36), run by make.
- The router's DRT-1010 on a routed database read back: its cause is the extraction in the same session, which the ECO stage avoids by extracting in a session of its own.

Closed earlier:
- rng_channel electrical checks (record 36) (capacitance 333.7 fF before) and its clk_half port skew (0.533 ns before) pass; its setup miss fell from -1.247 to -0.677 ns with the registered forwarding match, but stays open.
- rng_top (record 36): the rec_data output hold against rec_clk (delay cells ahead of the port buffers), the shift-mode hold from the ring segment into the register file (hold stage before routing), the FIFO SRAM hold, the lockup latch's clock slew (its clock pin on a leaf or a repeater) and the capacitance on u_register_file pass at sign-off; the top's clocks check passes.
- The top routes on the outline of design review F1: with the column SRAMs turned a quarter, global routing leaves no overflow (records 30 and 32), and detailed routing reaches 0 markers (scratch builds of records 32 and 33, and the release build of record 34 in 22 passes, where sign-off's routing check passes).
- The channel's fanout misses at gated clock roots and its SRAM clock-pin slew (record 32, a3ad279).
- The top's setup miss on epoch_held into clk_quarter, by a proved multicycle exception (record 30 against 32).
- The faults of the top's hand-off timing model (record 31); on the release build of the new outline `make handoff-check` passes 143 checks, the model within 0.025 ns of flat timing (record 34).
- The top's supply-join DRC errors (TM1.a, TV1) and most of its antenna nets (record 33).
- The top's crossings into scan_out: the ring flops now sit inside a clk_quarter run of a chain, and crossings passes (record 34 with bf0b7b1).
- The top's scan_en fanout slew and its bare clk_fast pin: both pass at sign-off (record 34).
- The top's shift-mode output hold on rec_clk and its removal miss of record 33 pass (record 34).
- The top's floorplan check: the turned SRAMs stand against the site-snapped core edge, and the check passes 50 of 50 items on the release placement (record 34, 33d79b8).
- The top's bound from rst_n to the clk_quarter reset synchronizer: with the synchronizer fixed beside the pin it reads +0.478 ns at global route, against -0.416 ns with the synchronizer in the column, and the top's setup passes in every mode at sign-off (record 34).
- The bench's record monitor judged a rec_clk period before reset had acted, which stopped every gate-level run of the top's final netlist in record 33 at 13.9 ns; it now counts periods from reset on, and its self-test (scripts/monitor_check.sh, in `make ci`) fails on the previous monitor. The final netlist now fails only as the synthesized one does, under the tool limit (record 34).

## Open items

- **Antennas in the top's GDS (design review F8, signoff/pending antenna_gds).** The top's GDS of the build of 7f80dbf broke the antenna rule on 13 nets from the top into the channels (worst u_channel2/cfg_int_len[12], 483 on Metal4 against 200); sign-off's check_antennas does not see the metal and gates inside the channels and SRAMs. Main places diodes beside every gate that a channel input drives and beside each SRAM input at both levels, and runs the strict check of each level's GDS in make signoff. The channel's GDS passes it alone in every run of record 47 (0 gates over 200), but only the top's metal can break it on the channel's inputs. The top of record 47's run a, whose channel placed its diodes before its hold repair, read 36 gates inside the channels over 220 on its route-stage GDS (worst 410.8 on Metal3), each a delay cell or input buffer that the repair put on an east input; with main's channel GDS merged into the same route-stage DEF (run top-e) 16 gates inside the channels stay over 220 (worst 486.2 on Metal3, u_channel2), against 36 (worst 410.8) with run a's channel, since legalization still leaves 197 of the 241 input-net gates without a diode within 20 um. Main (9470d0b) makes three free sites on each input gate's west side and fixes its diode there: on a scratch channel of record 48, 231 of the 241 input gates of the finished database have a diode within 5 um (farthest 12.0 um), against 12 on the channel of record 47's run a, and record 47's top route-stage DEF streamed with that channel reads no gate inside the channels over 200 (run top-f; the top's own 281 gates over 220 are those that its ECO stage repairs). The top's final GDS with the diodes has not been checked: a top layout takes about six hours at this density (design review F7), and the make signoff of 9470d0b was cut (record 48).
- **Top clocks at the slow corner (design review F3).** In the build of the repaired design (record 46) the clock report fails at the slow corner on the skew within a domain, 1.059 ns, the skew at crossing registers, 0.882 ns (clk_fast to clk_quarter at the top, u_station_time's epoch_held to epoch_count, which passed at 0.674 ns in release 1.0), and the register-pair spread, 0.982 ns (clk_quarter to clk_half, u_range_loop's rate_value into u_channel0's loop_rate_captured), each against 0.7 ns; insertion after the root gates 3.511 ns against the plan's 3.0 ns and mismatch 0.650 ns against 0.35 ns. The fast corner passes (0.614, 0.526 and 0.526 ns), with a mismatch of 0.382 ns over the plan's budget. Release 1.0 failed on the skew within a domain only (0.932 ns, record 42), and the best figure of any routed build is 0.920 ns (record 41); three routed release builds with different trees and floorplans missed it before (1.176 ns, record Closure on the turned column; 1.086 ns, record Release run with registered forwarding; 0.839 ns, record 38). What limits it is the insertion: about 2 ns of it lies inside the channel, from its clock pins on the west edge along its 2.86 mm length, and the SDC's 5% derates turn 3.4 ns of unshared tree into about 0.34 ns of spread before any mismatch; the repaired top adds a fuller east column, whose tree carries the ECO stage's hold buffers and diodes. Design review F3 names the next step, the divided clocks gated inside each partition, which changes the architecture and needs its own review. On record 47's routed top the column's trunks and gated trees, routed through its full rows, arrive 0.4 to 0.6 ns later than the tree stage's estimate, which had balanced every branch to 3.295 ns; the spine's taps and the channels' clk_fast and clk_half legs stay where the tree stage put them (record 48). Main (e5ba403) pads every early branch at its head in the ECO stage's functional round, on that round's extraction, up to the latest branch of more than one sink; on that routed top the branch means at the slow corner go from 3.14 to 3.87 ns to 3.77 to 3.89 ns with the pads' nets unrouted. The clock and spread reports have not run on a padded top (record 48).
- **The spread report at the slow corner**: 0.982 ns in record 46, in classes (b) setup and hold (channel to top), (c) setup (top to channel, worst), (d) hold (u_station_time at the top, 0.882 ns) and (e) setup (soft reset into the channels' reset synchronizers, 0.778 ns). Release 1.0 read 0.990 ns in class (b) setup only (record 42); the best slow figure was 0.813 ns (record 39). The fast corner passes (0.526 ns).
- **The east column is full, and the top's ECO stage takes hours (design review F7).** The estimator's job slots (P3) filled the east column: east of x 2,900 um the cells take 69% of the rows once placed and 80% with the tree in, 90 to 103% in 50 um bins from y 800 to 1,250 um (record 45). The top's ECO stage took 3 h 26 min in record 46 (functional round 2 h 10 min of detailed routing and 27 min of antenna passes, shift round 47 min), so a build from an empty folder (channel, top to detailed routing, ECO stage, sign-off) runs longer than a six-hour working window, and no clean-checkout release run of the repaired design has been made. A lasting fix needs room for the column's logic, for example rows in the plain channels between the strips, since the outline goal leaves under 1% of the die to widen the column; that is a floorplan change with a layout run of its own.
- The jobs run's swap reads phase covers one case, a job refused at bins 189 and 190 at a swap whose m_end is even, on channels 1 and 0 with no other channel busy; the odd m_end case is not driven. It runs on the constant sample, so a cleared bin shows in sum_i but a sum moved to another bin shows only in the folds, and it accepts a record of interval 1 that carries the overrun flag.
- The jobs run cannot show at the ports a job ended by the error answer of the job before it: below the 2,560-sample rule the Interface lets the job after a dropped one start at any cycle, so that job's record is not required. Its second part (a channel beside channel 3) catches the fault of P3 only for the stimulus timing that was chosen, three times in 32 intervals on the previous RTL.
- The top's mutants in CI of 702ddd9 and of eed3a44 and in the sign-off run of record 46: 90.0% of all and 75.0% of control mutants caught (bar 70%). Survivors: a stuck done_pending in rng_fold_bank, the booth multiplier's product without reset, rst_ring_n stuck at 1 into the register file, the carrier NCO's second_commit and the range NCO's late_ready without reset, a reset synchronizer's scan_mode select, the clock divider's half_enable stuck at 1, and a dump_valid stuck at 0 in the estimator's component sum. No better test was written for them; they stand as found.
- The channel's constraints give clk_quarter to clk_half the plain 0.05 ns of hold uncertainty, where the top's pins put up to 0.105 ns of skew on that pair at the fast corner (record 39). Its paths are the east inputs, which the route stage repairs with 0.35 ns more, and flat hold passes on them; the SDC does not yet carry it.
- The route stage reads one extraction set at both corners, while sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the extracted capacitance. The channel's ECO stage reads its own extraction scaled that way, with the rules' resistance as sign-off takes it (design review F9); the route stage and the top's ECO stage do not scale. The channel's route and finishing stages still extract with the LEF's resistance, and the channel's timing views come from the finishing stage's extraction; record 47 read hold paths up to 0.32 ns longer with it than sign-off does.
- Slack margins are thin: in record 46 the channel's setup is +0.141 ns and its hold +0.005 ns, the top's hold +0.042 ns, and flat hold +0.005 ns (clk_half inside the channels) in both modes at the fast corner; main's channel reads setup +0.133 ns and hold +0.028 ns (record 47).
- The channel's place stage is not repeatable to the byte: the release build's placement differs from that of record 41, with the same files, in the detailed placer's mirroring (one log line, 5.3 um of wire).
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size); with the repairs, 4 x 25,517 + 15,504 (record 46).
- Mutant survivors in the channel: 1 of 30 and 1 of 20 control mutants in CI of eed3a44 and in the sign-off run of record 46, whose channel bench has the jobs run (96.7% and 95.0% caught): u_reset_sync_quarter.stage1 without reset, and one inverted phase term of the carrier word strobe (record 24 for the method). The two rng_fold_bank survivors of CI of 702ddd9 (the refusal kept up for bin 0 too, and refused reads accepted) are caught by the jobs run on channel 0.

## Release

**Release 1.0** is tagged `release-1.0`: commit c578d35, on which the clean-checkout `make signoff` of record 42 ran (19:35 to about 21:39, 113 minutes, into an empty build folder), with one commit on top of it that adds record 42 and its documents (README, runs table, design review, signoff/pending, layout pictures, runs/signoff.csv) and changes no design, constraint or flow file.

- Signed off: SIGNOFF PASS rng_channel (29 passed) and SIGNOFF PASS rng_top (30 passed) from that run; flat timing, scan shift, the four-state check, the floorplan and scan checks, the IR split and the hand-off read-back pass on the same build.
- Not signed off, in signoff/pending: the clock report and the spread report at the slow corner (0.932 ns skew within a domain, 0.990 ns spread, against 0.7 ns).
- Record 42 holds that build's figures and layout pictures; the tag holds its runs/signoff.csv and pictures. `make handoff` builds the integrator's views into build/handoff/ (Integration notes).
- Earlier candidates: the release build of a9ba377 (record 41) failed the top's electrical check; those of ed61523 and ad6171b were stopped in the top's route stage.
- After release 1.0 main holds the repairs of design review P1 to P4, the new `make signoff` target and its start stamp, the route-stage changes of record 43, the ECO-stage changes of records 44 and 45 and the tree stage's grouping of the static scan nets (record 45). Both levels of af7cf08 give SIGNOFF PASS in `make signoff` (record 46), in a build folder kept from record 45, not from a clean checkout; they are not tagged as a release, because no clean-checkout `make signoff` of them has run (open items: the east column).

## Using the repository

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

Test command (run by CI through `.ci/run`):

    make ci

Build targets: `make channel-place` and `make top-place` (placement, timing
reports and floorplan checks), `make channel-final` and `make top-final`
(GDS), `make channel-views` (the channel's abstract and timing views),
`make handoff` (GDS, LEF, Liberty at each corner, netlists, SPEF and SDC in
build/handoff/; `make handoff-check` reads them back), and `make signoff`, which builds both levels from a clean
checkout to GDS, runs the sign-off command and the project's own
scripts (among them the strict antenna check of each level's GDS,
scripts/antenna_strict.py, whose own test `make antenna-test` is part of
`make ci`) past any failed check, prints one line for each verdict and exits
with a non-zero status unless every one is a pass. The build folder `build/` is not part of the repository.

## Documents

The documents in doc/ are reStructuredText: Aragonite-RNG specification,
Interface, Channel partition, Top level, Physical design, Verification,
Sign-off, Integration notes and Design review.
