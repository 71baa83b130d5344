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

# A diode at a free spot beside a gate, in the gate's row or the next one,
# fixed, so that the legalizer moves the cells around it and not the diode.
# taken holds the boxes that are spoken for, as a dict from a row's y to
# a list of {x1 x2}, in database units, and is updated. Returns 0 where
# no spot within max_shift sites of the gate is free.
proc place_diode_beside {diode gate taken_name max_shift} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set width [[$diode getMaster] getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[$gate getMaster] getHeight]
  set box [$gate getBBox]
  set candidates {}
  for {set shift 0} {$shift <= $max_shift} {incr shift} {
    foreach dy {0 -1 1} {
      lappend candidates [list [expr {[$box xMin] - $width - $shift * $site}] [expr {[$box yMin] + $dy * $height}]]
      lappend candidates [list [expr {[$box xMax] + $shift * $site}] [expr {[$box yMin] + $dy * $height}]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate x y
    set row [row_at $x $y $width]
    if {$row eq "NULL"} continue
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span x1 x2
        if {$x < $x2 && $x + $width > $x1} { set free 0; break }
      }
    }
    if {!$free} continue
    $diode setOrient [$row getOrient]
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return 1
  }
  return 0
}

# the row that holds the span from x of the given width at y, on its site grid
proc row_at {x y width} {
  global rows_by_y
  if {![info exists rows_by_y]} {
    set rows_by_y [dict create]
    foreach row [[ord::get_db_block] getRows] {
      dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
    }
  }
  if {![dict exists $rows_by_y $y]} { return "NULL" }
  foreach row [dict get $rows_by_y $y] {
    lassign [$row getOrigin] row_x row_y
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    if {($x - $row_x) % [[$row getSite] getWidth]} continue
    return $row
  }
  return "NULL"
}

# the boxes of the given instances and of every fixed standard cell, by row
proc taken_spans {insts} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend insts $inst }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}
