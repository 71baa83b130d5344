Antenna diodes and the strict GDS check
=======================================

This record holds the first layout of both levels with antenna diodes
beside every gate that a channel input drives and beside every SRAM input
(cb318f3, Physical design, section Antennas), the strict antenna check of
the GDS at both levels, the channel ECO stage's changes that the
channel's sign-off run called for (3344a13), and the channel's diodes
placed after its route stage's repairs (f2b8423), which the top's
route-stage GDS called for.

The top's GDS of record Layout and sign-off of the repaired design had
broken the antenna rule on 13 channel-input nets (worst
u_channel2/cfg_int_len[12], 483 on Metal4 against 200), measured on the
merged GDS with the kit's deck changed so that a layer counts only the
diffusion that its own metal joins. check_antennas, which sign-off runs,
does not see the metal and gates inside the channels and SRAMs.

Times are the machine's clock. Threads were pinned as in the flow (four
for the layout stages, twelve for the top's routing, eight for a sign-off
run and the channel's ECO stage, four for the strict check).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - a
     - ``make signoff`` of cb318f3 from an empty build folder, started
       02:48; channel to views 02:48 to 03:44, channel sign-off run to
       04:03, strict check of the channel's GDS to 04:11; top synthesis to
       detailed routing 03:44 to 06:01; top ECO stage from 06:01
     - SIGNOFF FAIL rng_channel (slack: hold -0.009 ns); channel's GDS
       ANTENNA PASS; top routed clean; the top's ECO stage was still
       running when this record was written (section Not run)
   * - b
     - the channel of cb318f3 with the ECO stage's extraction taking the
       rules' resistance, in a second checkout (every channel stage ran
       again, synthesis to views; detailed routing repeated run a's
       markers pass for pass), then its sign-off run and strict check
     - SIGNOFF PASS rng_channel, hold +0.00006 ns; ANTENNA PASS
   * - c
     - as b, with one more delay cell per short endpoint in up to three
       rounds (ECO stage only)
     - slack: setup -0.033 ns on the scan_in[3] path that got three cells;
       the sign-off run was stopped after its slack group
   * - d
     - as b, with the delay cells counted from the shortfall, three at
       most (ECO stage only; the ECO stage of 3344a13)
     - SIGNOFF PASS rng_channel, setup +0.052 ns, hold +0.035 ns; ANTENNA
       PASS
   * - e
     - the channel of f2b8423 (the ECO stage of d, and the diodes placed
       after the route stage's repairs), in a third checkout, every stage
       from synthesis; its sign-off run and strict check
     - SIGNOFF PASS rng_channel, 29 passed, setup +0.133 ns, hold +0.028 ns; ANTENNA PASS
   * - top-a, scratch
     - the top's route-stage database of run a written as DEF and streamed
       to GDS with run a's channel GDS and the SRAMs (def2stream, as the
       flow's GDS step does), and the strict check on it
     - ANTENNA FAIL: 317 gates over 220, 66 between 200 and 220, worst
       819.5 from Metal5
   * - top-e, scratch
     - the same DEF streamed with run e's channel GDS (the channel's pins,
       outline and abstract are those of run a), and the strict check
     - ANTENNA FAIL: 297 gates over 220, 70 between 200 and 220, worst 819.5 from Metal5; inside the channels 16 over 220 (worst 486.2 from Metal3)

CI (.ci/run, clean clone of f2b8423, empty HOME) passed, 06:59 to 07:27;
its antenna-test step printed ``ANTENNA TEST PASS: bare flag, diode_m1
pass, diode_m5 flag``.

The channel of run a
--------------------

The route stage placed 241 diodes beside the gates that the channel's
inputs drive and 1,232 beside the SRAM input pins, and legalized them
(max displacement 34.8 um, no failure). check_antennas on the global
routes found 99 nets, 11 and 6 in the repair rounds; after detailed
routing (12332 4433 4226 67 1 1 0) it found 49, and three antenna rounds
took them to 7, 3 and 2. The ECO stage read setup -0.457 ns and hold
-0.040 ns with 2 antenna nets, placed 23 repeaters, 86 hold buffers, one
delay cell (u_halfband/outer_quadrature[2]/SCD) and 6 diodes, and read
setup +0.063 ns and hold +0.038 ns after it.

Sign-off (run a): 28 passed, slack failed:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.009467 ns, scan_in[3] to u_range_nco/stage_rate[59]$_DFF_PN0_/SCD; 3 of 6917 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.007937 ns, u_channel_port/readout_address[3]$_DFF_PN0_/Q to u_fold_bank/clear_address[3]$_DFF_PN0_/D; 1 of 6917 endpoints miss

Setup +0.148 ns, cell area 505,454 um2 (497,893 in record Layout and
sign-off of the repaired design; the diodes are about 8,000 um2), power
36.92 mW. Every other group passed.

