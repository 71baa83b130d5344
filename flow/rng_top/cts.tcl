source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

load_stage $build/4_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock nets are routed on Metal4 to TopMetal1, so the long trunks take
# Metal5 and TopMetal1 and not the resistive Metal2 and Metal3. The tree is
# built with Metal4 and Metal5 wire, and the branches are balanced on
# global routes with those layers, as the route stage will draw them.

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

# a buffer at a legal site near (x, y), from one net to another
proc add_buffer {name master x y input output} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set row_height 3.78
  set core [$block getCoreArea]
  set row [expr {max(0, round(($y - [micron [$core yMin]]) / $row_height))}]
  set y [expr {[micron [$core yMin]] + $row * $row_height}]
  set x [expr {[micron [$core xMin]] + 0.48 * round(($x - [micron [$core xMin]]) / 0.48)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [micron $x] [micron $y]]
}

# a chain of buffers through the given points; returns the last net
proc trunk {name master from points} {
  set net $from
  set index 0
  foreach point $points {
    incr index
    set next [add_net ${name}_$index]
    add_buffer ${name}_$index $master {*}$point $net $next
    set net $next
  }
  return $net
}

# Root nets and the sinks on them. The three core clocks leave the spine on
# trunks; ring_clk is born in the east column and gets a plain tree.
set channel_west [micron [[[$block findInst u_channel0] getBBox] xMin]]
set channel_east [micron [[[$block findInst u_channel0] getBBox] xMax]]
set clocks {fast half quarter}
foreach clock $clocks {
  set mux [$block findInst u_clock_gen/u_${clock}_mux/u_mux]
  set root_net($clock) [[$mux findITerm X] getNet]
  set root_y($clock) [lindex [pin_xy [$mux findITerm X]] 1]
  set spine_sinks($clock) {}
  set column_sinks($clock) {}
  set channel_pins($clock) {}
  foreach iterm [$root_net($clock) getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock] && [string match u_channel* [[$iterm getInst] getName]]} {
      lappend channel_pins($clock) $iterm
    } elseif {$x < $channel_west} {
      lappend spine_sinks($clock) $iterm
    } else {
      lappend column_sinks($clock) $iterm
    }
  }
  puts "clk_$clock: [llength $channel_pins($clock)] channel pins, [llength $spine_sinks($clock)] spine sinks, [llength $column_sinks($clock)] column sinks"
}

# Trunk geometry. The spine trunks of the three clocks run side by side and
# branch in the north and south plain channels, halfway between the clock
# pins of the two strips that each serves, so every channel pin is the same
# three buffers and about 660 um of wire from its root. The column trunks
# run along the middle plain channel in its one row of sites, on Metal5,
# with a buffer every 1,000 um or so. Seven buf_8 stages at 440 um took
# 1.3 ns at the slow corner, three buf_16 stages take 0.55 ns.
set master sg13g2_buf_8
set leg_master sg13g2_buf_16
set root_master sg13g2_buf_16
set column_master sg13g2_buf_16
set spacing 1000.0
set spine_x(fast) 24.0
set spine_x(half) 30.72
set spine_x(quarter) 37.44
set leg_x 37.92
set column_y [expr {[micron [[[$block findInst u_clock_gen/u_fast_mux/u_mux] getBBox] yMin]]}]
set column_x [expr {$channel_east + 12.0}]
foreach index {0 1 2 3} {
  set box [[$block findInst u_channel$index] getBBox]
  set strip_low($index) [micron [$box yMin]]
  set strip_high($index) [micron [$box yMax]]
}
set branch_y(north) [expr {($strip_low(0) + $strip_high(1)) / 2}]
set branch_y(south) [expr {($strip_low(2) + $strip_high(3)) / 2}]
set branch_channels(north) {0 1}
set branch_channels(south) {2 3}

