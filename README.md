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

![rng_top routed, with the four channel GDS and the SRAMs merged](runs/rng_top_layout.png)

**Status: not signed off.** Both levels have been routed, streamed to GDS and run through the full `signoff run` in both modes at every corner. The channel's second pass (record 22-channel-second-pass) closes its slew and capacitance and brings setup from -2.515 ns to -0.357 ns, but leaves a crowded routing spot in front of one SRAM column with 265 shorts. The top's completed sign-off run (record 18-top-signoff) rests on the first channel. The top was then rebuilt on the second channel with the grid, clock and naming fixes (record 23-top-second-channel). Its timing, clock, electrical, routing, antenna, crossing and LVS checks have run, together with flat timing, the clock report and scan shift. Its DRC, function and IR checks have not run. Every miss stands in signoff/pending with its figure.

The RTL was frozen at f8b537e (specification, section RTL freeze). One change came after it, with its reason in design review T1: rng_prefix_adder keeps its prefix levels through synthesis, and the fold bank's sums use it (0f466a3). The outline at the 56% starting utilization is rng_channel 2809.92 x 408.24 um and rng_top 3454.92 x 1727.46 um (2:1).

## Targets and results

Each figure names the run record in runs/ that made it:

- 22 is the channel's second pass: sign-off run 3 at commit 0cd3deb.
- 15 is the channel's first pass: sign-off run 2, flow 86d8486, configuration a4c0dbb.
- 18 is the top's sign-off, completed on the first channel's views at 3783f1a. Its flow and clock figures come from the project's scripts on that run's netlists and SPEF (scripts at cd411d4).
- The top's coverage and mutant figures were the same again in a run of those checks on the RTL of 0f466a3 (record 24-mutant-survivors).
- 23 is the top rebuilt on the second channel at 0cd3deb. Its figures come from sign-off checks without DRC, in their own output folder, and from the project's scripts on their netlist and SPEF (7d288b7).

| Target | Limit | rng_channel, second pass (22) | rng_channel, first pass (15) | rng_top (18) | rng_top rebuilt (23) |
|---|---|---|---|---|---|
| Testbench, 11 runs, RTL | pass | 16 of 16 | 16 of 16 | 16 of 16 | not run |
| Gate-level runs, 3 random starts and all ones | pass | 22 of 22 | 22 of 22 | 3 of 22 (tool limit, see Open items) | not run |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | 100, 100 | not run |
| Coverage, lines and branches | 90% | 100%, 98.6% | 100%, 98.6% | 99.0%, 97.8% | not run |
| Mutants caught, all and control | 85% and 70% | 93.3%, 95.0% | 93.3%, 95.0% | 86.7%, 75.0% | not run |
| Setup, slow corner, 5% OCV | 0 ns | -0.357 ns (3 endpoints) | -2.515 ns (106 endpoints) | passes in every mode (+0.087 ns) | passes |
| Hold, slow and fast corners | 0 ns | -0.040 ns (fast, 11 endpoints) | -0.033 ns (1 endpoint) | -0.020 ns func (fast), -1.748 ns shift (slow, 50 endpoints) | -0.020 ns func (fast), -0.070 ns shift (slow, 1 endpoint); output hold -0.185 ns on rec_clk in shift |
| Recovery | 0 ns | passes | -0.029 ns | passes | passes |
| Slew, capacitance | Liberty and SDC limits | pass | 3.59 ns, 535 fF | 3.56 ns (305 pins), 416 fF (48 pins); clk_fast has no input buffer | 0.724 ns on 3 SRAM inputs (limit 0.595), 317 fF (limit 300) |
| Clock slew, typical corner | 150 ps | 190.4 ps (5 pins) | 240.5 ps (15 pins) | passes | passes |
| Port skew | 1.2 ns | 0.293 ns | passes | test_clk 2.095 ns in shift | passes |
| Skew within a domain | 0.7 ns | 0.482 ns | 0.742 ns | flat: 1.116 ns (slow), 0.507 ns (fast) | flat: 1.073 ns (slow), 0.458 ns (fast) |
| Skew between clk_fast and a divided clock at crossing registers, flat | 0.7 ns | | | 1.360 ns (slow), 0.485 ns (fast) | 1.059 ns (slow), 0.384 ns (fast) |
| Launch-to-capture clock spread, cross-ratio paths, flat | 0.7 ns | | | 1.295 ns (slow), 0.450 ns (fast) | 1.124 ns (slow), 0.392 ns (fast) |
| Insertion delay, pin to flop or SRAM, flat | 5.1 ns | 2.50 ns inside the channel | 2.57 ns inside the channel | 4.161 ns (slow), 1.715 ns (fast) | 4.077 ns (slow), 1.652 ns (fast) |
| Insertion after the root gates, mismatch at crossing registers | 3.0 ns, 0.35 ns | | | 3.745 and 0.863 ns (slow), 1.534 and 0.258 ns (fast) | 3.677 and 0.702 ns (slow), 1.481 and 0.202 ns (fast) |
| Flat timing across the hierarchy | 0 ns | | | setup -2.785 ns (inside the first channel), -0.495 ns (clk_fast); hold -0.030 ns (func, fast), -1.793 ns (shift, slow) | setup -0.626 ns (fold bank in the channels); hold -0.043 and -0.072 ns (func), -0.118 and -0.083 ns (shift) |
| Crossings | pass | fails: a reset synchronizer's first stage feeds a lockup latch | passes | passes | passes |
| Router check | 0 | 554 markers, 265 shorts | 36 markers, 22 shorts | 0 markers, 1 short (VDD to VSS) | passes |
| DRC deck | clean | 90 | 5 | 7 of 10 items fail: TM1.a 552, TV1.a 183, TV1.b 1 at the supply joins; 20 spacing markers inside the channels | not run |
| LVS | clean | 24 shorts | 6 shorts | 1 short (VDD to VSS) | no short; the channel macro not shown clean |
| Antennas | 0 | 144 nets | 9 nets | 165 nets | 132 nets |
| Static IR drop per rail | 1.5% per level, 3% in all | 0.469% VDD, 0.129% VSS | 0.445% VDD, 0.130% VSS | 0.141% VDD, 0.164% VSS; split with record 15: 0.586% and 0.294%, pass | not run |
| Power on the workload | | 35.65 mW | 34.8 mW | 147.3 mW | not run |
| Scan shift through every chain, final netlists | pass | 4 chains of 838 (scripts/scan_shift.sh on the sign-off netlist of record 22) | 4 chains of 838 | 20 chains (928, 928, 928, 925, 16 of 838) | 20 chains (928, 928, 928, 925, 16 of 838) |
| Four-state reset check (Icarus) | no unknown control output | pass (CI at f02f7ed) | pass (CI at e7c3eeb) | pass (CI at e7c3eeb) | pass (CI at f02f7ed) |
| Starting utilization | 56% | 56% by construction | 56% | 41.4% (in signoff/pending) | 41.4% |
| Plain channels between partitions | 30 um | | | 26.46 um (record 07) | 26.46 um |
| Cells after synthesis | estimate 16,000 and 14,000 | 25,850 | 22,740 | 15,119 | 15,119 |


