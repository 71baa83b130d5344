ECO of the repaired top in the full column
==========================================

This record holds the runs that took the repaired top (design review P1 to
P3) from its routed database of record Layout and sign-off after the
register file and estimator repairs towards sign-off, and a scratch
placement of the top. Threads were pinned as in the flow: eight for the
channel's sign-off, twelve for the top's ECO stage. Times are the
machine's clock.

What ran
--------

Every ``make signoff`` below ran in the working tree's build folder of
that record. The top's route stage did not run again: its inputs, those
of 1e67d68, are unchanged, so each run started at the ECO stage on the
routed database that reached 0 router markers in 22 passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - ECO functional round
     - Ended
   * - make signoff of df62cf1
     - 20:21
     - 16 passes, 590 cells new, resized or moved, 894 nets
     - stopped at 20:56 after five passes
   * - make signoff of 30cd9cd (64 passes)
     - 20:56
     - as above
     - stopped at 22:15 after nine passes
   * - make signoff of 3f79684 (placed cells locked)
     - 22:15
     - 311 cells, 410 nets
     - stopped at 23:24 after ten passes
   * - make signoff of 79b8757 (resized drivers settled first)
     - 23:24
     - 332 cells, 425 nets; 0 markers in the 28th pass
     - stopped in the round's first antenna pass, so that the work could land

A clean clone of df62cf1 started ``make signoff`` at 20:20 as the release
run. It was stopped at 20:54 in the channel's ECO stage, to leave the
cores to the top's ECO stage, once the first ECO passes showed that the
top's flow had to change.

rng_channel
-----------

Each make signoff ran the channel's sign-off again and gave the figures
of the earlier record:

.. code-block:: text

   SIGNOFF PASS rng_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

30cd9cd changes flow/eco_routing.tcl, an input of the channel's ECO
stage, so that stage ran again in the run of 30cd9cd. It wrote the same
database, and the channel's views kept their checksums, so no stage of
the top ran again for them.

rng_top
-------

The ECO stage's extraction session read, as in the earlier record:

.. code-block:: text

   eco func: worst hold -0.238 ns, 17 nets over the slew and capacitance margin, 158 antenna nets

The functional round resizes the 17 drivers, inserts 88 delay cells for
hold (sg13g2_dlygate4sd3_1) and 206 diodes, and routes the changed nets
again. Router markers after
each pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after each pass
   * - df62cf1 and 30cd9cd
     - 16233 5232 4762 2922 2676 2293 1976 1574 1322
   * - 3f79684
     - 10782 2755 2443 1373 992 890 781 716 656 602
   * - 79b8757
     - 10128 2745 2396 1473 1131 998 826 759 656 397 176 145 120 119 99 56 53 53 13 8 4 2 2 2 2 2 2 0

The round ran with the route stage's 16-pass limit first. The markers
fell too slowly for 16 passes, and a round that ends with a marker is not
kept, which would have left the 158 antenna nets and the hold miss, so
30cd9cd gives the ECO rounds the route stage's 64 passes.

Its markers lay in the column between x 2,900 and 3,300 um and y 600 and
1,200 um. The hold repair and the diode repair legalize their new cells
among movable ones, and of the 590 cells 279 were placed cells that they
had moved. Every net of a moved cell was routed again. 3f79684 locks the
placed cells while hold buffers and diodes go in, which took the round
to 311 cells (17 resized, 88 delay cells, 206 diodes) and 410 nets. Its passes took 2 to 10 minutes, and
most of its markers then sat in one spot, (3000 to 3100, 950 to 1,050) um,
on the nets of the resized flops:

.. code-block:: text

   781 [('Short', 577), ('Metal Spacing', 204)]
   (3000, 950) 196
   (3050, 950) 193
   (3000, 1000) 178
   (3050, 1000) 99

A probe of the round up to its detailed routing (a scratch copy of the
same database) showed why. The legalizer had moved 12 of the 17 resized
drivers more than 10 um, most of them sg13g2_sdfrbpq_2 flops of the
register file, and each took its clock, scan and data wires along:

.. code-block:: text

   u_register_file/g_channel[0].int_len_value[9]    moved 388.8 um
   u_register_file/g_channel[0].loop_len_value[11]  moved 379.1 um
   u_register_file/g_channel[0].int_len_value[8]    moved 358.6 um
   u_register_file/g_channel[0].aid_ratio_value[11] moved 348.0 um
   u_range_loop/g_channel[1].phase_value[31]        moved 305.2 um
   g_link[1].u_link/cfg_int_len[18]                 moved 248.5 um

79b8757 legalizes the resized drivers alone first. A driver that would
move more than 10 um keeps its cell and place, and its loads more than
100 um away get a buffer halfway to them: 11 of the 12 drivers, and the
phase register, which has no far load, is moved as before. The round
then has 6 resized drivers, 11 buffers, 88 delay cells and 227 diodes,
and routes 425 nets, those that the edits left without wires among
them. For nine passes its markers fell no faster than those of 3f79684,
at the same spot and now on the register file's own nets (int_len[107],
aid_ratio[40] and others) as well. Then they fell from 656 to 397 and
176, and detailed routing reached 0 markers in its 28th pass, from 23:33
to 01:39. The diodes took the antenna nets from 158 to 5:

.. code-block:: text

   eco func: 332 cells new, resized or moved, 425 nets to route, 0 wires removed
   eco func: router markers 0
   eco func: antenna nets after the round 5
   eco func_antenna_1: 5 cells new, resized or moved, 43 nets to route, 0 wires removed

The first antenna pass began its detailed routing at 638 markers and was
stopped before its end, so that the work could land. The shift round,
finishing, GDS and sign-off did not run. Figures of the round's timing
after the repair were not reached either: the round writes its report
after its antenna passes.

The spot is the register file. In 50 um bins it holds 79 to 83% of its
rows after placement and 94 to 103% with the clock tree and the hold
buffers of the shift mode in:

.. code-block:: text

   x (um)      2950  3000  3050  3100  3150
   y 1000 um     93    93    96    82    73
   y  950 um     98   103    94    94    87
   y  900 um     98    97    94    82    76

The estimator's job slots (design review P3) filled the column around it.
The route stage reached 0 markers there in 22 passes, and any edit of the
ECO stage inside the spot leaves the router few free tracks, so the round
needs 28 passes and two hours where the ECO stage of release 1.0 needed 8.

Scratch placement with the register file's spot held down
---------------------------------------------------------

A scratch copy of the top ran its place, clock tree, hold-in-shift and
route stages by hand on the floorplan of this build, with a second
partial blockage that holds (2990 to 3110, 900 to 1,060) um to 60% during
global placement, as the estimator's spot is held to 55%. With the tree
in, the spot holds 53 to 63% of its rows, and the rows north and south of
it take what it gives up:

.. code-block:: text

   x (um)      2950  3000  3050  3100  3150
   y 1000 um     89    58    63    77    67
   y  950 um     99    53    57    80    89
   y  900 um     91    89    61    82    81

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (1e67d68)
     - Spot held to 60% (scratch)
   * - clk_quarter setup after the clock tree
     - +0.410 ns
     - +0.552 ns
   * - global routing overflow after its extra iterations
     - 0
     - 0
   * - clk_fast setup at global route after repair
     - 0.000 ns
     - -0.550 ns (scan_out[3] from g_link[0].u_link/predict_late_r)
   * - detailed routing, passes 1 to 17
     - 23014 10072 10170 2414 1178 810 602 369 340 288 187 151 61 35 21 19 19
     - 21404 8390 8924 2194 719 596 487 342 259 258 99 98 98 29 29 29 19

The scratch route was stopped after 17 passes at 19 markers, which sat
at (3050 to 3100, 650 to 700) um, north of the estimator's spot; the flow's
route had 19 after 17 passes too, and 0 after 22. The scratch run is not a
build of the flow, and the blockage is not in the flow.

Not run
-------

On the repaired top: the functional round's antenna passes to their end,
the shift round, GDS, the sign-off command, flat timing, the clock and
spread reports, scan shift, the IR split and the hand-off read-back. The
ECO stage writes no database until both rounds end, so the next run
starts the ECO stage again.

CI
--

``.ci/run`` on a clean clone of 3f79684 with an empty HOME passed, 23:11
to 23:30. 79b8757 changes only the top's ECO stage, which CI does not
run.