The strict check of the channel's GDS (run a):

.. code-block:: text

   ANTENNA PASS /work/main/build/channel/final.gds: 0 gates over 220, 0 between 200 and 220, 0 items of other rules

Why the ECO stage missed hold
-----------------------------

The ECO stage extracted the routed channel with the LEF's resistance
(-lef_res); sign-off extracts with the rules' own. A scratch session read
the ECO stage's output database with each extraction, scaled as sign-off
scales capacitance, at sign-off's 60 worst hold endpoints of the
functional mode at the fast corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - LEF resistance
     - Rules' resistance
   * - u_range_nco/stage_rate[59]/SCD (from scan_in[3])
     - -0.0095
     - +0.3131
     - -0.0052
   * - u_fold_bank/clear_address[3]/D
     - -0.0079
     - +0.0447
     - -0.0079
   * - u_halfband/outer_quadrature[2]/SCD (from scan_in[1])
     - -0.0004
     - +0.0725
     - +0.0038
   * - the other 57
     - +0.0045 to +0.0617
     - -0.0136 to +0.0602 from sign-off
     - as sign-off, to 0.0001 ns

With the LEF's resistance the scan data pin of stage_rate[59] saw a
0.61 ns edge against 0.22 ns at sign-off, on the same 249 fF net, and the
hold path read 0.32 ns longer. The 0.05 ns on the fold bank's
clear_address registers was not traced to one net. With the rules'
resistance every one of the 60 read within 0.005 ns of sign-off (the
two scan-port paths 0.0043 and 0.0042 ns high, the input delay's mean
clock arrival; the others as sign-off), so the stage's margins (0.03 ns, 0.12 ns from the input
ports) mean at sign-off what they mean in the stage.
The channel's finishing stage still extracts with the LEF's resistance
for the channel's timing views; that was not changed here (open items).

The channel of runs b, c and d
------------------------------

Run b (the ECO stage's extraction alone changed) read hold -0.071 ns
before repair and +0.004 ns after it: 20 repeaters, 94 hold buffers, 3
delay cells (outer_quadrature[2], stage_rate[59], and
u_range_nco/u_aid_multiplier/product[60] at +0.108 ns under the port
margin). Its sign-off run passed, 29 passed, with setup +0.053 ns and hold
+0.00006 ns, at outer_quadrature[2]/SCD: one delay cell had made up 0.075
of the 0.191 ns that the path lacked against the port margin. Every other
hold endpoint read at least +0.035 ns in both modes. The strict check of
its GDS passed with no gate over 200.

Run c added one more delay cell in each of up to three rounds while an
endpoint read short. The session reads each new net without wires, so the
second round read outer_quadrature[2] at -0.080 ns with one cell already
in, and both scan paths got three cells: hold +0.166 and +0.293 ns, but
setup -0.046 ns in the stage and -0.033 ns at sign-off on scan_in[3] into
stage_rate[59], where each chained cell cost 0.25 to 0.27 ns at the slow
corner (0.56 ns for the first, which takes the long net's load).

Run d counts the cells once, from the reading before any is inserted: one
for each 0.085 ns that the endpoint lacks, three at most.

Its ECO stage read hold -0.071 ns before repair, put 3, 2 and 1 delay
cells in front of outer_quadrature[2], stage_rate[59] and product[60]
(0.191, 0.131 and 0.012 ns short of the port margin), and read setup
+0.052 ns and hold +0.034 ns after it. SIGNOFF PASS rng_channel, 29
passed: setup +0.052 ns (u_carrier_nco/rate_tap[18]), hold +0.034 ns at
the fast corner in the functional mode and +0.035 ns in shift
(u_interval_control/loop_count[27]/SCD); the three scan paths read hold
+0.204, +0.162 and +0.213 ns and setup +0.206, +0.254 and +0.244 ns.
Lines and branches 100% and 99.1%, mutants 96.7% and 95.0% (the
survivors of record Layout and sign-off of the repaired design), IR drop
0.174%, power 36.93 mW, clock slew 81 ps, port skew 0.346 ns, cell area
505,586 um2. Its GDS passes the strict check with no gate over 200.

Times: run b 04:17 (synthesis) to 05:24 (views), sign-off run 05:25 to
05:45, strict check to 05:51; run c's ECO stage from 05:52, its sign-off
run stopped at about 06:08; run d's ECO stage from 06:09, sign-off run to
06:42, strict check to 06:58.

The top of run a
----------------

The route stage placed 466 diodes beside the SRAM input pins and 1,717
at the channels' inputs and outputs and the top's own inputs (2,183 in
all), and 33 record-port delay cells. Legalization moved the column's
cells up to 202 um (total 214,095 um, HPWL +9%), with no failure. Global
routing finished with 45 gcells over (Metal2 7, Metal4 22, Metal5 4,
TopMetal1 12), in the east column between x 2,900 and 3,400 um and y 950
and 1,300 um, where record Layout of the dropped-job repair had none;
the flow passes such overflow to the detailed router. After repair the
global-route timing read clk_fast 0.000 ns and clk_quarter -0.665 ns (the
scan lockup path into u_estimator/g_channel[3].component_value[9], the
path that read -0.508 ns in that record). Detailed routing took 34 passes
(04:13 to 06:01, 1 h 48 min; 17 passes in that record):

.. code-block:: text

   27929 12932 11491 2964 1840 1141 887 690 596 483 172 61 19 19 8 5 5 5 5 2 2 2 2 2 6 3 3 3 3 3 1 1 1 0

The route stage's extraction read setup +0.315 ns (clk_fast) and +0.553
ns (clk_quarter), hold -0.266 ns at the fast corner (clk_quarter, for the
ECO stage; -0.278 ns in that record), and check_antennas 149 nets (143).

The strict check of that database, streamed to GDS with run a's channel
GDS and the SRAMs (run top-a), failed. Sorted by where the gate lies
(outside every macro, or inside a channel's or an SRAM's outline):

.. list-table::
   :header-rows: 1

   * - Where
     - Over 220
     - 200 to 220
     - Worst
   * - the top's own cells
     - 281
     - 64
     - 819.5 from Metal5
   * - u_channel0 / 1 / 2 / 3
     - 2 / 18 / 14 / 2
     - 0 / 2 / 0 / 0
     - 410.8 from Metal3 (u_channel2)
   * - the three SRAMs
     - 0
     - 0
     -

Each gate is counted once per polygon, so a cell input of two transistors
counts twice. The top's own cells are what check_antennas sees (149 nets
for the ECO stage, whose antenna rounds took 143 nets to none in record
Layout and sign-off of the repaired design). Every failing gate inside a
channel lies within 40 um of its east edge, on an east input (cfg_int_len,
cfg_aid_ratio, cfg_loop_len, cfg_component), and is a sg13g2_dlygate4sd3_1
that the route stage's hold repair put on the input (hold5834 and the
like) or an input buffer. Each of those nets carries its port diode, but
the diode stands beside the gate that the input drove before the repair.
In the channel of run a, 197 of the 241 gates on input nets had no diode
within 20 um (pin to pin); none of the ECO stage's cells was on an input
net. The channel's own strict check passes, since only the top's metal
breaks the rule on these gates.

