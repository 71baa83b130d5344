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

![rng_top of the release run with the SRAM cluster at the west end (record 38, 3c7c1e4 with the top's stages at 7b8cf1b), with the channels' GDS and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the same release run (record 38), with the SRAM cluster at the west end of its core](runs/rng_channel_layout.png)

**Status: not signed off.** This session's record is 38-release-west-cluster. `make signoff` ran from a clean clone of 3c7c1e4 (the top's route and ECO stages at 7b8cf1b, pulled before they started) into an empty build folder. It is the first release build with the channel's SRAM cluster at the west end. It ran 231 minutes by the machine's clock, to 23:40. Its last step, the two floorplan checks, was then stopped: a pull into the release folder had made it start the channel's global route again. Both checks were run by hand on the run's placements and pass (record 38, section The end of make signoff).

- **rng_channel (release build):** routing, DRC (0), LVS, antennas (0), clocks, setup (+0.006 ns), electrical, IR and every function check pass. Hold misses at the fast corner by 0.006 ns (pred_carrier[9] into carrier_word_data[9]) and 0.003 ns (event_valid into event_seen, also in shift). With this commit's pending rows the same databases give SIGNOFF OPEN rng_channel: 29 passed; open: slack (record 38).
- **Cause of the two misses, and fix:** the SDC's inter-clock hold uncertainty from clk_quarter to clk_fast takes the place of the extra hold uncertainty that the route stage put on the east-input registers, and clk_fast to clk_half had only the plain margin. The route stage of 9410218 sets both pairs during hold repair. A scratch channel built with it from the release build's tree stage gives **SIGNOFF PASS rng_channel: 29 passed** (hold +0.021 ns, setup +0.031 ns), with the channel's pending rows removed. No release build has it yet.
- **rng_top (release build):** 26 checks pass, among them setup (0.000 ns), hold (+0.033 ns func, +0.038 ns shift), electrical, antennas (0), clocks, routing, DRC (0, the channel strips' 616 are gone), IR (0.278%) and crossings. Open: LVS and levels, because the channel inside is not signed off, and the gate-level runs (a tool limit, 4 of 22 items).
- **Project scripts on the release build:** scan shift (20 chains), the four-state check, both floorplan checks and `make handoff-check` (143 checks, the model within 0.026 ns of flat timing) pass. Flat timing fails on hold inside the channels, on clk_fast to clk_half paths: -0.099 ns fast, -0.037 ns slow; setup passes. The clock report and spread report fail at the slow corner: spread 0.839 ns, domain skew 0.927 ns and crossing skew 0.852 ns against 0.7 ns. The fast corner passes both.

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- 38 is this session's record (38-release-west-cluster). The release columns come from its clean-checkout `make signoff` (3c7c1e4, the top's route and ECO stages at 7b8cf1b), with the sign-off command and the project's scripts run by make. The scratch channel column is that run's channel rebuilt from its tree stage with the route stage of 9410218, by the flow's stage scripts run by hand, with its own sign-off. No top has been built on it.

