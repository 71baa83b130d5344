# Sites for antenna diodes beside the input pins of a level's SRAMs. The
# SRAM's own wire to each input takes up to 41% of the antenna ratio, and
# repair on the routed nets left some of them over the limit. Each site is
# at the pin's x, outside the halo of the edge that the pin sits on; the
# level legalizes the diodes. Returns a list of {net x y}, in database units.
proc sram_input_diode_sites {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sites {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 14 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 11 * $dbu}]
      }
      lappend sites [list $net $x $y]
    }
  }
  return $sites
}
