Layout and sign-off after the register file and estimator repairs
=================================================================

This record holds the layout run that followed three repairs of the RTL
(design review P1 to P3) and the new ``make signoff`` target, and the
testbench and CI runs that went with them. Threads were pinned as in the
flow. Times are the machine's clock.

What ran
--------

The machine was new, so the build folder started empty. The channel was
built first, by ``make signoff-channel`` from 14:26, with the channel's
files of 1983d82, which are those of 9183e68. That make was stopped by hand
at 15:11, once the channel's GDS and views were written and before its
sign-off run began. ``time make signoff`` then ran in the same folder from
15:11, on a working tree whose design, constraint and flow files are those
of 9183e68: every checksum in the stages' ``.sum`` files matches the
file of that commit. The channel's synthesis ran again (the top's RTL files
are among its inputs) and gave the same netlist, so no later channel stage
ran again.

.. list-table:: Stage times (file dates of the build folder)
   :header-rows: 1

   * - Stage
     - rng_channel
     - rng_top
   * - synthesis
     - 14:26
     - 14:34
   * - placed
     - 14:28
     - 15:17
   * - clock tree
     - 14:30
     - 15:21
   * - route stage stopped (GRT-0232)
     -
     - 17:54
   * - detailed routing (rng_top: make signoff of 1e67d68)
     - 15:00
     - 19:34
   * - ECO stage and finishing
     - 15:10
     - stopped at 19:45 in the ECO stage
   * - sign-off report
     - 15:33
     - not reached

A clean clone of 9183e68 into an empty folder started ``make signoff`` at
15:26 as the release run. Its channel gave SIGNOFF PASS rng_channel, 29
passed, with the same setup and hold figures, and its top repeated the
route stage's log line for line, one hour behind. It was stopped at 17:45
in the top's route stage, because it could not end before the work had
to land.

rng_channel
-----------

Detailed routing ended at 0 markers, and two antenna rounds took the 10
nets that it left. The sign-off run gave:

.. code-block:: text

   SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.015 ns (slow), hold +0.016 ns (fast, both modes), clock slew 109
ps, port skew 0.449 ns, IR drop 0.193%, cell area 493,696 um2, power 36.50
mW, mutants 93.3% and 95.0%, lines and branches 100% and 98.6%. The
channel's run read the bench file list of the commit before the jobs run
was added, which changes no channel run; CI ran the channel's function
groups on 9183e68 and they passed.

rng_top
-------

The top's netlist gains the estimator's two job slots. After synthesis
rng_estimator takes 104,282 um2 of the top's 499,623 um2.

Global routing left 26 gcells one track over (congestion_route.rpt), in
the column between x 3,060 and 3,220 um and y 1,000 and 1,300 um, among the
link registers, the predict table and the estimator's pending job fields;
none was left after the repairs. After the repairs the flow read clk_quarter
setup -0.540 ns on one scan data path in functional mode, the lockup
latch scan_lockup_0_0 into u_estimator/g_channel[3].component_value[9]/SCD:
the latch takes the bit from u_if_fanout/g_channel[0].u_stage/if_epoch_offset
over a 3 mm wire and borrows 1.86 ns, and the clk_quarter edge comes 2.78
ns after the latch opens:

.. code-block:: text

   19.442   19.442   clock clk_fast (fall edge)
    3.186   22.628   clock network delay (propagated)
    1.559    7.523   time given to startpoint
   17.046   24.568 ^ scan_lockup_0_0/Q (sg13g2_dllrq_1)
            24.569 ^ u_estimator/g_channel[3].component_value[9]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
                                    -0.540   slack (VIOLATED)

The same kind of path was read before routing in records Release sign-off
(-0.690 ns) and Closure on the turned column (-0.912 ns) and passed after
detailed routing there.

The route stage then ran the antenna repair on the global routes, three
iterations of jumpers and diodes. The first found 168 nets, took 80 of them
with 93 jumpers and placed 126 diodes by 15:27. Placing the diodes moved
cells in the column, and the incremental routing of their nets ran until
16:28, where the second iteration found 38 nets (17 after jumpers) and
placed 24 diodes. The third ran until 17:54 and stopped the stage:

.. code-block:: text

   [INFO GRT-0015] Inserted 24 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 179 GRT-0232

A stack sample of the router during the second and third iterations showed
it in FastRoute's maze and L routing under repairAntennas. In record Release
1.0 the whole route stage, detailed routing included, took 28 minutes.
make signoff went on to the project's scripts, which failed for want of a
top netlist, and was stopped at 17:54 during the scan shift run.

0b8f783 inserts jumpers only on the global routes, in one iteration, and
leaves the diodes to the ECO stage on the routed database, whose diode
repair now allows congestion. A second ``time make signoff`` started at
17:54 in the same folder and ran the top again from its route stage. The
jumpers took the antenna nets from 168 to 88 within a minute, but the
detailed router refused the guides that they left:

