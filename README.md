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

![rng_top of the release run with the estimator spot held to 55% (record 41, a9ba377), with the channels' GDS of that build and the SRAMs merged](runs/rng_top_layout.png)

The channel's layout picture from the same build is [runs/rng_channel_layout.png](runs/rng_channel_layout.png).

**Status: not signed off.** This session's record is 41-release-spot-blockage. The clean-checkout `make signoff` of a9ba377 ran to its end, from 14:49 to its last report at 17:24.

- **rng_channel (release build of a9ba377):** **SIGNOFF PASS rng_channel, 29 passed** (not applicable: frozen, rebuilt, levels, faults, record): setup +0.015 ns at the slow corner, hold +0.016 ns at the fast corner, DRC 0, LVS clean, antennas 0, gate-level runs 22 of 22, mutants pass.
- **rng_top (release build of a9ba377):** **SIGNOFF FAIL rng_top, 29 passed, failed: electrical.** Six pins are over the slew limit (worst scan_en_fanout_3_1_buffer/A, 2.646 ns against 2.507 ns) and one over the capacitance limit (u_register_file/g_channel[0].aid_ratio_value[13] Q, 321.8 fF against 300 fF), in both modes at the slow corner. The ECO's func round put in 157 antenna diodes after its slew and capacitance repair, and the shift round did not look at either. Every other check passes, among them slack (setup 0.000 ns, hold +0.039 ns), routing, DRC 0, LVS, antennas 0, levels and gate-level runs 22 of 22. ad6171b has the shift round repair slew and capacitance again, and 6ae2ba1 buffers an input port's long net at its loads' centroid; on a scratch run of that ECO stage on this routed top, sign-off gives SIGNOFF PASS rng_top, 31 passed (record 41, not a clean-checkout build).
- **The estimator spot (design review F6) is closed in this build:** a partial blockage holds it to 55% during global placement (a9ba377), and the top's detailed routing is clean in its twelfth pass (20,788 markers to 9 in ten passes, then 0), where the builds of 62d13fd and adaa293 stalled there.
- **Project scripts on this build:** FLAT PASS in both modes at both corners, scan shift through all 20 chains, the four-state check and the floorplan check (top 55.3%) pass. The clock report and the spread report pass at the fast corner and fail at the slow one (spread 0.838 ns in the clock report, 0.870 ns in the spread report, against 0.7 ns; design review F3).
- The release run of ed61523, started at 13:21, gave the same channel as adaa293, byte for byte, and was stopped in the top's ninth routing pass to free its threads for a9ba377.

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3).

## Targets and results

Both columns come from the clean-checkout `make signoff` of a9ba377 (record 41), with the sign-off command and the project's scripts run by make.

| Target | Limit | rng_channel (record 41, release build of a9ba377) | rng_top (record 41, release build of a9ba377) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | FAIL on electrical, 29 checks pass |
| Testbench, RTL | pass | 16 of 16 | 16 of 16 |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 |
| IF and bank throughput | 100% | 100, 100 | 100, 100 |
| Coverage, lines and branches | 90% | 100%, 98.6% | 99.0%, 97.8% |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 86.7%, 75.0% |
| Setup, slow corner, 5% OCV | 0 ns | +0.015 ns | passes in every mode (0.000 ns) |
| Hold, every corner | 0 ns | +0.016 ns (fast) | +0.039 ns func fast, +0.039 ns shift fast |
| Slew, capacitance | Liberty and SDC limits | passes | **fails**: 6 pins over slew (2.646 ns against 2.507 ns), 1 over capacitance (321.8 fF against 300 fF), slow corner |
| Clock slew, typical | 150 ps | 109 ps | 94.8 ps |
| Port skew at port registers | each clock's own limit in signoff/ | passes; worst 0.449 ns (test_clk in shift, limit 1.2 ns) | passes; worst 0.431 ns (test_clk in shift, limit 1.2 ns) |
| Skew within a domain, flat | 0.7 ns | | 0.920 ns slow, 0.513 ns fast |
| Skew at crossing registers, flat | 0.7 ns | | 0.838 ns slow, 0.461 ns fast |
| Launch-to-capture spread, flat (spread report) | 0.7 ns | | 0.870 ns slow, 0.461 ns fast |
| Insertion after the root gates, mismatch | 3.0 ns, 0.35 ns | | 3.297 and 0.520 ns slow; 1.513 and 0.325 ns fast |
| Flat timing across the hierarchy | 0 ns | | FLAT PASS in both modes at both corners: setup 0.000 ns, hold +0.016 ns fast |
| Crossings | pass | passes | passes |
| Router check | 0 | 0 | 0 |
| DRC deck | clean | 0 | 0 |
| LVS | clean | clean | clean |
| Antennas | 0 | 0 | 0 |
| Static IR drop | 1.5% per level | 0.193% | 0.262% |
| Power on the workload | | 36.50 mW | 155.35 mW |
| Scan shift, all chains | pass | 4 chains pass | 20 chains pass |
| Four-state check after reset | pass | | passes |
| Floorplan and scan check | 56% | passes | passes, 55.3% of spine and column rows |
| Hand-off views read back | pass | | not run on this build; 143 checks pass on the build of record 39 |
| Outline goal | 1,155,000 and 5,800,000 um2 | 1,147,400 um2 (passes) | 5,761,111 um2 (passes) |
| Cell area, routed | | 493,696 um2 | 435,850 um2 |

