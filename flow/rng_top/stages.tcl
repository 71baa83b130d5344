# slack by clock, check and corner after a back-end stage, in both modes'
# clocks that the loaded SDC defines
proc report_stage_timing {stage} {
  global reports
  set file [open $reports/timing_$stage.txt w]
  report_slack_table $file
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 3 > $reports/paths_$stage.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 3 >> $reports/paths_$stage.txt
}

# An instance named as a net is refused by the Verilog reader, and the
# SPEF reader cannot tell its pins from the net's nodes (STA-1652), which
# leaves those clock nets without parasitics.
proc rename_net_named_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    $inst rename ${name}_buffer
    incr renamed
  }
  puts "buffers renamed: $renamed"
}

# The record port's data is timed against the forwarded rec_clk, whose
# latency mixes the corners in a session that holds both: its fast-corner
# hold reads about 2 ns short where a session with the fast corner alone
# passes. Hold repair would buffer the record nets for that, and it gave
# up on the rest of the design at the first record bit, so the port's hold
# checks are set aside while it runs. The tree balances rec_clk to the
# column's registers instead.
proc hold_record_port {value} {
  set ports [get_ports {rec_data* rec_valid}]
  if {$value} {
    set_false_path -hold -to $ports
  } else {
    unset_path_exceptions -hold -to $ports
  }
}

# The kit's fanout limit of 8 holds for clock nets and for the static scan
# nets too, which repair_design leaves alone: scan_en is under case
# analysis in both modes. Loads are taken in groups of eight, each group
# behind a buffer at its centre, until the net itself drives eight or fewer.
# A clock net's groups run along 40 um bands, so that every load of one pass
# gets the same one buffer of delay and the net stays balanced. A static
# net's loads are halved across the longer side of their box instead, since
# in bands the sparse buffers of a later pass made groups that spanned the
# block: one scan_en net of 3 mm read a slew of 3.333 ns at sign-off (record
# ECO of the repaired top in the full column). The loads lie in two clusters
# 2.9 mm apart, the column and the cells and channel pins at the block's west
# edge, so a gap of over 500 um splits them first, and only the net above
# both clusters crosses. A load alone in its group stays on the net. A
# static group whose box is over 1 mm across gets a sg13g2_buf_16, and so
# does the crossing net, at its source.
proc band_groups {loads} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach load $loads {
    lassign $load x y
    set band [expr {int($y / (40.0 * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] {*}$load]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  for {set first 0} {$first < [llength $keyed]} {incr first 8} {
    set group {}
    foreach member [lrange $keyed $first [expr {$first + 7}]] { lappend group [lrange $member 2 end] }
    lappend groups $group
  }
  return $groups
}

proc halved_groups {loads} {
  set count [llength $loads]
  if {$count <= 8} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {8 * (($count + 15) / 16)}]
  set gap 0
  for {set index 1} {$index < $count} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} { set gap $step; set widest $index }
  }
  if {$gap > 500 * [[ord::get_db_tech] getDbUnitsPerMicron]} { set half $widest }
  return [concat [halved_groups [lrange $sorted 0 [expr {$half - 1}]]] [halved_groups [lrange $sorted $half end]]]
}

