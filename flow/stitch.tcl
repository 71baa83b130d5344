# A chain stays within one clock tree where it can. Where it must pass to
# the next tree, a lockup latch on the launching clock holds the bit for
# half a cycle.

set block [ord::get_db_block]
set chain_count 4
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set tiehi_master [[ord::get_db] findMaster sg13g2_tiehi]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# a net of its own between an output pin and whatever it drives
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} { return $net }
  set inst [$iterm getInst]
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
  $iterm connect $net
  return $net
}

proc new_instance {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} { error "[$inst getName] has [llength $clocks] clocks" }
  lappend flops [list [get_full_name [lindex $clocks 0]] $inst]
}
if {[llength $flops] < $chain_count} { error "only [llength $flops] scan flops" }

# within a clock, a serpentine over bands 40 um tall keeps neighbours close
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {40 * $dbu}]
set ordered {}
set runs {}
foreach clock [lsort -unique [lmap flop $flops {lindex $flop 0}]] {
  set keyed {}
  foreach flop $flops {
    lassign $flop flop_clock inst
    if {$flop_clock ne $clock} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $clock $inst]
  }
  set run {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend run [lrange $item 2 3]
  }
  dict set runs $clock $run
}

# ring_clk's run goes inside another clock's run, after that run's flop
# nearest to the ring's first flop, with a lockup latch at either side.
# Last in the order, a ring flop drove a scan_out pin, which the
# functional mode times on clk_fast: a crossing from the asynchronous ring
# (record Top sign-off on the turned column). First, scan_in[0] on the
# west edge reached the ring flops in the east column through 2.2 ns of
# wire, over the 5.555 ns bound between the ring and the core clocks
# (record Closure on the turned column). Inside a run of the column's
# clk_quarter flops, its neighbours in the chain stand beside it. The ring
# run is kept clear of the points where one chain ends and the next
# begins.
set ring_run {}
if {[dict exists $runs ring_clk] && [dict size $runs] > 1} {
  set ring_run [dict get $runs ring_clk]
  dict unset runs ring_clk
}
dict for {clock run} $runs { lappend ordered {*}$run }
if {[llength $ring_run]} {
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [centre [lindex $ring_run 0 1]] ring_x ring_y
  set total [expr {[llength $ordered] + [llength $ring_run]}]
  set chain_length [expr {int(ceil(double($total) / $chain_count))}]
  set best ""
  for {set position 0} {$position < [llength $ordered] - 1} {incr position} {
    lassign [lindex $ordered $position] clock inst
    if {[lindex $ordered $position+1 0] ne $clock} continue
    # positions from this flop to the one after the ring run share a chain
    set after [expr {$position + [llength $ring_run] + 1}]
    if {$position / $chain_length != $after / $chain_length} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $position] }
  }
  if {$best eq ""} { error "no run can take ring_clk's [llength $ring_run] flops" }
  set position [lindex $best 1]
  set ordered [concat [lrange $ordered 0 $position] $ring_run [lrange $ordered $position+1 end]]
  puts "ring_clk run after [[lindex $ordered $position 1] getName], [format %.0f [expr {[lindex $best 0] / double($dbu)}]] um from its first flop"
}

# A synchronizer's first stage may sample a metastable value, so it never
# ends a clock's run in a chain, where it would feed a lockup latch or a scan
# output. It trades places with the nearest flop of its clock that neither
# ends a run nor is a first stage, which keeps every chain's length and clocks.
proc first_stage {inst} {
  return [string match "*stage1*" [$inst getName]]
}

set length [expr {int(ceil(double([llength $ordered]) / $chain_count))}]
set last [expr {[llength $ordered] - 1}]
set run_ends {}
for {set position 0} {$position <= $last} {incr position} {
  if {$position == $last || ($position + 1) % $length == 0 ||
      [lindex $ordered $position 0] ne [lindex $ordered $position+1 0]} {
    lappend run_ends $position
  }
}
foreach position $run_ends {
  lassign [lindex $ordered $position] clock inst
  if {![first_stage $inst]} continue
  set partner ""
  foreach step {-1 1} {
    for {set other [expr {$position + $step}]} {$other >= 0 && $other <= $last} {incr other $step} {
      lassign [lindex $ordered $other] other_clock other_inst
      if {$other_clock ne $clock} break
      if {$other ni $run_ends && ![first_stage $other_inst]} { set partner $other; break }
    }
    if {$partner ne ""} break
  }
  if {$partner eq ""} { error "no flop on $clock can take the place of [$inst getName]" }
  set moved [lindex $ordered $partner]
  lset ordered $partner [lindex $ordered $position]
  lset ordered $position $moved
}
set scan_enable [port_net scan_en]
set report {}
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [port_net scan_in\[$chain\]]
  set previous_clock ""
  set previous_inst ""
  foreach member $members {
    lassign $member clock inst
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [new_instance $lockup_master "scan_lockup_$chain\_$latches" $inst]
      set tie [new_instance $tiehi_master "scan_lockup_tie_$chain\_$latches" $inst]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain\_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net [$latch findITerm Q]]
      incr latches
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
    set previous_clock $clock
    set previous_inst $inst
  }

  # scan_out is tied low in the RTL: the tie goes and a buffer drives it
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [new_instance $buffer_master "scan_out_buffer_$chain" $previous_inst]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  lappend report "chain $chain: [llength $members] flops, clocks [lsort -unique [lmap member $members {lindex $member 0}]]"
}

set file [open $reports/scan_chains.txt w]
puts $file [join $report \n]
puts $file "lockup latches $latches"
close $file
puts [join $report \n]