| Target | Limit | rng_channel (record 38, release build of 3c7c1e4) | rng_channel (record 38, scratch build, route stage of 9410218) | rng_top (record 38, release build of 3c7c1e4 / 7b8cf1b) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN on slack (this commit's pending rows) | PASS, 29 checks (channel pending rows removed) | FAIL only on the stale DRC pending row, now removed; open: LVS, levels, gate-level |
| Testbench, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 | 4 of 22 (the tool limit on both netlists) |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 100%, 98.6% | 99.0%, 97.8% |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 93.3%, 95.0% | 86.7%, 75.0% |
| Setup, slow corner, 5% OCV | 0 ns | +0.006 ns | +0.031 ns | passes in every mode (0.000 ns) |
| Hold, every corner | 0 ns | -0.006 ns func fast (2 endpoints), -0.003 ns shift fast (1) | +0.021 ns func and shift fast | +0.033 ns func fast, +0.038 ns shift fast |
| Slew, capacitance | Liberty and SDC limits | passes | passes | passes |
| Clock slew, typical | 150 ps | 105.4 ps | 99.4 ps | 106.4 ps |
| Port skew | 0.5 ns | 0.444 ns | 0.454 ns | 0.481 ns |
| Skew within a domain, flat | 0.7 ns | | | 0.927 ns slow, 0.498 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | | 0.852 ns slow, 0.476 ns fast |
| Launch-to-capture spread, flat | 0.7 ns | | | 0.839 ns slow, 0.476 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | | 3.377 and 0.523 ns slow; 1.516 and 0.340 ns fast |
| Flat timing across the hierarchy | 0 ns | | | setup passes; hold -0.099 ns fast, -0.037 ns slow, inside the channels (clk_fast to clk_half) |
| Crossings | pass | passes | passes | passes |
| Router check | 0 | 0 | 0 | 0 |
| DRC deck | clean | 0 | 0 | 0 |
| LVS | clean | clean | clean | top compares; channel not shown clean |
| Antennas | 0 | 0 | 0 | 0 |
| Static IR drop | 1.5% per level | 0.193% | 0.194% | 0.278% |
| Power on the workload | | 36.44 mW | 36.47 mW | 155.19 mW |
| Scan shift, all chains | pass | 4 chains pass | not run | 20 chains pass |
| Hand-off views read back | pass | | | 143 checks pass, model within 0.026 ns of flat |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,419 um2 (passes) | 1,147,419 um2 (passes) | 5,761,111 um2 (passes) |
| Cell area, routed | | 490,708 um2 | 492,749 um2 | 436,418 um2 |

## Closed in this release

Closed in this session (record 38):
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

- rng_channel hold in the release build (record 38): -0.006 ns at the fast corner into carrier_word_data[9] and -0.003 ns into u_range_nco/event_seen (func and shift). The route stage of 9410218 removes both on a scratch channel, which signs off (SIGNOFF PASS, 29 checks); the next release run must rebuild both levels on it.
- rng_top LVS and levels (record 38): the top compares, but the channel macro is not shown clean while the channel's own run is not signed off.
- Flat timing across the hierarchy (record 38): hold -0.099 ns fast and -0.037 ns slow inside the channels, all on clk_fast to clk_half paths (half-band pair_in_phase into even_in_phase, carrier_nco rate_tap into range_nco aid_rate, event_take into event_seen_take). The top's clock pins reach these paths about 0.1 ns worse than the channel's own constraints assume. A flat-timing probe with the scratch channel's netlist and parasitics inside this run's top (not a build) passes the slow corner (+0.129 ns) and reads -0.044 ns at the fast corner (half-band pair_quadrature into even_quadrature). The channel's constraints do not yet carry the top's skew between its clk_fast and clk_half pins (design review F4).
- Top clocks at the slow corner (record 38): spread 0.839 ns, domain skew 0.927 ns and crossing skew 0.852 ns against 0.7 ns. Insertion after the root gates is 3.377 ns against the plan's 3.0 ns, and the mismatch 0.523 ns against 0.35 ns. The fast corner passes every figure, its mismatch at 0.340 ns. The slow spread fell from 1.070 ns (record 37), but the structure of design review F3 is not met.
- The spread report fails at the slow corner, 0.839 ns (classes b and c setup, d hold), and passes at the fast corner, 0.476 ns (record 38).
- The flow reads one extraction set at both corners, while sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the extracted capacitance (record 37). The route stage's hold margins cover the gap on the channel.
- rng_top gate-level runs from random starts: a tool limit on both netlists (records 20 and 34; 4 of 22 items pass in record 38). The channel's own gate-level runs (22 of 22, record 38) stand in.
- rng_channel has no ECO stage: the top's stage, made level-generic, left 173 and 186 router markers on a scratch channel that sixteen passes did not change (record 37).
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

The release build is the clean clone of record 38: `make signoff` from 3c7c1e4 into an empty build folder. 908ec80 (documents) and 7b8cf1b (the top's route and ECO stages pinned at twelve threads) were pulled before the top's route stage started, so every stage ran on the inputs of 7b8cf1b. The run took 231 minutes by the machine's clock. Its last step (the floorplan checks) was stopped and then run by hand, as described in record 38. `make handoff-check`, run beside the top's sign-off, passed on it.

The commits after 7b8cf1b change the channel's route stage (9410218), documents, records, pending rows and pictures. No release build has that route stage, and this README's commit has not had a clean-checkout `make signoff` of its own. Release 1.0 is not tagged, because nothing is signed off. Every miss stands in signoff/pending.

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
