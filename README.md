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

![rng_top of the release build with the ECO stage (record 37, 144da36), with the channels' GDS (record 36's channel) and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the release run (record 36, 222dd00), with the SRAM cluster 120 um from the east edge](runs/rng_channel_layout.png)

![rng_channel of the scratch build with the SRAM cluster at the west end (record 37, flow of 5e68fe5)](runs/rng_channel_west_layout.png)

**Status: not signed off.** This session (record 37-eco-and-west-cluster) did two things. First, the top got an ECO stage on its routed database (144da36), made possible by finding the cause of the router's DRT-1010: the extraction rewrites the wires it reads, so each ECO round now extracts in a session of its own. `make signoff` ran it in the release folder of record 36, where every stage before it was up to date. The top's sign-off then passes setup, hold (+0.021 ns func, +0.034 ns shift at the fast corner), slew, capacitance and antennas (102 nets to 0); their pending rows are removed, and `signoff run --only antenna,slack,electrical,clocks` on that build passes all four. What stays open at the top is inside the channel it merges (record 36's): DRC 616 in the channel strips, LVS and levels, plus the gate-level tool limit. Second, the channel's routing spot was traced to the traffic between its east ports and the units west of the SRAM cluster, which could cross the cluster only through the gap between the SRAM rows. With the cluster moved to the west end (5e38b36), a scratch channel on the same netlist routed clean in five passes, and its sign-off passes routing, DRC (0), LVS, clocks and setup (+0.076 ns). Hold misses by -0.073 ns on 23 east-input capture registers and 6 antenna nets remain; with 0.25 ns more hold uncertainty on those registers in the route stage (5e68fe5) the rebuilt scratch channel reads hold -0.008 ns on 3 endpoints, setup +0.013 ns, and 5 antenna nets. No release build has the new channel yet. The next release run must rebuild both levels from a clean checkout; the top on the new channel was started as a scratch build and was still routing at the end of this session (record 37). The project's scripts on the release build: scan shift (20 chains), the four-state check and both floorplan checks pass; flat timing (setup -0.676 ns and hold -0.091 ns, both inside record 36's channels), the slow clock report and the slow spread report (1.070 ns) fail. `make handoff-check` was not run on this build.

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- 37 is this session's record (37-eco-and-west-cluster). The rng_top column comes from `make signoff` in the release folder of record 36 at 144da36 (the top's ECO stage, finishing, GDS, both sign-off runs and the project's scripts ran; every earlier stage was up to date), with the top rows checked again by `signoff run --only` after their pending rows were removed. The scratch rng_channel column is the channel with the SRAM cluster at the west end, built from record 36's scan netlist by the flow's stages run by hand (5e38b36 and 5e68fe5 for the route stage, from the first scratch channel's tree stage), with its own sign-off; no top has been signed off on it.
- 36 is the release run of the previous session (record 36-release-registered-forwarding), a clean clone built from 222dd00: its channel is the one inside the rng_top column.