set tap_nets {}
foreach clock $clocks {
  set root_buffer [add_net clock_root_$clock]
  add_buffer clock_root_$clock $root_master $spine_x($clock) $root_y($clock) $root_net($clock) $root_buffer
  foreach iterm [concat $channel_pins($clock) $spine_sinks($clock) $column_sinks($clock)] {
    $iterm disconnect
  }

  # spine trunk and its legs to the clock pins
  foreach side {north south} {
    set branch [trunk clock_${side}_$clock $master $root_buffer [list [list $spine_x($clock) $branch_y($side)]]]
    foreach index $branch_channels($side) {
      foreach iterm $channel_pins($clock) {
        if {[[$iterm getInst] getName] ne "u_channel$index"} continue
        lassign [pin_xy $iterm] x y
        set leg [add_net clock_leg_${clock}_$index]
        add_buffer clock_leg_${clock}_$index $leg_master $leg_x $y $branch $leg
        $iterm connect $leg
      }
    }
  }

  # the spine's own flops, on a tap at the root
  if {[llength $spine_sinks($clock)]} {
    set tap [add_net clock_spine_$clock]
    add_buffer clock_spine_$clock $master [expr {$spine_x($clock) + 6.72}] $root_y($clock) $root_buffer $tap
    foreach iterm $spine_sinks($clock) { $iterm connect $tap }
    lappend tap_nets $tap
  }

  # The east column, at the end of the middle plain channel. Its clock
  # gates get a tree of their own beside that of the plain registers, so
  # that each gated tree and the plain tree can be padded apart.
  if {[llength $column_sinks($clock)]} {
    set count [expr {int(ceil(($column_x - $spine_x($clock)) / $spacing))}]
    set step [expr {($column_x - $spine_x($clock)) / $count}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
      lappend points [list [expr {$spine_x($clock) + $index * $step}] $column_y]
    }
    set tap [trunk clock_column_$clock $column_master $root_buffer $points]
    lassign [lindex $points end] x y
    set plain [add_net clock_column_${clock}_plain]
    add_buffer clock_column_${clock}_plain $column_master [expr {$x + 6.72}] $y $tap $plain
    set gates {}
    foreach iterm $column_sinks($clock) {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $iterm
      } else {
        $iterm connect $plain
      }
    }
    lappend tap_nets $plain
    if {[llength $gates]} {
      set gate_net [add_net clock_column_${clock}_gates]
      add_buffer clock_column_${clock}_gates $column_master [expr {$x + 13.44}] $y $tap $gate_net
      foreach iterm $gates { $iterm connect $gate_net }
      lappend tap_nets $gate_net
    }
  }
}

# The tree builder gives macros a tree of their own, which clocked the
# SRAMs 1.3 ns before the column's flops. Their clock pins are taken off
# before the tree and hung on its register leaves after. The scan lockup
# latches are no sinks to the tree builder either: one stayed on its tap's
# root net, 875 um from the root buffer, and sign-off read a clock slew of
# 201 ps against 150 ps on it at the typical corner (record Closure on the
# turned column). Their clock pins go to a leaf the same way.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      if {[$iterm getNet] eq "NULL"} continue
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
set tap_names [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set iterm [$inst findITerm GATE_N]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getName] ni $tap_names} continue
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# clock gates below the taps need their own trees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match u_clock_gen/* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tap_nets $gated }
}
lappend tap_nets [[[$block findInst u_clock_gen/u_ring_mux/u_mux] findITerm X] getNet]

# trunk buffers to legal sites before the tree reads their places
global_connect
detailed_placement -max_displacement {500 100}

# Leaf clusters of eight at most: the kit's fanout limit binds the tree
# too. A buffer every 100 um gave the column's gate tree six levels for
# forty gates.
set_wire_rc -clock -layers {Metal5 Metal4}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $tap_nets {$net getName}]] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -repair_clock_nets -apply_ndr none

