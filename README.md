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

![rng_top on the turned column, routed in a scratch build (record 33), with the channel GDS of record 27 and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the release run (record 32, a3ad279)](runs/rng_channel_layout.png)

**Status: not signed off.** The release run of this session (record 34-closure-turned-column) ran `make signoff` from a clean checkout: rng_channel was built at a97f0f0 (its stages are unchanged since a3ad279) and its sign-off gives SIGNOFF OPEN with 22 checks passing and the figures of record 32, every miss in signoff/pending. The top was rebuilt in the same folder at 33d79b8, with the SRAMs on the snapped core edge, a port buffer on clk_fast, the scan_en nets repaired for slew, the ring flops inside a clk_quarter scan run, the clk_quarter reset synchronizer beside rst_n and Metal2 given up by half at global routing. Its detailed routing reached 0 markers in 22 passes (record 32's build had stalled at 229 at the same spot). The antenna round that follows (162 nets) would not have ended within the session and was stopped by hand in its sixth pass; the route written before it was put back and `make signoff` continued from the finish stage, so the top is judged without antenna repair. Its sign-off, flat timing, the clock report and scan shift were running on the release build when this README was written. The top's figures below are those of the scratch build of record 33 (previous trees).

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- 34 is this session's release run: rng_channel's sign-off repeats record 32 exactly, on databases built again from a clean checkout; the top routed to 0 markers, and its antenna round was stopped for time.
- 32 is the previous release run: rng_channel built at a3ad279, its sign-off run at f7e5c6e on those databases.
- 33 is the sign-off of a scratch top on the turned column (floorplan of a3ad279, clock trees of record 27, channel views of record 27 at 819d8a6), with the project's scripts on its netlist and SPEF.
- 27 is the previous clean-checkout run (channel at 819d8a6), for comparison.

| Target | Limit | rng_channel (records 32 and 34, a3ad279 and a97f0f0) | rng_channel (record 27, 819d8a6) | rng_top (record 33, scratch build of a3ad279's floorplan) |
|---|---|---|---|---|
| Testbench, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 | 2 of 22 (tool limit on the synthesized netlist; final netlist not traced) |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 100%, 98.6% | passes |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 93.3%, 95.0% | passes |
| Setup, slow corner, 5% OCV | 0 ns | -1.247 ns (35 endpoints, fold bank) | -0.849 ns | passes in every mode |
| Hold, every corner | 0 ns | -0.354 ns func fast (72 endpoints), -0.206 ns shift | passes | -0.052 ns func fast; output hold -0.518 ns in shift |
| Slew, capacitance | Liberty and SDC limits | 333.7 fF on 2 buffers (limit 300) | 0.645 ns SRAM clock slew, fanout 32 | 2.734 ns on 9 scan_en fanout pins (limit 2.507) |
| Clock slew, typical | 150 ps | 271 ps (8 pins) | 239 ps | 156 ps (1 lockup latch) |
| Port skew | 0.5 ns | 0.533 ns (clk_half) | 0.509 ns | |
| Skew within a domain, flat | 0.7 ns | 1.042 ns inside the channel | 0.940 ns | 1.218 ns slow, 0.615 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | | 1.211 ns slow, 0.437 ns fast |
| Launch-to-capture spread, flat | 0.7 ns | | | 1.251 ns slow, 0.443 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | | 3.550 and 0.925 ns (slow) |
| Flat timing across the hierarchy | 0 ns | | | setup -0.847 ns (fold bank); hold -0.052 ns (func), -0.204 ns (shift) |
| Crossings | pass | passes | passes | fails: two ring signals reach scan_out |
| Router check | 0 | 1,285 markers, 612 shorts | 1,308 | 0 markers |
| DRC deck | clean | 188 | 167 | 668, inside the merged channels |
| LVS | clean | 35 shorts | 27 | top compares, channel not clean |
| Antennas | 0 | 134 nets | 107 | 12 nets |
| Static IR drop | 1.5% per level | 0.329% | 0.318% | passes |
| Power on the workload | | 36.39 mW | 31.36 mW | |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,419 um2 | same | 5,761,100 um2 |
| Starting utilization | 56% | 58.9% of the freeze's rows | same | 55.2% (record 33, with a 0.30 um SRAM overhang); 55.3% and the floorplan check passes 50 of 50 on the release placement (record 34, 33d79b8) |

## Closed in this release

- The top routes on the outline of design review F1: with the column SRAMs turned a quarter, global routing leaves no overflow (records 30 and 32) and detailed routing reaches 0 markers (scratch builds, records 32 and 33, and the release build of record 34 in 22 passes).
- The channel's fanout misses at gated clock roots and its SRAM clock-pin slew (record 32, a3ad279).
- The top's setup miss on epoch_held into clk_quarter, by a proved multicycle exception (record 30 against 32).
- The faults of the top's hand-off timing model, on the previous outline's databases (record 31).
- The top's supply-join DRC errors (TM1.a, TV1) and most of its antenna nets (record 33).
- The top's floorplan check: the turned SRAMs stand against the site-snapped core edge, and the check passes 50 of 50 items on the release placement (record 34, 33d79b8).
- The top's bound from rst_n to the clk_quarter reset synchronizer: with the synchronizer fixed beside the pin it reads +0.478 ns at global route, against -0.416 ns with the synchronizer in the column (record 34); the routed figure comes with the top's sign-off.
- The bench's record monitor judged a rec_clk period before reset had acted, which stopped every gate-level run of the top's final netlist in record 33 at 13.9 ns; it now counts periods from reset on, and its self-test (scripts/monitor_check.sh, in `make ci`) fails on the previous monitor (record 34). The top's gate-level runs with it have not run yet.

## Open items

- rng_channel routing: 1,285 router markers, 188 DRC and 35 LVS shorts at the fold bank's logic that joins the I and Q halves (x 1,750 to 2,000 um). Four attempts have missed, the last a corridor of rows between the I and Q columns (record 30).
- rng_channel timing: setup -1.247 ns on the fold bank's saturation path, and hold misses from scan_in[1] into the halfband and in shift, which came with the longer tree of record 30.
- rng_channel clocks and electrical: clock slew 271 ps on the readout address registers, port skew 0.533 ns, 333.7 fF on two buffers, 134 antenna nets.
- rng_top: the release build of record 34 routed to 0 markers; its antenna round (162 nets) was stopped for time, and the build continued from the route before it. Its sign-off, the clock report with the new trees, flat timing and scan shift were running when this README was written; the spread report and the hand-off views of the new outline have not run.
- Top clocks at the slow corner: 1.251 ns spread with the previous trees (record 33). The trees of the clock trials (record 28) are in the flow and pass at the tree stage, but were not measured routed.
- rng_top on the scratch build: two crossings into scan_out, output hold in shift, scan_en fanout slew, one clock slew and 12 antenna nets. Record 34 changes the flow for the crossings (the ring flops now sit inside a clk_quarter run of a chain), the scan_en slew (repaired with its case analysis lifted) and the bare clk_fast pin (a port buffer of its own); none of these has been judged by a sign-off run yet.
- No ECO stage: the router refuses a routed database that is read back (DRT-1010, record 25).
- Hand-off: `make handoff-check` passes on the previous outline's databases (record 31); the views of the new outline were not built.
- rng_top gate-level runs from random starts on the synthesized netlist: a tool limit (record 20); the channel's own gate-level runs (22 of 22) stand in.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

Release 1.0 is the commit that carries this README. `make signoff` of record 34 ran on a clean clone, started at a97f0f0 and started again in the same folder at 8f5a59c, 9fd6e6d and 33d79b8 as the top's changes landed: every channel stage was up to date by content at each restart, and the channel's sign-off ran again each time with the same result. 0243b90 (the bench's record monitor) was pulled into the folder while the top was routing, so the top's sign-off reads that bench and the channel's sign-off read the one before. The commits after 33d79b8 change the bench's record monitor, documents, records and signoff/pending, and no stage's inputs. Nothing is signed off: rng_channel is SIGNOFF OPEN with every miss in signoff/pending, and rng_top's sign-off on the release build was running when this README was written. Its pending rows carry the scratch build's figures (record 33) with the changes made against them.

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