## Closed in this release

Closed in record 41:
- The top's slow detailed routing at the estimator spot of the east column (design review F6, records 39 and 40): the partial blockage of a9ba377 holds the spot to 55% during global placement, and the release build's detailed routing is clean in its twelfth pass, with no spot round.
- A release build of the top with the passing channel ran to its sign-off: the build of a9ba377, where only the electrical check fails (open items).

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

- **The top's slew and capacitance after the ECO's diodes (record 41).** In the release build of a9ba377 sign-off reads six pins over the slew limit (scan_en_fanout_3_1_buffer/A and its diode ANTENNA_212/A, 2.646 ns against 2.507 ns) and one over the capacitance limit (u_register_file/g_channel[0].aid_ratio_value[13] Q, 321.8 fF against 300 fF) at the slow corner, in both modes. The ECO's func round repaired six nets and then put in 157 antenna diodes, which loaded four more past its margin; the shift round did not read slew or capacitance. ad6171b has the shift round repair both again, and 6ae2ba1 puts the buffer of an input port's net at its far loads' centroid: a buffer beside the scan_en pin, 3 mm from its loads in the column, made the slew 3.29 ns. On a scratch run of the shift round of 6ae2ba1 on this routed top, with the finishing stage run by hand, sign-off gives SIGNOFF PASS rng_top, 31 passed (record 41); that is not a clean-checkout build, and the project's scripts did not run on it. No clean-checkout build has run 6ae2ba1 yet (see Release).
- Top clocks at the slow corner: the best figure is the release build of record 39, spread 0.813 ns, domain skew 0.948 ns and crossing skew 0.830 ns against 0.7 ns, insertion after the root gates 3.366 ns against the plan's 3.0 ns and mismatch 0.489 ns against 0.35 ns. The release build of record 41 reads 0.838, 0.920 and 0.838 ns, 3.297 and 0.520 ns. The fast corner passes every figure (mismatch 0.325 ns in record 41). Three routed release builds with different trees and floorplans missed it before: 1.176 ns (record Closure on the turned column), 1.086 ns (record Release run with registered forwarding) and 0.839 ns (record 38). What limits it is the insertion: about 2 ns of it lies inside the channel, from its clock pins on the west edge along its 2.86 mm length, and the SDC's 5% derates turn 3.4 ns of unshared tree into about 0.34 ns of spread before any mismatch. Design review F3 names the next step, the divided clocks gated inside each partition, which changes the architecture and needs its own review.
- The spread report fails at the slow corner, 0.813 ns in record 39 (classes b setup and hold, c setup, d hold) and 0.870 ns in record 41 (b setup and hold, d hold), and passes at the fast corner (0.482 and 0.461 ns). Its limit is the clock report's.
- The channel's constraints give clk_quarter to clk_half the plain 0.05 ns of hold uncertainty, where the top's pins put up to 0.105 ns of skew on that pair at the fast corner (record 39). Its paths are the east inputs, which the route stage repairs with 0.35 ns more, and flat hold passes on them; the SDC does not yet carry it.
- The route stage reads one extraction set at both corners, while sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the extracted capacitance. The channel's ECO stage now reads its own extraction scaled that way; the route stage and the top's ECO stage do not.
- The top's DRC deck runs the kit's main rules only, as a release of over 10,000 cells does (signoff/rng_top.toml).
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000 (specification, section Planned size).
- Mutant survivors: 3 in the channel and 9 in the top, each invisible at the ports under the stimulus that the documents allow (record 24).

## Release

Release 1.0 is not tagged: no clean-checkout `make signoff` has yet passed both levels.

- The release build of record 41 is the clean clone of a9ba377, `make signoff` into an empty build folder from 14:49 to 17:24. Its channel passes sign-off (SIGNOFF PASS rng_channel, 29 passed); its top fails the electrical check only (SIGNOFF FAIL rng_top, 29 passed). Both layout pictures, runs/signoff.csv and the figures of the table above come from this build. `make handoff-check` was not run on it.
- A clean-checkout `make signoff` of ad6171b started at 17:26. Its channel passed sign-off for the third time in this session; it was stopped at 18:21 in the top's route stage, once a scratch run had shown that its ECO stage made the scan_en slew worse.
- The candidate for release 1.0 is a clean-checkout `make signoff` of 6ae2ba1 or a later commit with the same stages. Its channel and its top up to detailed routing are those of a9ba377, and its ECO stage is the one that passes the electrical check on the scratch run. The slow-corner clock and spread figures stay in signoff/pending (design review F3).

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
