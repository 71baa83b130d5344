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

**Status: not signed off.** Both levels are routed and streamed to GDS. rng_channel has a complete sign-off run in both modes at every corner. rng_top's run reported every check but its DRC deck, which was still running when the session ended and was cut, so the top has no verdict yet. The project's flat timing, clock and scan scripts have run on sign-off's netlists and parasitics. Every miss stands in signoff/pending with its figure. The misses of both levels trace back mainly to the channel's placement (the fold bank between the SRAM rows and the port registers along the strip), the top's test-clock tree in shift mode, and gate-level runs of the top from random starts, which are not yet traced.

The RTL is frozen at f8b537e (specification, section RTL freeze). The
outline at the 56% starting utilization is rng_channel 2809.92 x 408.24 um
and rng_top 3454.92 x 1727.46 um (2:1).

## Targets and results

Sources name the run record in runs/ and the commit of the flow or
configuration that made the figure. Channel sign-off figures are from
record 15-channel-signoff (second run; flow 86d8486, configuration
a4c0dbb). Top sign-off figures are from record 18-top-signoff (flow
563d89d, configuration a4c0dbb); that run was cut by the end of the session
while its DRC deck was still running, so it has no verdict. Flat and clock
figures are from the project's scripts on that run's netlists and SPEF
(scripts at cd411d4), also in record 18.

