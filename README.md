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

![rng_top of the release build (record 36, 1385a19), with the channels' GDS and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the release run (record 36, 222dd00)](runs/rng_channel_layout.png)

**Status: not signed off.** The release run of this session (record 36-release-registered-forwarding) ran `make signoff` from a clean checkout at 222dd00 with the top's flow commits up to 1385a19. rng_channel, with the fold bank's forwarding match registered a cycle ahead, gives SIGNOFF OPEN with 23 checks passing: setup -0.677 ns (was -1.247), hold -0.168 ns func and -0.127 ns shift (were -0.354 and -0.206), electrical and port skew pass, clock slew 165.7 ps, and the routing spot at the fold bank remains (1,134 router markers, DRC 154, LVS 27 shorts, 125 antenna nets). The top routed clean in 39 passes with the new shift-mode hold stage, record-port delay cells and antenna repair on the global routes; its antenna round was not kept. Its sign-off gives SIGNOFF FAIL with 22 checks passing: the failed item is the clocks row in pending, under which nothing fails any longer (removed after the run). Setup passes in every mode, hold misses by -0.014 ns on 6 scan endpoints, the clocks pass, and the open items are two slews and two capacitances, 102 antenna nets, DRC and LVS inside the channels, the gate-level tool limit and levels. The project's scripts: scan shift of all 20 chains, the four-state check and both floorplan checks pass; flat timing (setup -0.676 ns in the fold bank, hold -0.097 ns), the slow clock report and the slow spread report (1.086 ns) fail. `make handoff-check` was not run on this build. No stage repairs the routed database: the router stops with DRT-1010 on its own wires read back (record 35).

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- 36 is this session's release run (record 36-release-registered-forwarding): a clean clone built from 222dd00, with the top's script commits up to 1385a19; rng_channel's sign-off on its databases with the pending rows of 583ca21, rng_top's sign-off and the project's scripts as `make signoff` ran them. Every figure in the rng_channel and the first rng_top column comes from it; the outline figures are those of the unchanged floorplans (record 34).
- 33 is the sign-off of a scratch top on the turned column (floorplan of a3ad279, clock trees of record 27, channel views of record 27 at 819d8a6), with the project's scripts on its netlist and SPEF, kept for comparison.

| Target | Limit | rng_channel (record 36, 222dd00) | rng_top (record 36, release build at 1385a19) | rng_top (record 33, scratch build of a3ad279's floorplan, previous trees) |
|---|---|---|---|---|
| Testbench, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 3 of 22 (the tool limit on both netlists) | 2 of 22 (tool limit; final netlist stopped by the bench's monitor) |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 99.0%, 97.8% | passes |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 86.7%, 75.0% | passes |
| Setup, slow corner, 5% OCV | 0 ns | -0.677 ns (3 endpoints, fold bank saturation path) | passes in every mode (0.000 ns) | passes in every mode |
| Hold, every corner | 0 ns | -0.168 ns func fast (47 endpoints), -0.127 ns shift (46) | -0.014 ns func and shift fast (6 scan endpoints, epoch_count into the estimator) | -0.052 ns func fast; output hold -0.518 ns in shift |
| Slew, capacitance | Liberty and SDC limits | passes (294.8 fF worst) | slew 2.718 ns on 2 pins (limit 2.507), 317.3 fF on 2 register outputs | 2.734 ns on 9 scan_en fanout pins (limit 2.507) |
| Clock slew, typical | 150 ps | 165.7 ps (8 pins) | passes | 156 ps (1 lockup latch) |
| Port skew | 0.5 ns | passes (0.445 ns, clk_half) | passes (0.116 ns worst in func, slow) | |
| Skew within a domain, flat | 0.7 ns | 1.042 ns inside the channel | 1.054 ns slow, 0.545 ns fast | 1.218 ns slow, 0.615 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | 0.801 ns slow, 0.518 ns fast | 1.211 ns slow, 0.437 ns fast |
| Launch-to-capture spread, flat | 0.7 ns | | 1.086 ns slow, 0.517 ns fast | 1.251 ns slow, 0.443 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | 3.413 and 0.764 ns (slow); mismatch 0.374 ns fast | 3.550 and 0.925 ns (slow) |
| Flat timing across the hierarchy | 0 ns | | setup -0.676 ns (fold bank); hold -0.097 ns (func fast), -0.093 ns (shift fast) | setup -0.847 ns (fold bank); hold -0.052 ns (func), -0.204 ns (shift) |
| Crossings | pass | passes | passes | fails: two ring signals reach scan_out |
| Router check | 0 | 1,134 router markers; 1,093 rule markers, 568 shorts | 0 markers after 39 passes | 0 markers |
| DRC deck | clean | 154 | 616, in the channel strips | 668, inside the merged channels |
| LVS | clean | 27 shorts | top compares, channel not clean | top compares, channel not clean |
| Antennas | 0 | 125 nets | 102 nets (round not kept) | 12 nets |
| Static IR drop | 1.5% per level | 0.318% | 0.262% VDD, 0.285% VSS | passes |
| Power on the workload | | 35.94 mW | 153.19 mW | |
| Scan shift, all chains | pass | 4 chains pass | 20 chains pass | |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,400 um2 (passes) | 5,761,100 um2 (passes) | 5,761,100 um2 |
| Starting utilization | 56% | 58.9% of the freeze's rows (record 34) | 55.3% (record 34); floorplan checks pass in record 36 | 55.2% (0.30 um SRAM overhang) |

## Closed in this release

Closed in this session (record 36):
- rng_channel electrical checks (capacitance 333.7 fF before) and its clk_half port skew (0.533 ns before) pass; its setup miss fell from -1.247 to -0.677 ns with the registered forwarding match, but stays open.
- rng_top: the rec_data output hold against rec_clk (delay cells ahead of the port buffers), the shift-mode hold from the ring segment into the register file (hold stage before routing), the FIFO SRAM hold, the lockup latch's clock slew (its clock pin on a leaf or a repeater) and the capacitance on u_register_file pass at sign-off; the top's clocks check passes.

Closed earlier:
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

- rng_channel routing: 1,134 router markers, 154 DRC and 27 LVS shorts at the fold bank's logic between the SRAM rows (x 1,850 to 2,000 um). Five attempts have missed, the last the registered forwarding match (records 35 and 36).
- rng_channel timing: setup -0.677 ns from the registered select through the adder and saturation flag into stat_saturated, and hold misses from scan_in[1] into the halfband (-0.168 ns) and in shift (-0.127 ns) (record 36).
- rng_channel clocks: clock slew 165.7 ps on the readout address registers; 125 antenna nets (record 36).
- rng_top hold: -0.014 ns on 6 scan endpoints at the fast corner (record 36); the rec_data, ring segment and FIFO misses of record 34 pass.
- rng_top antennas: 102 nets; the antenna round after detailed routing restarts its routing from about 10,000 markers even with the fill placed at finishing, and was not kept (record 36).
- rng_top electrical: slew 2.718 ns on a boundary diode's net and capacitance 317.3 fF on two link register outputs (record 36); the lockup latch's clock slew passes.
- Top clocks at the slow corner (record 36): spread 1.086 ns, domain skew up to 1.054 ns and crossing skew 0.801 ns against 0.7 ns; insertion after the root gates 3.413 ns against 3.0 and mismatch 0.764 ns against 0.35; the fast corner passes the limits (its mismatch, 0.374 ns, is over the plan's budget).
- rng_top DRC and LVS: 616 DRC violations, the locations listed in the channel strips, and LVS cannot show the channel macro clean while its own run is open (record 36).
- Flat timing across the hierarchy (record 36): setup -0.676 ns in the channels' fold bank, hold -0.097 ns (func, fast) and -0.093 ns (shift, fast); shift at the slow corner passes.
- The spread report fails at the slow corner, 1.086 ns against 0.7 ns, and passes at the fast corner, 0.517 ns (record 36).
- No ECO stage: the router refuses a routed database that is read back (DRT-1010 on segments that end at a pin with a zero extension; removing the named nets' wires found 18 to 20 more each attempt, records 25 and 35). Shift-mode hold is repaired before routing instead.
- rng_top gate-level runs from random starts: a tool limit on both netlists (records 20 and 34; 3 of 22 items pass in record 36, with the same failures); the channel's own gate-level runs (22 of 22, record 36) stand in.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

Release 1.0 is the commit that carries this README. `make signoff` of record 36 ran on a clean clone started at 222dd00, restarted in the same folder at cb49b35 and f82aee6 for their make rules, with the top's script commits up to 1385a19 pulled in before the top reached the stages that read them; it ran to its end. The channel's sign-off was run again on the same databases with the pending rows of 583ca21 (SIGNOFF OPEN, 23 passed). The top's sign-off in the run gave SIGNOFF FAIL, 22 passed, on its stale clocks row, which was removed afterwards; the other top rows were rewritten from that run. The commits after 1385a19 change pending rows, documents, records and pictures, and no stage's inputs. Nothing is signed off, and every miss stands in signoff/pending.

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
checkout to GDS and runs the sign-off command and the project's own
scripts. The build folder `build/` is not part of the repository.

## Documents

The documents in doc/ are reStructuredText: Aragonite-RNG specification,
Interface, Channel partition, Top level, Physical design, Verification,
Sign-off, Integration notes and Design review.