# each SRAM and lockup clock pin on the nearest leaf buffer of its own tap's tree
foreach entry $sram_clocks {
  lassign $entry iterm tap
  lassign [pin_xy $iterm] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set leaf 0
    foreach load [$output getITerms] {
      if {[string match *sdfrb* [[[$load getInst] getMaster] getName]]} { set leaf 1; break }
    }
    if {!$leaf} continue
    set driver $inst
    while {1} {
      set input [[$driver findITerm A] getNet]
      if {$input eq $tap} break
      set upper [$input getFirstOutput]
      if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]} { set driver ""; break }
      set driver [$upper getInst]
    }
    if {$driver eq ""} continue
    lassign [pin_xy [$inst findITerm X]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $output] }
  }
  # A latch that is the only sink of its tap, so that the tap has no
  # leaves, gets a repeater halfway along the wire from the tap's buffer,
  # which it keeps. Moving it beside its launching flop instead put 2.3 ns
  # of wire on its path into the next flop's scan input, and setup in the
  # functional mode read -4.146 ns on a probe of the tree stage.
  if {$best eq "" && [[$iterm getMTerm] getName] eq "GATE_N"} {
    set latch [$iterm getInst]
    lassign [pin_xy [$tap getFirstOutput]] tap_x tap_y
    set name [$latch getName]_clock
    set repeated [add_net $name]
    add_buffer ${name}_buffer sg13g2_buf_8 [expr {($tap_x + $x) / 2.0}] [expr {($tap_y + $y) / 2.0}] $tap $repeated
    $iterm connect $repeated
    puts "[$latch getName]/GATE_N on a repeater halfway from [$tap getName], [format %.0f [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] um"
    continue
  }
  if {$best eq ""} { error "no leaf of [$tap getName] for [[$iterm getInst] getName]" }
  $iterm connect [lindex $best 1]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[lindex $best 1] getName], [format %.0f [lindex $best 0]] um away"
}

# fanout of 8 at most on every net, clocks and the static scan nets too
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads <= 8} continue
  puts "[$net getName]: $loads loads"
  limit_fanout $net [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
}
global_connect
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
set_propagated_clock [all_clocks]


# Balancing. Every branch is brought to the latest of these: a channel pin
# plus the channel's own insertion from its timing view, the mean of the
# spine's flops, the mean of the column's plain registers, the mean of each
# clock gate's registers. Padding buffers go at the head of each early
# branch, at the slow corner, in two rounds to one target.
foreach clock $clocks {
  foreach index {0 1 2 3} {
    set members(clock_leg_${clock}_$index) [list u_channel$index/clk_$clock]
    set branch_clock(clock_leg_${clock}_$index) $clock
  }
  foreach group {spine column} {
    set sinks [set ${group}_sinks($clock)]
    if {![llength $sinks]} continue
    set head [expr {$group eq "spine" ? "clock_spine_$clock" : "clock_column_${clock}_plain"}]
    set members($head) {}
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
      lappend members($head) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set branch_clock($head) $clock
  }
}

# rec_clk leaves the column tap through its port buffer, and is padded to
# the column's registers like any branch
set rec_driver [[[[$block findBTerm rec_clk] getNet] getFirstOutput] getInst]
set members([$rec_driver getName]) [list [$rec_driver getName]/X]
set branch_clock([$rec_driver getName]) quarter

# Each clock gate heads a branch, padded at its clock pin. The tree builder
# balances the gated trees against the plain one on its own wire estimate,
# and on global routes they parted by up to 0.35 ns in the column.
sta::find_timing_cmd 1
dict for {name branch} [gate_branches] {
  set members($name) [lindex $branch 1]
  set branch_clock($name) [lindex $branch 0]
}

proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
  return $iterm
}

proc branch_arrival {head corner} {
  global members branch_clock
  sta::find_timing_cmd 1
  return [branch_mean [list $branch_clock($head) $members($head)] $corner]
}

proc report_branches {title} {
  global members
  puts "\n$title"
  foreach head [lsort [array names members]] {
    set line [format "%-26s %5d sinks" $head [llength $members($head)]]
    foreach corner {slow fast} {
      set arrival [branch_arrival $head $corner]
      if {$arrival eq ""} {
        append line "  $corner      -"
      } else {
        append line [format "  %s %6.3f" $corner $arrival]
      }
    }
    puts $line
  }
}

# global routes on the route stage's layers and adjustments
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

set pad_master sg13g2_buf_2
set pad_count 0
report_branches "branch arrivals before balancing (ns, channel pins with view insertion)"

