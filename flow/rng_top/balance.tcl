# Clock branches of the built tree, as the tree stage pads them: each
# channel clock pin's leg, the spine and column taps, each clock gate below
# a tap, and the record clock's port buffer. Returns a dict from the head
# cell's name to {clock members}; a member is a sink pin, and a channel pin
# counts with the channel's own insertion from its timing view.
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach clock {fast half quarter} {
    foreach index {0 1 2 3} {
      set pin [[$block findInst u_channel$index] findITerm clk_$clock]
      set head [[[$pin getNet] getFirstOutput] getInst]
      dict set branches [$head getName] [list $clock [list u_channel$index/clk_$clock]]
    }
    foreach name [list clock_spine_$clock clock_column_${clock}_plain] {
      set head [$block findInst $name]
      if {$head eq "NULL"} { set head [$block findInst ${name}_buffer] }
      if {$head eq "NULL"} continue
      set members {}
      foreach sink [tree_sinks [[$head findITerm X] getNet]] {
        set inst [$block findInst [file dirname $sink]]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
        lappend members $sink
      }
      dict set branches [$head getName] [list $clock $members]
    }
  }
  set branches [dict merge $branches [gate_branches]]
  set record [[[[$block findBTerm rec_clk] getNet] getFirstOutput] getInst]
  dict set branches [$record getName] [list quarter [list [$record getName]/X]]
  return $branches
}

# Pad buffers at the head of every branch that arrives early at the slow
# corner, on the parasitics of the routed wires, up to the latest branch
# of more than one sink (a channel's leg counts as the channel's sinks).
# One sg13g2_buf_2 takes about 0.11 ns at the slow corner. Returns the
# number of pads.
proc pad_early_branches {prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set branches [clock_branches]
  set target 0.0
  dict for {head branch} $branches {
    set mean [branch_mean $branch slow]
    dict set means $head $mean
    if {$mean eq ""} continue
    set members [lindex $branch 1]
    if {[llength $members] < 2 && ![string match u_channel* [lindex $members 0]]} continue
    set target [expr {max($target, $mean)}]
  }
  puts [format "clock balance: target %.3f ns at the slow corner" $target]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set pads 0
  foreach head [lsort [dict keys $branches]] {
    set mean [dict get $means $head]
    if {$mean eq ""} continue
    set count [expr {int(round(($target - $mean) / 0.11))}]
    puts [format "clock balance: %-48s %6.3f ns, %d pads" $head $mean [expr {max(0, $count)}]]
    if {$count <= 0} continue
    set inst [$block findInst $head]
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    lassign [$pin getAvgXY] ok x y
    set net [$pin getNet]
    for {set step 1} {$step <= $count} {incr step} {
      incr pads
      set next [odb::dbNet_create $block ${prefix}_$pads]
      $next setSigType CLOCK
      set pad [odb::dbInst_create $block $master ${prefix}_${pads}_buffer]
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $next
      $pad setLocation [expr {$x - round(4 * $dbu)}] [expr {$y - $y % round(3.78 * $dbu)}]
      $pad setPlacementStatus PLACED
      set net $next
    }
    $pin disconnect
    $pin connect $net
  }
  return $pads
}
