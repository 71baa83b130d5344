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
   * - make signoff of 2891e92 (resized drivers settled first)
     - 23:24
     - 332 cells, 425 nets; 0 markers in the 28th pass
     - ECO stage ended at 02:08, GDS at 02:09; the top's sign-off run was stopped at 02:20, after its gatesim check, so that the work could land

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
   * - 2891e92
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

2891e92 legalizes the resized drivers alone first. A driver that would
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

Two antenna passes took the last 5 nets to 0, the first in 7 passes
(638 to 0 markers), and the round wrote its database at 01:51. On its
own extraction it then read:

.. code-block:: text

   eco func: antenna nets after antenna pass 1: 1
   eco func: antenna nets after antenna pass 2: 0
   eco func: worst hold after 0.039 ns, 1 nets over a slew or capacitance limit, 2 over the margin
   clk_fast       setup  slow       0.000      0.000       422
   clk_quarter    setup  slow       0.135      0.000      7455
   clk_quarter    hold   fast       0.039      0.000      7455

The shift round then resized 2 drivers, kept one flop in place with a
buffer for its far loads (g_link[2].u_link/dump_rc_q_r[20], which would
have moved 162.9 um), inserted 7 hold buffers and routed 18 nets, clean
in six passes (569 105 65 29 29 0). It read hold +0.051 ns in shift at
the fast corner and left one net over a slew or capacitance limit. The
ECO stage ended at 02:08, and finishing wrote the GDS at 02:09.

The top's sign-off run started at 02:09 and was stopped at 02:20, after
its gatesim check, so that the work could land. Its verdicts up to then:

.. code-block:: text

   FAIL  grid         5 of 7 items passed, 53 s
           fail connected/VSS: 74 pins and shapes are cut off: g_link[2].u_link/dump_rc_q_r[20]$_DFF_PN0_/VSS, u_register_file/g_channel[0].loop_len_value[12]$_DFFE_PN0P_/VSS, ...
   FAIL  electrical   15 of 19 items passed, 106 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst scan_en_fanout_1_306_buffer/A 3.333 ns (at most 2.507), ANTENNA_212/A 3.309 ns (at most 2.507)
   PASS  slack        42 of 42 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 140 s
   PASS  bench        17 of 17 items passed, 431 s
   FAIL  routing      5 of 6 items passed, 486 s
           fail shorts: 1 shorts: VDD to VSS on Metal1 at 2962.800 797.580 um
   FAIL  lvs          11 of 12 items passed, 588 s
           fail shorts: 1 shorts: VDD [_3_/VDD (3357.12, 1124.55)] with VSS [_3_/VSS (3357.12, 1124.55)]
   PASS  drc          3 of 3 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 643 s

Every other check that ran passed: size, placement, antenna, structure,
equiv, parasitics, corners, crossings, design, constrained, exceptions,
sdc, coverage, power and macros. The ir and mutants checks, flat timing,
the clock and spread reports, scan shift, the four-state check and the
IR split did not run.

The cells that the grid check names are drivers that the ECO rounds took
back to their cells. Such a driver gets its old place but keeps the
orientation of the row that the legalizer had moved it to (2891e92), so
its supply pins face the wrong rails. The VDD-to-VSS shorts of the
routing check and of LVS are taken to have the same cause; that has not
been shown. The next commit restores the orientation as well; it has not
run. The electrical failure is on scan_en_fanout_2_39, a scan-enable net
of about 3 mm that one sg13g2_buf_8 at (2288, 1276) um drives to loads
from x 37 to 3,026 um. The ECO stage's report after the shift round
counted one net over a slew or capacitance limit; its log does not name
the net.

The layout picture of this GDS is runs/rng_top_layout_repaired.png. It is
not a signed-off layout.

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

On the repaired top: the ir and mutants checks of the sign-off run, flat
timing, the clock and spread reports, scan shift, the four-state check,
the IR split and the hand-off read-back.

CI
--

``.ci/run`` on a clean clone of 3f79684 with an empty HOME passed, 23:11
to 23:30. 2891e92 changes only the top's ECO stage, which CI does not
run.
