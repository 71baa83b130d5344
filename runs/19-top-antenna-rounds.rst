Top antenna rounds after detailed routing
=========================================

The routed top of record Top, first route stage (placed-channel views) had
125 net and 164 pin antenna violations after detailed routing. As a trial
in a scratch folder, the routed database was loaded, the fill taken out,
repair_antennas run (5 iterations, ratio margin 30), the cells legalized,
the fill put back and the changed nets routed again, twice in a row:

.. list-table::
   :header-rows: 1

   * - Round
     - Diodes and jumpers
     - Antenna nets after the round
     - Router violations after the round
   * - 1
     - 284 diodes, 3 jumpers, then 2 diodes
     - 16
     - 0
   * - 2
     - not recorded
     - 4
     - 0

The route stage was given up to three such rounds (commit ae990e9). On the
top rebuilt on the routed channel's views (record Top on the routed
channel's views) the first round's incremental global route left guides
that the detailed router refused (DRT-0352), so the stage now keeps the
database from before the round, and 165 antenna nets stand. Timing was not
checked in the trial.