| Target | Limit | rng_channel | rng_top | Source |
|---|---|---|---|---|
| Testbench, 11 runs, RTL | pass | 16 of 16 | 16 of 16 | records 15, 18 |
| Gate-level runs, synthesized and final netlists, 3 random starts and all ones | pass | 22 of 22 | 3 of 22 (fails from some random starts) | records 15, 18 |
| IF and bank throughput | 100% | 100, 100 | 100, 100 | record 15; CI on a clean clone at e7c3eeb |
| Coverage, lines and branches | 90% | 100%, 98.6% | check passed (figures not written: run cut) | records 15, 18 |
| Mutants caught | 85% and 70% | 93.3%, 95.0% | check passed (figures not written: run cut) | records 15, 18 |
| Setup, slow corner, 5% OCV | 0 ns | -2.515 ns (clk_half, 106 endpoints) | passes in every mode | records 15, 18 |
| Hold, slow and fast corners | 0 ns | -0.033 ns (1 endpoint) | -0.020 ns func (fast), -1.748 ns shift (slow, 50 endpoints) | records 15, 18 |
| Recovery | 0 ns | -0.029 ns (4 endpoints) | passes | records 15, 18 |
| Slew, capacitance | Liberty and SDC limits | 3.59 ns (146 pins), 535 fF (102 pins) | 3.56 ns (305 pins), 416 fF (48 pins); clk_fast has no input buffer | records 15, 18 |
| Clock slew | 150 ps | 240.5 ps (15 pins) | passes | records 15, 18 |
| Port skew | 1.2 ns | passes | test_clk 2.095 ns in shift (86 port registers) | records 15, 18 |
| Skew within a domain, flat | 0.7 ns | 0.742 ns (sign-off's clock_skew_ns, check passed) | 1.116 ns (slow), 0.507 ns (fast) | records 15, 18 |
| Skew between clk_fast and a divided clock at crossing registers, flat | 0.7 ns | | 1.360 ns (slow), 0.485 ns (fast) | record 18 |
| Launch-to-capture clock spread, cross-ratio paths, flat | 0.7 ns | | 1.295 ns (slow), 0.450 ns (fast) | record 18 |
| Insertion delay, pin to flop or SRAM, flat | 5.1 ns | 2.566 ns inside the channel | 4.161 ns (slow), 1.715 ns (fast) | records 15, 18 |
| Insertion after the root gates, mismatch at crossing registers | 3.0 ns, 0.35 ns budgets | | 3.745 and 0.863 ns (slow), 1.534 and 0.258 ns (fast) | record 18 |
| Flat timing across the hierarchy | 0 ns | | setup -2.785 ns (clk_half in the channels), -0.495 ns (clk_fast); hold -0.030 ns (func, fast), -1.793 ns (shift, slow) | record 18 |
| Router check | 0 | 36 markers, 22 shorts | 0 markers, 1 short (VDD to VSS) | records 15, 18 |
| DRC deck | clean | 5 | not finished (run cut) | records 15, 18 |
| LVS | clean | 6 shorts | 1 short (VDD to VSS) | records 15, 18 |
| Antennas | 0 | 9 nets | 165 nets | records 15, 18 |
| Static IR drop per rail | 1.5% per level, 3% in all | 0.445% | 0.14% VDD, 0.16% VSS (chip-strap feed points); split script not run | records 15, 18 |
| Power on the workload | | 34.8 mW | not written (run cut); each channel counted at 34.8 mW | records 15, 18 |
| Scan shift through every chain, final netlists | pass | 4 chains of 838 | 20 chains (928, 928, 928, 925, 16 of 838) | records 15, 18 |
| Four-state reset check (Icarus) | no unknown control output | pass | pass | CI on a clean clone at e7c3eeb |
| Starting utilization | 56% | 56% by construction | 41.4% (in signoff/pending) | record 07-placed-both-levels (flow ca3e2ed) |
| Plain channels between partitions | 30 um | | 26.46 um | record 07-placed-both-levels (flow ca3e2ed) |
| Cells after synthesis | estimate 16,000 and 14,000 | 22,740 | 15,114 | record 15; record 07-placed-both-levels |

Every miss stands in signoff/pending with its figure. The misses of both levels trace back mainly to the channel's placement (the fold bank between the SRAM rows and the port registers along the strip), the top's test-clock tree in shift mode, and gate-level runs of the top from random starts, which are not yet traced.

The RTL is frozen at f8b537e (specification, section RTL freeze). The
outline at the 56% starting utilization is rng_channel 2809.92 x 408.24 um
and rng_top 3454.92 x 1727.46 um (2:1).

## Targets and results

Channel figures come from record Channel sign-off (second run, flow
86d8486 with the configuration of a4c0dbb). Top figures come from record Top sign-off (flow 563d89d, configuration and scripts of cd411d4), flat figures from the project's scripts on that run's netlists and SPEF.

| Target | Limit | rng_channel | rng_top |
|---|---|---|---|
| Testbench, 11 runs, RTL | pass | 16 of 16 | 16 of 16 |
| Gate-level runs, synthesized and final netlists, 3 random starts and all ones | pass | 22 of 22 | 3 of 22 (fails from random starts) |
| IF and bank throughput | 100% | 100, 100 | 100, 100 (CI) |
| Coverage, lines and branches | 90% | 100%, 98.6% | pass |
| Mutants caught | 85% and 70% | 93.3%, 95.0% | pass |
| Setup, slow corner, 5% OCV | 0 ns | -2.515 ns (clk_half, 106 endpoints) | pass in every mode |
| Hold, slow and fast corners | 0 ns | -0.033 ns (1 endpoint) | -0.020 ns func (fast), -1.748 ns shift (slow, 50 endpoints) |
| Recovery | 0 ns | -0.029 ns (4 endpoints) | pass |
| Slew, capacitance | Liberty and SDC limits | 3.59 ns (146 pins), 535 fF (102 pins) | 3.56 ns (305 pins), 416 fF (48 pins); clk_fast has no input buffer |
| Clock slew | 150 ps | 240.5 ps (15 pins) | pass (test_clk port skew 2.095 ns against 1.2 in shift fails) |
| Skew within a domain | 0.7 ns | 0.742 ns (sign-off's clock_skew_ns; the clocks check passed) | 1.116 ns flat (slow), 0.507 ns flat (fast) |
| Flat timing across the hierarchy | 0 ns | | setup -2.785 ns (clk_half in the channels), -0.495 ns (clk_fast); hold -0.030 ns (func, fast), -1.793 ns (shift, slow) |
| Launch-to-capture clock spread, cross-ratio paths | 0.7 ns | | 1.295 ns (slow), 0.450 ns (fast) |
| Insertion delay, pin to flop or SRAM | 5.1 ns | 2.566 ns inside the channel | 4.161 ns (slow), 1.715 ns (fast); budget after the root gates 3.745 ns against 3.0 |
| Router check, DRC deck | 0 | 36 markers, 22 shorts; 5 DRC | 0 markers, 1 short (VDD to VSS); DRC see record |
| LVS | clean | 6 shorts | 1 short (VDD to VSS) |
| Antennas | 0 | 9 nets | 165 nets |
| Static IR drop per rail | 1.5% per level, 3% in all | 0.445% | 0.14% VDD, 0.16% VSS (from the chip-strap feed points) |
| Power on the workload | | 34.8 mW | see record |
| Scan shift through every chain, final netlist | pass | 4 chains of 838 | 20 chains (928, 928, 928, 925, 16 of 838) |
| Four-state reset check (Icarus) | no unknown control output | pass (CI) | pass (CI) |
| Starting utilization | 56% | 56% by construction | 41.4% (in signoff/pending) |
| Plain channels between partitions | 30 um | | 26.46 um |
| Cells | estimate 16,000 and 14,000 | 22,740 synthesized, 28,292 placed | 15,114 synthesized |

Every miss stands in signoff/pending with its figure. The runs and their
records are listed in runs/README.rst.

## Open items

- The channel's fold bank logic lies over the 1.4 mm between its SRAM
  pairs and is packed to about 95% at two spots, where detailed routing
  left 36 markers and 22 shorts (the DRC and LVS misses come from the same
  spots). Its nets came out of routing with slews of up to 2.3 ns, which
  global-route parasitics did not show, so clk_half misses setup by
  2.5 ns at the slow corner. A repair stage on the routed database stopped
  on congestion. The cure is a new channel placement with a density limit
  between the SRAM rows.
- The channel's port registers lie along the strip instead of beside the
  east pins, which gives the slew, capacitance and antenna misses. Fencing
  all of u_channel_port east made the NCOs 4.7 ns worse (record Channel port
  registers fenced east); only the registers that drive east pins should be
  fenced.
- The top fails gate-level runs from some random starts (channel 1's first
  record, one ring read), though the RTL runs and the all-ones start pass.
  Not yet traced.
- In shift mode test_clk reaches the ring segment's tree 2.1 ns before the
  core trees, which gives the top's shift hold and port skew misses.
- At the slow corner the flat clock report misses skew (1.116 ns), skew at
  crossing registers (1.360 ns), spread (1.295 ns), the 3.0 ns budget after
  the root gates (3.745 ns) and the 0.35 ns mismatch budget (0.863 ns); the
  fast corner passes all of them.
- One VDD to VSS short at the top, where a Metal5 supply pair along a plain
  channel crosses a via stack of the other net.
- The top's antenna repair after detailed routing stopped on congested
  guides (165 nets left).
- The top logic's starting utilization is 41.4% against 56%. The die is a
  2:1 rectangle whose height is set by the four-strip partition stack, and
  the east column must be at least 0.55 mm wide for the 512x32 SRAMs with
  their halos.
- The design is larger than estimated: 4 x 22,740 + 15,114 = 106,074 cells
  after synthesis against about 78,000. HALFBAND_TAPS is at its smallest
  accepted value (11).
- Duplicated code: the stage-report procedures in flow/report_timing.tcl,
  flow/backend.tcl, flow/rng_top/stages.tcl and scripts/flat_timing.tcl, the
  headers of both levels' floorplan and power-grid scripts, and the
  constraint and parasitics reading of flow/abstract.tcl and
  flow/rng_top/views.tcl. Merging them into flow/setup.tcl would rerun every
  stage of both levels, so it waits for the next rebuild.
- The top's fanout buffers share their names with their output nets
  (flow/rng_top/stages.tcl); the finish stage renames them before the
  netlist is written.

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