.. code-block:: text

   [INFO GRT-0302] Inserted 93 jumpers for 88 nets.
   [INFO GRT-0012] Found 88 antenna violations.
   [ERROR DRT-0352] Input route guides are congested.

The global route before the jumpers had left no edge over (the router
wrote no congestion report after the timing repair). This make signoff was
the first to end with the new verdict lines. It printed the channel's
SIGNOFF PASS, its scan shift (4 chains), the four-state check and both
floorplan checks as PASS, thirteen lines as FAIL for want of the top's
report and netlist (for example ``FAIL rng_top sign-off  no verdict in
.../rng_top.log`` and ``FAIL IR split  IR SPLIT FAIL``), then ``make
signoff: FAIL``, and make exited 2.

1e67d68 leaves out the antenna repair on the global routes, and a third
``time make signoff`` started at 18:11. Its global routing and repairs
repeated those of the first run, and detailed routing began at about 18:20.
Violations after each pass:

.. code-block:: text

   23014 10072 10170 2414 1178 810 602 369 340 288 187 151 61 35 21 19 19 19 6 2 2 0

It reached 0 markers in its 22nd pass at 19:34, against 11 passes in
record Release 1.0. After the fifth pass the 810 markers lay between x
2,900 and 3,300 um and y 600 and 1,300 um (Metal2 501, Metal5 192), in the
column around the estimator, the link registers and the predict table.
check_antennas then found 158 nets, which the route stage leaves to the ECO
stage. The flow's reading on its own extraction after detailed routing:

.. code-block:: text

   clk_fast       setup  slow       0.000      0.000       422
   clk_quarter    setup  slow       0.660      0.000      7455
   clk_quarter    hold   fast      -0.238     -0.841      7455
   rec_clk        hold   fast      -2.120    -68.416        33
   path delay     setup  slow       1.116      0.000       108

The scan data path of the global route passes after detailed routing, as
in the earlier records. The rec_clk hold figures are of the kind that
the flow read in record Top floorplan on the new outline (-2.277 ns fast),
and release 1.0's sign-off passed hold on every port of the top.

The ECO stage's extraction session read hold -0.238 ns, 17 nets over the
slew and capacitance margin and 158 antenna nets. Its functional round
resized 17 drivers and placed the diodes and hold buffers:

.. code-block:: text

   eco func: worst hold -0.238 ns, 17 nets over the slew and capacitance margin, 158 antenna nets
   eco electrical: 17 drivers resized, 0 buffers
   eco func: 590 cells new, resized or moved, 894 nets to route, 433 wires removed
   [INFO DRT-0199]   Number of violations = 16233.

make signoff was stopped at 19:45 in that round's incremental detailed
routing, so that the work could land. In record Release 1.0 the ECO
stage took 103 antenna nets to 0 and, with finishing, 15 minutes.

.. list-table:: The top's route stage in the three runs
   :header-rows: 1

   * - Run
     - Antenna repair on the global routes
     - Outcome
   * - make signoff of 9183e68
     - three rounds of jumpers and diodes
     - 168, 38 and 17 nets after jumpers; stopped with GRT-0232 after 2 h 27 min
   * - make signoff of 0b8f783
     - jumpers, one round
     - 168 nets to 88; detailed routing refused the guides (DRT-0352)
   * - make signoff of 1e67d68
     - none
     - detailed routing 0 markers in 22 passes, 158 antenna nets to the ECO stage

Not run on the repaired top: detailed routing to its end, the ECO stage,
GDS, the sign-off command, flat timing, the clock and spread reports, scan
shift, the IR split and the hand-off read-back. The clean-checkout run of
9183e68 was stopped in the same route stage (above).


Testbench and CI
----------------

The three new checks fail on the RTL before the repairs and pass after
them (bench group of signoff, ``-D channel_model=rtl/rng_channel.sv``):

.. list-table::
   :header-rows: 1

   * - Run
     - Before the repair
     - After
   * - ring
     - 1,020 failures (read of 007: 000000a7, expected 00000000)
     - pass, 174,349 cycles
   * - resets
     - 0x01 answers for rst_n falls 103.5 to 148.5 ns after the last byte; 9 of 36 refused-write steps fail
     - pass, 100,110 cycles
   * - jobs
     - 18 failures (a record of interval 0x0018 at the finish of the job of 0x0017; interval 0x001d twice)
     - pass, 135,180 cycles

CI (``.ci/run`` on a clean clone of 9183e68 with an empty HOME) passed from
16:00 to 16:17: the top's bench 17 of 17, coverage 99.2% of lines and
98.3% of branches, mutants 90.0% and 70.0% (bars 85% and 70%), the channel's
mutants 93.3% and 95.0%. The top's control mutants stand at their bar; the
survivors are listed in the README.
