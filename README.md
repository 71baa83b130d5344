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

![rng_top of the release run with the top's pin skew in the channel's constraints (record 39, 24ca586), with the channels' GDS and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the same release run (record 39)](runs/rng_channel_layout.png)

**Status: not signed off.** This session's record is 39-release-pin-skew. `make signoff` ran from a clean clone of 24ca586 into an empty build folder and took 158 minutes by the machine's clock (231 in record 38). Nothing was pulled into the folder but signoff/pending.

- **rng_channel (release build):** every check passes but slack: setup -0.052 ns at the slow corner on the carrier NCO's rate path (rate_rate[31] into rate_tap[26], 3 endpoints) and hold -0.008 ns at the fast corner from scan_in[1] into a scan data pin of u_range_nco/aid_rate[20]. Its hold from clk_fast to clk_half, the miss of record 38, passes. Under the pending file of 24ca586 the verdict is SIGNOFF FAIL (28 passed); with a pending row for slack the same databases give SIGNOFF OPEN, 29 passed, open: slack (record 39).
- **The channel's ECO stage (ca6cee2, 15f87f6, 1e77142):** it repairs the routed channel by sizing, hold buffers and delay cells, on its own extraction scaled as sign-off's is.
  - A second clean-checkout `make signoff`, of 62d13fd (15f87f6), started at 03:55. Its ECO stage closed setup (+0.006 ns), but hold still missed by 0.008 ns on scan_in[1] into aid_rate[20]/SCD: the stage reads that port path's input delay from a later mean clock arrival than sign-off (+0.075 ns against -0.008 ns). Its top was stopped in detailed routing at 97 markers after twelve passes, at a Metal2 spot in the estimator (record 39).
  - 1e77142 gives every port path under 0.12 ns of hold a delay cell. Run as make runs it on that build's routed channel (a scratch build, three threads): **SIGNOFF PASS rng_channel, 30 passed** (setup +0.005 ns, hold +0.005 ns). No release build has this stage yet.
- **rng_top (release build):** 30 checks pass, among them the gate-level runs (22 of 22: the channel is now simulated as its final netlist, design review G1), LVS, DRC (0), antennas (0), setup (0.000 ns), hold (+0.029 ns func, +0.034 ns shift), clocks, electrical and IR (0.279%). With a pending row for levels (30c1c35), the same databases give SIGNOFF OPEN rng_top, 30 passed, open: levels, since the channel inside does not pass; under the run's own pending file the verdict was FAIL on a stale LVS row.
- **Project scripts on the release build:** flat hold passes in both modes at both corners (+0.007 ns at the fast corner; -0.099 ns in record 38); flat setup fails by 0.052 ns at the slow corner, on the channel's own miss. A flat probe with the scratch channel of ca6cee2 (ECO on sign-off's parasitics) inside this top passes both corners. Scan shift (20 chains), the four-state check, both floorplan checks (36 of 36, 50 of 50) and `make handoff-check` (143 checks, the model within 0.022 ns of flat timing) pass. The clock report and the spread report fail at the slow corner (spread 0.813 ns against 0.7 ns) and pass at the fast corner (0.482 ns).

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- 39 is this session's record (39-release-pin-skew). The release columns come from its clean-checkout `make signoff` of 24ca586, with the sign-off command and the project's scripts run by make. The scratch channel column is the routed channel of the second release run (62d13fd, whose routing equals the first's pass for pass) with the ECO stage of 1e77142 run on it by hand as make runs it (three threads), then finished, streamed and signed off; no top is built on it.

| Target | Limit | rng_channel (record 39, release build of 24ca586) | rng_channel (record 39, scratch: release route and ECO stage of 1e77142) | rng_top (record 39, release build of 24ca586) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | FAIL on slack under the run's pending file; OPEN on slack with a pending row | PASS, 30 checks | OPEN on levels (the channel), 30 checks pass |
| Testbench, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 | 22 of 22 |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 100%, 98.6% | 99.0%, 97.8% |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 93.3%, 95.0% | 86.7%, 75.0% |
| Setup, slow corner, 5% OCV | 0 ns | -0.052 ns (3 endpoints) | +0.005 ns | passes in every mode (0.000 ns) |
| Hold, every corner | 0 ns | -0.008 ns func fast (1 endpoint); +0.005 ns shift fast | +0.005 ns shift fast, +0.006 ns func fast | +0.029 ns func fast, +0.034 ns shift fast |
| Slew, capacitance | Liberty and SDC limits | passes | passes | passes |
| Clock slew, typical | 150 ps | 109.0 ps | 109.0 ps | 89.8 ps |
| Port skew | 0.5 ns | 0.450 ns | 0.450 ns | 0.457 ns |
| Skew within a domain, flat | 0.7 ns | | | 0.948 ns slow, 0.534 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | | 0.830 ns slow, 0.507 ns fast |
| Launch-to-capture spread, flat | 0.7 ns | | | 0.813 ns slow, 0.482 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | | 3.366 and 0.489 ns slow; 1.560 and 0.343 ns fast |
| Flat timing across the hierarchy | 0 ns | | | hold passes (+0.007 ns fast, +0.152 ns slow); setup -0.052 ns slow, the channel's own miss; with the scratch channel of ca6cee2 on sign-off's parasitics inside (a probe, not a build) both corners pass |
| Crossings | pass | passes | passes | passes |
| Router check | 0 | 0 | 0 | 0 |
| DRC deck | clean | 0 | 0 | 0 |
| LVS | clean | clean | clean | clean |
| Antennas | 0 | 0 | 0 | 0 |
| Static IR drop | 1.5% per level | 0.193% | 0.193% | 0.279% |
| Power on the workload | | 36.49 mW | 36.49 mW | 155.44 mW |
| Scan shift, all chains | pass | 4 chains pass | not run | 20 chains pass |
| Hand-off views read back | pass | | | 143 checks pass, model within 0.022 ns of flat |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,419 um2 (passes) | 1,147,419 um2 (passes) | 5,761,111 um2 (passes) |
| Cell area, routed | | 493,292 um2 | 493,528 um2 | 435,068 um2 |

## Closed in this release

Closed in this session (record 39):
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

- rng_channel slack in a release build (record 39): setup -0.052 ns at the slow corner (carrier NCO rate path, 3 endpoints) and hold -0.008 ns at the fast corner (scan_in[1] into u_range_nco/aid_rate[20]/SCD) in the build of 24ca586; hold -0.008 ns on the same port path in the build of 62d13fd, whose ECO stage closed setup. The ECO stage of 1e77142 closes both on a scratch channel, run as make runs it; no release build has it yet.
- rng_top levels (record 39): open while the channel's own run does not pass.
- Flat setup (record 39): -0.052 ns inside each channel, the channel's own miss.
- Top clocks at the slow corner (record 39): spread 0.813 ns, domain skew 0.948 ns and crossing skew 0.830 ns against 0.7 ns; insertion after the root gates 3.366 ns against the plan's 3.0 ns and mismatch 0.489 ns against 0.35 ns. The fast corner passes every figure. Three routed release builds with different trees and floorplans have missed it: 1.176 ns (record Closure on the turned column), 1.086 ns (record Release run with registered forwarding) and 0.839 ns (record 38); this run reads 0.813 ns. What limits it is the insertion: about 2 ns of it lies inside the channel, from its clock pins on the west edge along its 2.86 mm length, and the SDC's 5% derates turn 3.4 ns of unshared tree into about 0.34 ns of spread before any mismatch. Design review F3 names the next step, the divided clocks gated inside each partition, which changes the architecture and needs its own review.
- The spread report fails at the slow corner, 0.813 ns (classes b setup and hold, c setup, d hold), and passes at the fast corner, 0.482 ns (record 39). Its limit is the clock report's.
- The channel's constraints give clk_quarter to clk_half the plain 0.05 ns of hold uncertainty, where the top's pins put up to 0.105 ns of skew on that pair at the fast corner (record 39). Its paths are the east inputs, which the route stage repairs with 0.35 ns more, and flat hold passes on them; the SDC does not yet carry it.
- The route stage reads one extraction set at both corners, while sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the extracted capacitance. The channel's ECO stage now reads its own extraction scaled that way; the route stage and the top's ECO stage do not.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

The release build of this session is the clean clone of record 39: `make signoff` of 24ca586 into an empty build folder, 158 minutes. Only signoff/pending (56404c0, then 30c1c35) was checked out into the folder afterwards, for the sign-off runs; no stage reads it. `make handoff-check` and both layout pictures were made in that folder from its databases after the run.

Release 1.0 is not tagged: the channel does not pass in a release build. The commits after 24ca586 add the channel's ECO stage (ca6cee2, 15f87f6, 1e77142), the pin-arrival script, documents, records and pending rows. The clean-checkout `make signoff` of 62d13fd, the first with the ECO stage, started at 03:55: its channel misses hold by 0.008 ns on one port path (record 39), which the stage of 1e77142 covers. Its top was stopped in detailed routing (97 markers after twelve passes). The next clean-checkout `make signoff`, of this commit or a later one with the same stages, is the candidate for release 1.0.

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
