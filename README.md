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

![rng_top of the release run with the top's pin skew in the channel's constraints (record 39, 24ca586), the last top routed to the end, with the channels' GDS of that build and the SRAMs merged](runs/rng_top_layout.png)

![rng_channel of the release run with the channel's ECO stage (record 40, adaa293), which passes sign-off](runs/rng_channel_layout.png)

**Status: not signed off.** This session's record is 40-release-channel-eco. `make signoff` ran from a clean clone of adaa293 into an empty build folder from 06:31; its top was stopped by hand at 09:43 in its route stage.

- **rng_channel (release build of adaa293):** **SIGNOFF PASS rng_channel, 29 passed** (not applicable: frozen, rebuilt, levels, faults, record): setup +0.005 ns at the slow corner, hold +0.005 ns at the fast corner, DRC 0, LVS clean, antennas 0, gate-level runs 22 of 22, mutants pass. It is the first release build of the channel that passes; the channel's ECO stage (1e77142) gave 8 delay cells and took its own scaled reading from -0.096/-0.007 ns to -0.039/+0.032 ns (record 40).
- **rng_top (release build of adaa293):** not finished. Detailed routing left 19 markers after the 16 passes that adaa293 gave it, at the estimator spot of the east column (design review F6), and the spot rounds that followed restarted the router's schedule and ended at 46, then 72 markers. The run was stopped during the second round, so the top has no sign-off run in this build. ff6fd99 gives detailed routing its 64 passes again and keeps the spot rounds only for what those leave (design review F6).
- **The top's route stage on scratch builds (record 40):** the stalled top of the release run of 62d13fd, run again from its tree stage, matched that run pass for pass and reached 0 markers in its thirteenth pass. On that routed top one spot round with the markers' own nets (020bfa8) took its stall's 97 markers to 0, where cell spreading alone left 4 over the FIFO SRAM.
- **Flat probe (record 40):** the channel of this release build inside the top of the release build of 24ca586 gives FLAT PASS in both modes at both corners (setup +0.005 ns inside the channels, hold +0.007 ns at the fast corner). It is a probe, not a build.
- **The last top run to the end** is the release build of 24ca586 (record 39): 30 checks pass, among them gate-level runs 22 of 22, LVS, DRC 0, antennas 0, setup 0.000 ns and hold +0.029 ns; open was levels, for the channel of that build. Its clock report and spread report fail at the slow corner (spread 0.813 ns against 0.7 ns) and pass at the fast corner (0.482 ns).

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

- The rng_channel column comes from the clean-checkout `make signoff` of adaa293 (record 40), with the sign-off command run by make. The rng_top column comes from the clean-checkout `make signoff` of 24ca586 (record 39), the last build whose top ran to the end; its channel was the channel of that build, which missed slack. The flat row is a probe of record 40: this channel inside that top.

| Target | Limit | rng_channel (record 40, release build of adaa293) | rng_top (record 39, release build of 24ca586) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | OPEN on levels (the channel of that build), 30 checks pass |
| Testbench, RTL | pass | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 |
| IF and bank throughput | 100% | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 99.0%, 97.8% |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 86.7%, 75.0% |
| Setup, slow corner, 5% OCV | 0 ns | +0.005 ns | passes in every mode (0.000 ns) |
| Hold, every corner | 0 ns | +0.005 ns (fast) | +0.029 ns func fast, +0.034 ns shift fast |
| Slew, capacitance | Liberty and SDC limits | passes | passes |
| Clock slew, typical | 150 ps | 109 ps | 89.8 ps |
| Port skew | 0.5 ns | 0.451 ns | 0.457 ns |
| Skew within a domain, flat | 0.7 ns | | 0.948 ns slow, 0.534 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | 0.830 ns slow, 0.507 ns fast |
| Launch-to-capture spread, flat | 0.7 ns | | 0.813 ns slow, 0.482 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | 3.366 and 0.489 ns slow; 1.560 and 0.343 ns fast |
| Flat timing across the hierarchy | 0 ns | | probe of record 40 (this channel in that top): FLAT PASS in both modes at both corners, setup 0.000 ns (top) and +0.005 ns (channels), hold +0.007 ns fast |
| Crossings | pass | passes | passes |
| Router check | 0 | 0 | 0 |
| DRC deck | clean | 0 | 0 |
| LVS | clean | clean | clean |
| Antennas | 0 | 0 | 0 |
| Static IR drop | 1.5% per level | 0.193% | 0.279% |
| Power on the workload | | 36.49 mW | 155.44 mW |
| Scan shift, all chains | pass | 4 chains pass (scripts/scan_shift.sh on this build, run after it stopped) | 20 chains pass |
| Hand-off views read back | pass | | 143 checks pass, model within 0.022 ns of flat |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,400 um2 (passes) | 5,761,111 um2 (passes) |
| Cell area, routed | | 493,528 um2 | 435,068 um2 |

## Closed in this release

Closed in this session (record 40):
- The channel's slack in a release build (record 39: setup -0.052 ns, hold -0.008 ns): the clean-checkout build of adaa293, with the channel's ECO stage of 1e77142, gives SIGNOFF PASS rng_channel, 29 passed. Its pending row is removed.
- Flat timing with a passing channel: the probe of record 40 passes in both modes at both corners. Its pending row is removed; no top of this channel has been built to the end yet.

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

- rng_top in a build with the channel's ECO stage (record 40): the top of the release run of adaa293 did not finish. Its detailed routing had 19 markers left after 16 passes at the estimator spot of the east column, and the spot rounds after them ended at 46 and 72 markers; the run was stopped. ff6fd99 gives detailed routing its 64 passes again, as the routed release of 24ca586 (10 passes) and the rerun of the stalled top of 62d13fd (13 passes) needed, and keeps the spot rounds for what they leave. No release build has run ff6fd99 yet. The cause, the density of the column's west strip (88 to 101% of the rows in 40 um bins after placement), is not removed (design review F6).
- Top clocks at the slow corner (record 39): spread 0.813 ns, domain skew 0.948 ns and crossing skew 0.830 ns against 0.7 ns; insertion after the root gates 3.366 ns against the plan's 3.0 ns and mismatch 0.489 ns against 0.35 ns. The fast corner passes every figure. Three routed release builds with different trees and floorplans have missed it: 1.176 ns (record Closure on the turned column), 1.086 ns (record Release run with registered forwarding) and 0.839 ns (record 38); this run reads 0.813 ns. What limits it is the insertion: about 2 ns of it lies inside the channel, from its clock pins on the west edge along its 2.86 mm length, and the SDC's 5% derates turn 3.4 ns of unshared tree into about 0.34 ns of spread before any mismatch. Design review F3 names the next step, the divided clocks gated inside each partition, which changes the architecture and needs its own review.
- The spread report fails at the slow corner, 0.813 ns (classes b setup and hold, c setup, d hold), and passes at the fast corner, 0.482 ns (record 39). Its limit is the clock report's.
- The channel's constraints give clk_quarter to clk_half the plain 0.05 ns of hold uncertainty, where the top's pins put up to 0.105 ns of skew on that pair at the fast corner (record 39). Its paths are the east inputs, which the route stage repairs with 0.35 ns more, and flat hold passes on them; the SDC does not yet carry it.
- The route stage reads one extraction set at both corners, while sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the extracted capacitance. The channel's ECO stage now reads its own extraction scaled that way; the route stage and the top's ECO stage do not.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

Release 1.0 is not tagged: no clean-checkout `make signoff` has yet passed both levels.

- The release build of record 40 is the clean clone of adaa293, `make signoff` into an empty build folder from 06:31. Its channel passes sign-off (SIGNOFF PASS rng_channel, 29 passed, at 07:47); its top was stopped in the route stage at 09:43, with no sign-off run. The layout picture of the channel comes from this build's GDS (`flow/layout_picture.py`, the command of the Makefile's picture rule, run on the build's final.gds).
- The last build whose top ran to its sign-off is the clean clone of record 39, 24ca586 (158 minutes): its top is SIGNOFF OPEN on levels only, because that build's channel missed slack. The top's layout picture, signoff.csv's top rows and `make handoff-check` come from that build.
- A second clean-checkout `make signoff`, of 020bfa8 (spot rounds with the markers' nets, after 16 passes), started at 08:48 beside the first. Its channel passes sign-off with the same figures. Its top had 19 markers after 16 passes, as the first run's did, and was stopped at 12:43 in its first spot round, with no sign-off. A scratch route stage of ff6fd99 on the same top was stopped at the same time in its seventeenth pass (20 markers), so whether 64 passes clear the spot on this top is not known.
- The candidate for release 1.0 is a clean-checkout `make signoff` of ff6fd99 or a later commit with the same stages: its channel is the channel of adaa293, which passes, and its top gets the 64 passes of detailed routing.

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