# half-perimeter of a group's box, in um
proc group_span {members} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc limit_fanout {net master} {
  set block [ord::get_db_block]
  set pass 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= 8} break
    incr pass
    if {[$net getSigType] eq "CLOCK"} {
      set groups [band_groups $loads]
    } else {
      set groups [halved_groups $loads]
    }
    if {[tcl::mathfunc::max {*}[lmap members $groups { llength $members }]] < 2} break
    set group 0
    foreach members $groups {
      if {[llength $members] < 2 && [$net getSigType] ne "CLOCK"} continue
      incr group
      set name [string map {/ _ \\ {} [ _ ] _ . _} [$net getName]]_fanout_${pass}_$group
      set group_master $master
      if {[$net getSigType] ne "CLOCK" && [group_span $members] > 1000.0} { set group_master sg13g2_buf_16 }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $group_master] ${name}_buffer]
      set output [odb::dbNet_create $block $name]
      $output setSigType [$net getSigType]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $output
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $output
      $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $inst setPlacementStatus PLACED
    }
  }

  # a static net still over 1 mm across is driven by a sg13g2_buf_16 at its source
  if {[$net getSigType] eq "CLOCK" || [group_span $loads] <= 1000.0} return
  set source {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { set source [list $x $y] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set source [list $x $y]
  }
  if {![llength $source]} return
  set name [string map {/ _ \\ {} [ _ ] _ . _} [$net getName]]_fanout_source
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType [$net getSigType]
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation {*}$source
  $inst setPlacementStatus PLACED
}

# Clock arrival at every flop and SRAM of the level, the channels' pins
# left out, by clock and corner: earliest, latest and mean, in ns from the
# clock's source pin
proc report_clock_sinks {stage} {
  global reports
  sta::find_timing_cmd 1
  set pins [sta::all_registers -edge_triggered -clock_pins]
  set file [open $reports/clock_$stage.txt w]
  report_and_log $file [format "%-12s %-6s %6s %8s %8s %8s %8s" clock corner sinks earliest latest spread mean]
  foreach clock {clk_fast clk_half clk_quarter ring_clk} {
    foreach corner {slow fast} {
      set times {}
      foreach pin $pins {
        if {[string match u_channel* [get_full_name $pin]]} continue
        set found [clock_arrival [get_full_name $pin] $clock $corner]
        if {$found ne ""} { lappend times $found }
      }
      if {![llength $times]} continue
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      report_and_log $file [format "%-12s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] \
        $earliest $latest [expr {$latest - $earliest}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  close $file
}

# clock tree arrivals, shared by the tree stage and the ECO stage

# Liberty insertion delay of a channel clock pin at a corner: the middle of
# the pin's min and max_clock_tree_path arcs. The channel balances its
# crossing registers near that middle; its latest sinks are SRAM pins and
# flops skewed for setup, 0.2 to 0.5 ns past them.
proc view_insertion {pin corner} {
  set file [open $::env(CHANNEL_BUILD)/rng_channel_$corner.lib]
  set lines [split [read $file] \n]
  close $file
  set inside 0
  set tree 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set inside [expr {$name eq $pin}]
      set tree 0
    }
    if {!$inside} continue
    if {[regexp {(min|max)_clock_tree_path} $line -> side]} { set tree $side }
    if {$tree ne "0" && ![info exists found($tree)] && [regexp {values\("([-0-9.eE]+)} $line -> value]} {
      set found($tree) $value
    }
  }
  if {![info exists found(min)] || ![info exists found(max)]} { return 0.0 }
  return [expr {($found(min) + $found(max)) / 2}]
}

# latest rising arrival of a clock at a pin, in ns
proc clock_arrival {pin clock corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner name]} continue
    if {$name ne $clock || $path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# the sinks below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# mean arrival of a branch's members at a corner, in ns, or "" if none
proc branch_mean {branch corner} {
  lassign $branch clock members
  set times {}
  foreach pin $members {
    set arrival [clock_arrival $pin clk_$clock $corner]
    if {$arrival eq ""} continue
    if {[string match u_channel* $pin]} {
      set arrival [expr {$arrival + [view_insertion clk_$clock $corner]}]
    }
    lappend times $arrival
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# each clock gate below the taps, with its clock (fast, half or quarter)
# and the sinks of its gated tree, by the gate's name
proc gate_branches {} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[string match u_clock_gen/* [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach name [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}] {
      if {$name ni {clk_fast clk_half clk_quarter}} continue
      dict set branches [$inst getName] [list [string range $name 4 end] [tree_sinks $gated]]
    }
  }
  return $branches
}
