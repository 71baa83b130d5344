Diodes beside their gates and clock branches on the routed wires
================================================================

This record holds two changes of the flow and the scratch runs that
judged them. The channel's route stage now makes room on the west side of
each gate that a channel input drives and fixes that gate's antenna diode
there (9470d0b). The top's ECO stage now pads early clock branches at
their heads, measured on the routed wires (e5ba403). Neither change has
been through a full layout and sign-off run. ``make signoff`` of 9470d0b
was started from an empty build folder and was cut at the end of the
working window (section Not run).

Times are the machine's clock. Threads were pinned as in the flow.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - trace, scratch
     - record 47's run a top (cb318f3): the clock path of its latest
       clk_quarter registers at the tree stage's database with placement
       parasitics, and at the route stage's database with its extraction
     - the column's trunk stages take 0.29 to 0.31 ns each routed, 0.10
       ns each estimated; clk_quarter at the top's registers 3.137 to
       3.894 ns routed (mean 3.690 ns), 3.035 to 3.296 ns at the tree
       stage (flow reports clock_route.txt and clock_cts.txt)
   * - branches, scratch
     - the same routed top, with the ECO stage's extraction of run a
       (rules' resistance): every clock branch's mean arrival, then the
       branch padding of e5ba403 on it, the new cells legalized with the
       placed ones locked, and the branches read again with the new nets
       unrouted
     - 114 pads; branch means at the slow corner 3.77 to 3.89 ns, from
       3.14 to 3.87 ns (table below)
   * - diode-1, scratch
     - the channel's route stage from run a's tree stage, each diode fixed
       at the nearest free spot beside its gate and the gates fixed while
       the rest is legalized
     - 89 of 241 diodes within 5 um of their gates, farthest 58.9 um; 9
       found no free spot within 40 sites. Not kept
   * - diode-2, scratch
     - as diode-1, with three free sites made on each gate's west side
       first (9470d0b), then detailed routing, the ECO stage and the
       finishing stage (14:25 to 15:03)
     - every diode fixed beside its gate, 233 of 241 within 5 um,
       farthest 12.0 um; on the finished database 231 of the 241 input
       gates (the ECO stage resized and added cells) have a diode within
       5 um, farthest 12.0 um; ECO stage setup +0.078 ns, hold +0.031 ns,
       0 antenna nets
   * - top-f, scratch
     - run a's top route-stage DEF (record 47) streamed with diode-2's
       channel GDS, and the strict check (15:04 to 15:15)
     - ANTENNA FAIL on the top's own cells before its ECO stage; 0 gates
       inside the channels over 200 (16 over 220 in top-e)
   * - CI
     - .ci/run on a clean clone of 9470d0b, and of 3be489e, empty HOME
     - pass (exit 0), 14:35 to 14:55 and 15:12 to 15:31
   * - make signoff
     - 9470d0b, from an empty build folder, started 14:35
     - cut (section Not run)

The column's clock on the routed top
------------------------------------

The tree stage balances every branch to one target on global routes,
with the flow's layer resistance. On run a's top that target was
3.295 ns at the slow corner, the plan's 3.0 ns after the root gates. The
route stage's extraction put the column's registers 0.4 to 0.6 ns later,
and the spine's and the channels' legs where the tree stage had them. The
path of u_range_loop/g_channel[3].rate_value[4], one of the latest:

.. code-block:: text

   pin                                      tree stage   routed
   clock_column_quarter_1 (trunk, buf_16)      0.617       0.808
   clock_column_quarter_2                      0.721       1.095
   clock_column_quarter_3                      0.819       1.404
   clock_column_quarter_gates                  0.918       1.631
   u_load_gate/u_gate/CLK                      1.741       2.991
   rate_value[4]/CLK                           2.272       3.894

The trunk net clock_column_quarter_2 extracts at 147 fF and 1,571 ohm.

Branch means on the ECO stage's extraction (slow corner, ns; a channel's
leg with the channel's own insertion from its view):

.. list-table::
   :header-rows: 1

   * - Branch
     - Before
     - Pads
     - After (new nets unrouted)
   * - spine clk_fast tap (102 sinks)
     - 3.153
     - 7
     - 3.837
   * - spine clk_quarter tap (3 sinks)
     - 3.138
     - 7
     - 3.813
   * - channel clk_fast legs
     - 3.420 to 3.424
     - 4
     - 3.823 to 3.825
   * - channel clk_half legs
     - 3.273 to 3.294
     - 5
     - 3.774 to 3.796
   * - channel clk_quarter legs
     - 3.713 to 3.729
     - 1
     - 3.823 to 3.839
   * - column clk_quarter plain tap (1,085 sinks)
     - 3.670
     - 2
     - 3.856
   * - column clock gates (37 branches)
     - 3.566 to 3.871
     - 0 to 3
     - 3.788 to 3.891

The target was 3.871 ns, the latest branch of more than one sink
(u_range_loop/g_channel[3].u_load_gate). At the fast corner the branch
means moved from 1.34 to 2.07 ns to 1.64 to 2.09 ns. The clock report and
the spread report read flat timing of both levels, and they have not run
on a padded design: the table is the ECO session's own reading.

Diodes beside the input gates
-----------------------------

On the channel of record 47's run a, 12 of the 241 gates on the input
nets had a diode within 5 um (the port-sink scan of the finished
database). The legalizer placed each diode among the input buffers and
delay cells that fill the rows at the east inputs. Fixed at the nearest
free spot, most still landed several cells away, since the input gates
abut each other there (diode-1). With three sites made free on each
gate's west side before the diodes go in, each diode abuts its gate
(diode-2):

.. code-block:: text

   port diodes 241 (241 fixed beside their gates), SRAM input diodes 1232
   port diodes: 233 of 241 within 5 um of their gates, farthest 12.0 um

Strict check
------------

The top's route-stage DEF of run a, streamed with diode-2's channel GDS,
is checked as in record Antenna diodes and the strict GDS check:

.. code-block:: text

   ANTENNA FAIL /var/cache/aragonite/s48/top_merge/route.gds: 281 gates over 220, 64 between 200 and 220, 0 items of other rules, worst 819.5 from Metal5

Sorted by where each gate lies (inside a channel's outline, an SRAM's or
the top's own rows):

.. list-table::
   :header-rows: 1

   * - Gates
     - top-e (record 47, run e's channel)
     - top-f (diode-2's channel)
   * - inside the channels, over 220
     - 16 (worst 486.2 from Metal3)
     - 0
   * - inside the channels, 200 to 220
     - 6
     - 0
   * - the top's own cells, over 220
     - 281 (worst 819.5 from Metal5)
     - 281 (worst 819.5 from Metal5)
   * - the top's own cells, 200 to 220
     - 64
     - 64

No gate inside the channels is over 200 with the diodes fixed beside their
gates. The top's own 281 are the same gates as before: the route stage
leaves its antenna nets to the ECO stage, whose check_antennas sees them,
and the DEF is from before that stage. The top's final GDS, after its ECO
stage, is the check that counts, and it has not run.

Not run
-------

- ``make signoff`` of 9470d0b, from an empty build folder, started at
  14:35 (its top stages read the flow files of 3be489e, which change only
  the top's tree and ECO procedures). Its channel was built from
  synthesis: 238 of 241 diodes within 5 um of their gates at the route
  stage, ECO stage setup +0.090 ns and hold +0.031 ns, and SIGNOFF PASS
  rng_channel, 29 passed (15:37): setup +0.090 ns slow, hold +0.031 ns
  fast in both modes, mutants 96.7% and 95.0%, IR drop 0.173%, power
  36.91 mW, cell area 503,786 um2 (runs/signoff.csv, channel rows). The
  strict check of that channel's GDS then read ``ANTENNA PASS
  /work/main/build/channel/final.gds: 0 gates over 220, 2 between 200 and
  220, 0 items of other rules, worst 203.5 from Metal3`` (15:43; the two
  between 200 and 220 may stand and are listed here). The run was then cut
  at the end of the working window: the top's layout with the new channel and the padded
  branches, the top's sign-off run, the clock and spread reports and the
  strict check of the top's final GDS have not run.
- The ECO stage's routing of the pads was not run: the branch figures
  above are read with the pads' nets unrouted.
- The channel of diode-2 had no sign-off run.

The channel's layout picture (runs/rng_channel_layout.png) is drawn from
the GDS of this make signoff's channel.