# The target never goes past the budget of 3.0 ns after the root gates. A
# branch that the views put later than that is left as it is and shows in
# the report. The second round keeps the first round's target: a branch
# that the first round overshot is not chased.
set gate_arrival [clock_arrival u_clock_gen/u_fast_gate/u_gate/GCLK clk_fast slow]
set limit [expr {$gate_arrival + 3.0}]
foreach round {1 2} {
  foreach head [array names members] {
    set arrival($head) [branch_arrival $head slow]
  }
  if {$round == 1} {
    set target 0.0
    foreach head [array names members] {
      if {$arrival($head) ne ""} { set target [expr {max($target, $arrival($head))}] }
    }
    set target [expr {min($target, $limit)}]
  }
  puts [format "round %d: target %.3f ns at the slow corner, limit %.3f ns" $round $target $limit]
  global_route -start_incremental
  foreach head [array names members] {
    if {$arrival($head) eq ""} continue
    set short [expr {$target - $arrival($head)}]
    if {$short < 0.04} continue
    set inst [$block findInst $head]
    set pin [clock_input $inst]
    set input [$pin getNet]
    lassign [pin_xy $pin] x y
    # one pad buffer takes about 0.1 ns at the slow corner
    set count [expr {max(1, int($short / 0.1 * ($round == 1 ? 0.8 : 1.0)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
      incr pad_count
      set next [add_net clock_pad_$pad_count]
      add_buffer clock_pad_$pad_count $pad_master [expr {$x - 4.0}] $y $net $next
      set net $next
    }
    $pin disconnect
    $pin connect $net
  }
  global_connect
  detailed_placement -max_displacement {500 100}
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
report_branches "branch arrivals after balancing"
puts "padding buffers: $pad_count"

# In shift test_clk drives ring_clk's tree and the core trees from one
# port, and the ring's short tree clocked its port registers 2.1 ns ahead of
# the core's: a hold miss into the register file's synchronizers and a port
# skew over budget. The ring tree is padded at its root to the mean arrival
# of the top's other registers in shift, each counted from test_clk at its
# clock's mux.
create_clock -name shift_probe -period 40.0 [get_ports test_clk]
set_propagated_clock [get_clocks shift_probe]
sta::find_timing_cmd 1
set test_ring [clock_arrival u_clock_gen/u_ring_mux/u_mux/A1 shift_probe slow]
set test_core {}
foreach clock $clocks {
  lappend test_core [clock_arrival u_clock_gen/u_${clock}_mux/u_mux/A1 shift_probe slow]
}
delete_clock [get_clocks shift_probe]
sta::find_timing_cmd 1
set core_times {}
foreach clock $clocks test $test_core {
  set root [clock_arrival u_clock_gen/u_${clock}_mux/u_mux/X clk_$clock slow]
  foreach pin [all_registers -clock [get_clocks clk_$clock] -clock_pins -edge_triggered] {
    set core_arrival [clock_arrival [get_full_name $pin] clk_$clock slow]
    if {$core_arrival ne ""} { lappend core_times [expr {$test + $core_arrival - $root}] }
  }
}
set ring_root [clock_arrival u_clock_gen/u_ring_mux/u_mux/X ring_clk slow]
set ring_times {}
foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins -edge_triggered] {
  set ring_arrival [clock_arrival [get_full_name $pin] ring_clk slow]
  if {$ring_arrival ne ""} { lappend ring_times [expr {$test_ring + $ring_arrival - $ring_root}] }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set ring_mean [expr {[tcl::mathop::+ {*}$ring_times] / [llength $ring_times]}]
set ring_short [expr {$core_mean - $ring_mean}]
puts [format "shift arrivals: core %.3f ns over %d registers, ring %.3f ns over %d" \
  $core_mean [llength $core_times] $ring_mean [llength $ring_times]]
set ring_mux [$block findInst u_clock_gen/u_ring_mux/u_mux]
lassign [pin_xy [$ring_mux findITerm X]] x y
set root [[$ring_mux findITerm X] getNet]
set loads [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set count [expr {int(round($ring_short / 0.1))}]
set net $root
for {set step 1} {$step <= $count} {incr step} {
  set next [add_net ring_clock_pad_$step]
  add_buffer ring_clock_pad_$step $pad_master [expr {$x + 4.0}] $y $net $next
  set net $next
}
if {$count > 0} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  detailed_placement -max_displacement {500 100}
  estimate_parasitics -placement
}
puts "ring root padding buffers: [expr {max(0, $count)}]"

# Port budgets follow the tree: the SDC is read again with the tree built,
# so that each port delay counts from its clock's mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
hold_record_port 1
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 30
hold_record_port 0
detailed_placement -max_displacement {500 100}
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_branches "branch arrivals after repair"
report_clock_sinks cts
report_stage_timing cts
report_design_area

write_stage 5_cts