## Open items

- rng_channel: 554 router markers and 265 shorts at one spot between the SRAM rows, x 2200 to 2300 um, in front of the Q column, where Metal2 pin access is crowded. The DRC (90), LVS (24 shorts) and most antenna misses sit there too. Holding the whole gap to 65% of the placement density cleared global routing but not this spot. The next placement should thin the cells there.
- rng_channel: the scan stitching can make a reset synchronizer's first stage the last flop of a clock's run before a lockup latch, which the crossings check refuses. flow/stitch.tcl keeps such a stage off the end of a chain only. Not changed yet.
- rng_channel: setup -0.357 ns on three fold-bank endpoints, hold -0.040 ns at the fast corner on the readout address into one SRAM, and clock slew 190.4 ps on 5 pins.
- rng_channel: no antenna round after detailed routing. The round took the routing from 586 to 2,195 markers (record 22).
- rng_top, gate-level runs from random starts: at the top, sign-off simulates each channel as its RTL without the power-on event that netlist flip-flops get. A reset that is low from time zero then never clears the channel's reset synchronizers (record 20-top-gatesim-trace). This row is kept as a tool limit. With the event given, every run passes. The channel's own gate-level runs (22 of 22) stand in.
- rng_top, rebuilt on the second channel and checked without DRC, function and IR checks (record 23). The shift hold, port skew and supply short are gone, flat setup is -0.626 ns and shift hold -0.118 ns. The rebuild includes:
  - the plain-channel supply ties between rails, with a check for any other-net shape near them;
  - the TopVia1 joins stacked along the straps (the VDD to VSS short, TM1.a, TV1.a);
  - ring_clk padded at its root to the core trees' arrival in scan shift (the shift hold and port-skew misses);
  - clock estimates from the platform's clock wire instead of Metal4 and Metal5;
  - fanout buffers named apart from their nets.
- rng_top, rebuilt: hold -0.070 ns in shift and -0.185 ns of output hold on rec_clk, slew on 3 SRAM inputs and capacitance on 3 pins, 132 antenna nets (its antenna round stopped on congested guides), and the slow-corner figures of the clock report (skew 1.073 ns, crossing skew 1.059 ns, spread 1.124 ns, 3.677 ns after the root gates, mismatch 0.702 ns).
- The top logic's starting utilization is 41.4% against 56%. The 2:1 die has its height set by the four-strip stack, and the east column must be at least 0.55 mm wide for the 512x32 SRAMs.
- The design is larger than estimated: 4 x 25,850 + 15,119 cells after synthesis against about 78,000.
- Mutant survivors: 3 in the channel and 9 in the top. Each is either invisible at the ports under the stimulus that the documents allow, or changes something that the documents leave open. A check written for one of them (range NCO late_ready) did not catch it and was not kept. doc/verification.rst, section on mutants, gives each one's reason (record 24-mutant-survivors).
- Duplicated code: the stage-report procedures in flow/report_timing.tcl, flow/backend.tcl, flow/rng_top/stages.tcl and scripts/flat_timing.tcl, and the view-reading code of flow/abstract.tcl and flow/rng_top/views.tcl. Merging them into flow/setup.tcl would rerun every stage of both levels.
- `make signoff` from a clean checkout has not run end to end. The stages ran through make, apart from three cases: the channel's detailed stage kept the database that was written before its removed antenna round, with its checksums updated by hand (record 22); the first top's route stage ran by hand; and one full pass of both levels and both sign-off runs takes longer than a session.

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
build/handoff/), and `make signoff`, which builds both levels from a clean
checkout to GDS and runs the sign-off command and the project's own
scripts. The build folder `build/` is not part of the repository.

## Documents

The documents in doc/ are reStructuredText: Aragonite-RNG specification,
Interface, Channel partition, Top level, Physical design, Verification,
Sign-off, Integration notes and Design review.
