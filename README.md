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

![rng_top of the release build (record 34, 33d79b8), with the channels' GDS and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the release run (record 32, a3ad279)](runs/rng_channel_layout.png)

**Status: not signed off.** The release run of this session (record 34-closure-turned-column) ran `make signoff` from a clean checkout. rng_channel was built at a97f0f0 (its stages are unchanged since a3ad279); its sign-off gives SIGNOFF OPEN with 22 checks passing and the figures of record 32, every miss in signoff/pending. The top was rebuilt in the same folder at 33d79b8. It routes clean in 22 passes, and its setup passes in every mode. Its antenna round (162 nets) was stopped for time and the build continued from the route before it. Its sign-off gives SIGNOFF FAIL, with 20 checks passing: the failed item was a pending row with nothing under it, and bf0b7b1 removes that row together with a crossing entry that had come to match nothing (both then pass on the same build). The open items are hold on the record and ring ports, the slow-corner clock spread, antennas, DRC and LVS inside the channels, one capacitance, one clock slew and the gate-level tool limit. The project's scripts ran on the release build: scan shift of all 20 chains, the four-state check, both floorplan checks and the IR split pass; flat timing, the slow-corner clock report and the slow-corner spread report fail (signoff/pending). `make handoff-check` on the release build gives HANDOFF PASS (143 checks, the model within 0.025 ns of flat timing).

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- 34 is this session's release run: rng_channel's sign-off repeats record 32 exactly, on databases built again from a clean checkout; the top at 33d79b8 routed clean, its antenna round was stopped for time, and its sign-off and the project's scripts ran on it.
- 32 is the previous release run: rng_channel built at a3ad279, its sign-off run at f7e5c6e on those databases.
- 33 is the sign-off of a scratch top on the turned column (floorplan of a3ad279, clock trees of record 27, channel views of record 27 at 819d8a6), with the project's scripts on its netlist and SPEF.

| Target | Limit | rng_channel (records 32 and 34, a3ad279 and a97f0f0) | rng_top (record 34, release build at 33d79b8) | rng_top (record 33, scratch build of a3ad279's floorplan, previous trees) |
|---|---|---|---|---|
| Testbench, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 3 of 22 (the tool limit on both netlists) | 2 of 22 (tool limit; final netlist stopped by the bench's monitor) |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 99.0%, 97.8% | passes |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 86.7%, 75.0% | passes |
| Setup, slow corner, 5% OCV | 0 ns | -1.247 ns (35 endpoints, fold bank) | passes in every mode (0.000 ns) | passes in every mode |
| Hold, every corner | 0 ns | -0.354 ns func fast (72 endpoints), -0.206 ns shift | func: rec_data output hold -0.102 ns (slow), -0.008 ns into the FIFO SRAM (fast); shift: -0.120 ns ring segment into register file (fast) | -0.052 ns func fast; output hold -0.518 ns in shift |
| Slew, capacitance | Liberty and SDC limits | 333.7 fF on 2 buffers (limit 300) | 309.2 fF on 1 register output | 2.734 ns on 9 scan_en fanout pins (limit 2.507) |
| Clock slew, typical | 150 ps | 271 ps (8 pins) | 201 ps (1 lockup latch) | 156 ps (1 lockup latch) |
| Port skew | 0.5 ns | 0.533 ns (clk_half) | 0.473 ns | |
| Skew within a domain, flat | 0.7 ns | 1.042 ns inside the channel | 1.196 ns slow, 0.635 ns fast | 1.218 ns slow, 0.615 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | 1.016 ns slow, 0.641 ns fast | 1.211 ns slow, 0.437 ns fast |
| Launch-to-capture spread, flat | 0.7 ns | | 1.176 ns slow, 0.616 ns fast | 1.251 ns slow, 0.443 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | 3.547 and 0.842 ns (slow) | 3.550 and 0.925 ns (slow) |
| Flat timing across the hierarchy | 0 ns | | setup -1.246 ns (fold bank); hold -0.102 ns (func slow, rec_data), -0.156 ns (func fast) and -0.153 ns (shift fast) in the halfbands | setup -0.847 ns (fold bank); hold -0.052 ns (func), -0.204 ns (shift) |
| Crossings | pass | passes | passes (with bf0b7b1's configuration) | fails: two ring signals reach scan_out |
| Router check | 0 | 1,285 markers, 612 shorts | 0 markers, clean | 0 markers |
| DRC deck | clean | 188 | 752, inside the merged channels | 668, inside the merged channels |
| LVS | clean | 35 shorts | top compares, channel not clean | top compares, channel not clean |
| Antennas | 0 | 134 nets | 162 nets (antenna round stopped for time) | 12 nets |
| Static IR drop | 1.5% per level | 0.329% | 0.28%; both levels 0.593% (VDD) | passes |
| Power on the workload | | 36.39 mW | 155.06 mW | |
| Scan shift, all chains | pass | 4 chains pass | 20 chains pass | |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,419 um2 | 5,761,111 um2 | 5,761,100 um2 |
| Starting utilization | 56% | 58.9% of the freeze's rows | 55.3%, floorplan check 50 of 50 | 55.2% (0.30 um SRAM overhang) |

## Closed in this release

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

- rng_channel routing: 1,285 router markers, 188 DRC and 35 LVS shorts at the fold bank's logic that joins the I and Q halves (x 1,750 to 2,000 um). Four attempts have missed, the last a corridor of rows between the I and Q columns (record 30).
- rng_channel timing: setup -1.247 ns on the fold bank's saturation path, and hold misses from scan_in[1] into the halfband and in shift, which came with the longer tree of record 30.
- rng_channel clocks and electrical: clock slew 271 ps on the readout address registers, port skew 0.533 ns, 333.7 fF on two buffers, 134 antenna nets.
- rng_top hold: rec_data output hold against rec_clk in func (-0.102 ns slow), which the flow leaves out of its hold repair; the ring segment into the register file in shift (-0.120 ns fast), which the flow does not time, since it repairs hold in the functional mode only; one FIFO SRAM data pin (-0.008 ns fast) (record 34).
- rng_top antennas: 162 nets, since the antenna round after detailed routing was stopped for time (record 34; record 33 completed it and had 12).
- rng_top: capacitance 309.2 fF on one register output, and 201 ps clock slew on the lockup latch between clk_fast and clk_quarter in chain 0 (record 34).
- Top clocks at the slow corner: spread 1.176 ns, domain skew 1.196 ns and crossing skew 1.016 ns against 0.7 ns with the trees of record 28, routed (record 34), against 1.251, 1.218 and 1.211 ns with the previous trees (record 33); the fast corner passes.
- rng_top DRC and LVS: 752 DRC violations, all at locations inside the merged channel layout, and LVS cannot show the channel macro clean while its own run fails (record 34).
- Flat timing across the hierarchy (record 34): setup -1.246 ns in the channels' fold bank, hold -0.102 ns on rec_data (func, slow) and -0.156 ns and -0.153 ns in the channels' halfbands (func and shift, fast); shift at the slow corner passes.
- The spread report fails at the slow corner, 1.176 ns against 0.7 ns (record 34, run by hand; `make signoff` now runs it).
- No ECO stage: the router refuses a routed database that is read back (DRT-1010, record 25).
- rng_top gate-level runs from random starts: a tool limit on the synthesized netlist (record 20) and, since the bench fix, on the final netlist too (3 of 22 items pass, record 34); the channel's own gate-level runs (22 of 22) stand in.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

Release 1.0 is the commit that carries this README. `make signoff` of record 34 ran on a clean clone, started at a97f0f0 and started again in the same folder at 8f5a59c, 9fd6e6d and 33d79b8 as the top's changes landed: every channel stage was up to date by content at each restart, and the channel's sign-off ran again each time with the same result. 0243b90 (the bench's record monitor) was pulled into the folder while the top was routing, so both sign-off runs of the last start read that bench. The top's antenna round was stopped for time and the build continued from the route written before it. The commits after 33d79b8 change the bench's record monitor, the top's sign-off configuration and pending rows, the generated feed points of the top's IR run, documents and records, and no stage's inputs. Nothing is signed off: rng_channel is SIGNOFF OPEN and rng_top SIGNOFF FAIL on an empty pending row that bf0b7b1 removes, and every other miss stands in signoff/pending.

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
