Flow parasitics calibrated
==========================

The routed channel of record Channel sign-off missed setup by 2.515 ns and
had 102 pins over their capacitance limit at sign-off, while the flow's own
repair after global routing had found one. Its worst path crossed two nets
that a small gate drove far: 318 fF on a sg13g2_nand2_2 (1.30 ns) and
185 fF on a sg13g2_nand3_1 (1.96 ns).

The channel's final database was read once with each parasitic source, and
the wire capacitance of its 27,992 signal and clock nets was summed at the
slow corner (OpenSTA, one session per source).

.. list-table::
   :header-rows: 1

   * - Source
     - Total wire capacitance
     - Sign-off over source
   * - placement estimate, platform RC
     - 270.5 pF
     - 1.44
   * - global-route estimate, platform layer RC
     - 319.5 pF
     - 1.22
   * - OpenRCX, the flow's final SPEF
     - 348.3 pF
     - 1.12
   * - sign-off's extraction
     - 390.1 pF
     -

Single nets read further apart: the port register u_channel_port/dump_comp_i[15]
drives 0.3 pF by the placement estimate and 0.5 pF at sign-off.

flow/parasitics.tcl now reads the platform's RC file and scales its
capacitances by these ratios, 1.44 for the placement wire model and 1.22
for the layers that global-route estimates use. Resistance was not
calibrated. Every stage that loads a database through the common setup
uses it.

Not checked: the ratios come from one routed block, the channel, and are
applied to the top as well; the top's own routed nets were not compared.