| Target | Limit | rng_channel (record 36, release build of 222dd00) | rng_channel (record 37, scratch build, SRAM cluster at the west end, flow of 5e68fe5) | rng_top (record 37, release build with the ECO stage of 144da36, record 36's channel inside) |
|---|---|---|---|---|
| Testbench, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 | 3 of 22 (the tool limit on both netlists) |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 100%, 98.6% | 99.0%, 97.8% |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 93.3%, 95.0% | 86.7%, 75.0% |
| Setup, slow corner, 5% OCV | 0 ns | -0.677 ns (3 endpoints, fold bank saturation path) | +0.013 ns | passes in every mode (0.000 ns) |
| Hold, every corner | 0 ns | -0.168 ns func fast (47 endpoints), -0.127 ns shift (46) | -0.008 ns func fast (3 east-input endpoints); shift +0.001 ns | passes: +0.021 ns func fast, +0.034 ns shift fast |
| Slew, capacitance | Liberty and SDC limits | passes | passes | passes |
| Clock slew, typical | 150 ps | 165.7 ps (8 pins) | passes (97.1 ps) | passes (104.1 ps) |
| Port skew | 0.5 ns | passes (0.445 ns, clk_half) | passes (0.443 ns) | passes (the clocks check, 16 of 16 items) |
| Skew within a domain, flat | 0.7 ns | 1.042 ns inside the channel | not run (no top on it) | 1.050 ns slow, fast passes |
| Skew at crossing registers, flat | 0.7 ns | | | 0.780 ns slow, fast passes |
| Launch-to-capture spread, flat | 0.7 ns | | | 1.070 ns slow, 0.508 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | | 3.405 and 0.748 ns (slow); mismatch 0.364 ns fast |
| Flat timing across the hierarchy | 0 ns | | | setup -0.676 ns and hold -0.091 ns (func and shift fast), both inside record 36's channels |
| Crossings | pass | passes | passes | passes |
| Router check | 0 | 1,134 router markers; 1,093 rule markers, 568 shorts | 0 | 0 |
| DRC deck | clean | 154 | 0 | 616, in the channel strips |
| LVS | clean | 27 shorts | clean | top compares, channel not clean |
| Antennas | 0 | 125 nets | 5 nets | 0 |
| Static IR drop | 1.5% per level | 0.318% | 0.193% | 0.286% |
| Power on the workload | | 35.94 mW | 36.43 mW | 153.22 mW |
| Scan shift, all chains | pass | 4 chains pass (record 37's make signoff, same databases) | not run | 20 chains pass |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,400 um2 (passes) | 1,147,400 um2 (passes) | 5,761,100 um2 (passes) |
| Starting utilization | 56% | 58.9% of the freeze's rows (record 34) | the same rows | 55.3% (record 34); floorplan checks pass |

## Closed in this release

Closed in this session (record 37):
- rng_top hold (-0.014 ns on 6 scan endpoints before), slew (2.718 ns on 2 pins) and capacitance (317.3 fF on 2 pins), and its 102 antenna nets: the ECO stage on the routed database (144da36), run by make on the release build; sign-off passes all four checks.
- The router's DRT-1010 on a routed database read back: its cause is the extraction in the same session, which the ECO stage avoids by extracting in a session of its own (record 37, two probes).
- The channel's routing spot at the fold bank (1,134 markers, DRC 154, LVS 27 shorts in record 36) and with it its setup miss and clock slew, at their cause, by the SRAM cluster at the west end (5e38b36); shown on a scratch channel's sign-off, not yet in a release build.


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

- No release build has the channel with the SRAM cluster at the west end: the release build's channel (record 36) still has the routing spot (1,134 router markers, DRC 154, LVS 27 shorts, 125 antenna nets), setup -0.677 ns into stat_saturated, hold -0.168 ns (func) and -0.127 ns (shift), clock slew 165.7 ps. The next release run rebuilds both levels on 5e38b36 and later.
- rng_channel on the new floorplan (scratch, record 37): hold -0.008 ns at the fast corner on 3 east-input endpoints (pred_carrier into the channel port) and 5 antenna nets after the route stage's antenna round (ratio up to 474 on output1345/A); routing, DRC, LVS, clocks and setup pass (5e68fe5).
- rng_channel has no ECO stage: the top's stage, made level-generic, left 173 and 186 router markers on the scratch channel that sixteen passes did not change; the cause was not found (record 37).
- rng_top DRC and LVS: 616 DRC violations in the channel strips (record 36's channel) and LVS cannot show the channel macro clean while its own run is open; levels likewise (record 37).
- Top clocks at the slow corner (record 37, release build): spread 1.070 ns, domain skew up to 1.050 ns and crossing skew 0.780 ns against 0.7 ns; insertion after the root gates 3.405 ns against 3.0 and mismatch 0.748 ns against 0.35; the fast corner passes the limits (its mismatch, 0.364 ns, is over the plan's budget).
- Flat timing across the hierarchy (record 37, release build): setup -0.676 ns in the channels' fold bank and hold -0.091 ns (func and shift, fast) in the channels' half-band filter; the top's own paths pass. Both are record 36's channel.
- The spread report fails at the slow corner, 1.070 ns against 0.7 ns, and passes at the fast corner, 0.508 ns (record 37).
- The flow's timing reads the channel more optimistically than sign-off: the channel's finishing stage read -0.040 ns of setup where sign-off read -0.677 ns (record 36). Sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the extracted capacitance; the flow reads one set at both corners (record 37).
- rng_top gate-level runs from random starts: a tool limit on both netlists (records 20 and 34; 3 of 22 items pass in records 36 and 37; with signoff 1.6d two more failures of the same kind appeared on the final netlist, not traced); the channel's own gate-level runs (22 of 22, record 36) stand in.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

The release build is the clean clone of record 36 (built from 222dd00, with the top's script commits up to 1385a19), brought to 144da36 for the top's ECO stage; `make signoff` in that folder ran the ECO stage, finishing, the GDS, both sign-off runs and the project's scripts, with every earlier stage up to date by content (record 37). The commits after 144da36 change the channel's floorplan and route stage (5e38b36 and later), documents, records, pending rows and pictures; no release build has the new channel, and a clean-checkout `make signoff` of this README's commit has not been run. Nothing is signed off, and every miss stands in signoff/pending.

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