Run top-e merged run e's channel GDS (its abstract, with the antenna lines left out, is the same file as run a's) into the same DEF. The top's own cells read as in top-a (281 over 220, worst 819.5). Inside the channels 16 gates stay over 220 (6 / 6 / 2 / 2 in u_channel0 to 3, worst 486.2 from Metal3 in u_channel2) and 6 more stand between 200 and 220, against 36 and 2 with run a's channel. Placing the diodes after the repairs gave every gate on an input net a diode on its net, but legalization moved them as before: 197 of the 241 gates still have no diode within 20 um (23 to 86 um in the first listed). The east edge's rows, full of input buffers and delay cells, leave no site beside the gates, so the diode joins the net through the channel's higher metal. Not yet tried: room beside those gates, or the diode placed and fixed before the cells around it are legalized.

Not run
-------

- The top of run a past its route stage. Its ECO stage started at 06:01
  (functional round: hold -0.266 ns, 13 nets over the slew and
  capacitance margin, 149 antenna nets; 396 cells new, resized or moved
  and 593 nets to route, against 296 and 354 in record Layout and
  sign-off of the repaired design) and was still in its first detailed
  routing when this record was written (functional round, markers 12916 4523 4275 2670 2122 1550 1189 899 819 in its first nine passes). Its finishing
  stage, sign-off run, the strict check of its final GDS and the rest of
  make signoff (flat timing, clock and spread reports, scan shift, IR
  split) had not run. The run was left going; its figures are not part
  of this record.
- Any top with the channel of f2b8423: a top layout and sign-off take
  over six hours at this density (2 h 17 min from the top's scan stage to
  the end of its route stage here, 03:44 to 06:01, with 1 h 48 min of
  detailed routing, and 3 h 26 min for the ECO stage in record Layout and
  sign-off of the repaired design), more than was left of the working
  window. Run top-e stands in for the top's metal at the
  channels' inputs only: it is the route-stage DEF of run a, and the top's
  own antenna nets are left for the ECO stage.
- make handoff and make handoff-check.
- Runs b to e ran in checkouts at other paths than the main one, with
  their own build folders. Their synthesis netlists carry the source
  paths, so every channel stage ran again from synthesis; run b's
  detailed routing repeated run a's markers pass for pass.
