# ECO on the routed database of a level, one mode a session: MODE=shift
# reads 6_route.odb and writes 6_eco_shift.odb, MODE=func reads that and
# writes 6_eco.odb, which the finishing stage reads.
#
# The back end repairs hold in the functional mode only, on global-route
# parasitics. Paths that are timed in one clock only in scan shift (the
# ring segment into the register file's synchronizers at the top, the scan
# inputs into the flops behind them) and the last few picoseconds of the
# functional mode are left to this stage. It times the routed wires as
# extracted, repairs hold with a margin, legalizes only the new and resized
# cells, and routes again only the nets whose pins were added, moved or
# resized. A mode with no hold miss over its margin changes nothing.
source [file join [file dirname [info script]] setup.tcl]
if {$level eq "rng_top"} {
  source [file join [file dirname [info script]] rng_top stages.tcl]
  proc eco_report {name} { report_stage_timing $name }
} else {
  source [file join [file dirname [info script]] backend.tcl]
  proc eco_report {name} { report_slack $name }
}

set mode $::env(MODE)
set input [expr {$mode eq "shift" ? "6_route" : "6_eco_shift"}]
set output [expr {$mode eq "shift" ? "6_eco_shift" : "6_eco"}]

# The ECO's own routing is kept only without markers, so on a route that
# already has markers it is left out, and the stage passes its input on.
set route_markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set route_markers [regexp -all {violation type} [read $file]]
  close $file
}
if {$route_markers} {
  puts "eco $mode: left out, the route has $route_markers router markers; the database is the stage's input"
  file copy -force $build/$input.odb $build/$output.odb
  exit
}

set_thread_count 8
set ::clock_tree_built 1
load_stage $build/$input.odb $project/constraints/$level.$mode.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$level eq "rng_top"} { rename_net_named_instances }

# parasitics from the routed wires, one rule set for both corners, as each
# level's route stage reads them
proc extract_routed {name} {
  global build platform level
  define_process_corner -ext_model_index 0 X
  if {$level eq "rng_top"} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
  }
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}
extract_routed ${output}_before

# The margin covers the difference between this extraction and sign-off's
# fast one. As in the back end, hold into the SRAMs gets 0.2 ns more, and
# at the top the record ports are left to the delay cells of the route
# stage.
set hold_margin 0.05
set_clock_uncertainty -hold 0.20 [get_pins -quiet -hierarchical */u_memory/*_CLK]
if {$level eq "rng_top"} { hold_record_port 1 }

proc worst_hold {} {
  return [worst_slack -min]
}
set before [worst_hold]
puts [format "eco %s: worst hold before %.3f ns" $mode $before]
eco_report eco_${mode}_before

if {$before >= $hold_margin} {
  puts "eco $mode: no hold miss over the margin, nothing changed"
  write_stage $output
  exit
}

# what each net connects and where each cell stands, to find afterwards
# the nets whose wires no longer fit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set old_pins([$net getName]) [net_pins $net]
}
array set old_place {}
foreach inst [$block getInsts] {
  set old_place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# the top places its fill before detailed routing, the channel after
set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Only the new and resized cells move: every other placed cell is locked
# while the legalizer runs, and gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_place($name)]} continue
  if {[[$inst getMaster] getName] ne [lindex $old_place($name) 1]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets to route again: new ones, ones whose pins changed, and every
# net of a cell that is new, resized or moved
set dirty {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_place($name)] && [$inst getLocation] eq [lindex $old_place($name) 0] \
      && [[$inst getMaster] getName] eq [lindex $old_place($name) 1]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
set cut 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}
puts "eco $mode: $moved cells new, resized or moved, [dict size $dirty] nets to route, $cut wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_$mode.rpt
if {$fill} { filler_placement {sg13g2_fill_2 sg13g2_fill_1} }
global_connect
check_supply_pins

# The router's passes are bounded. A route that it leaves with markers is
# not kept: the stage's database is then its input, unchanged, and the log
# says so.
# The router refuses some wires that it wrote itself once they are read
# back from the database: 20 nets of the routed top, most of them at a
# port or a macro pin, stopped it with DRT-1010 (non-orthogonal wire)
# before its first pass. Those nets lose their wires and are routed again,
# in up to three attempts.
file delete -force $reports/eco_${mode}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set command [list detailed_route -output_drc $reports/eco_${mode}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 16 -verbose 1]
  set failed [catch {tee -variable ::router_log $command} message]
  if {!$failed} break
  set names {}
  foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $::router_log] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {$attempt == 3 || ![llength $names]} {
    error "eco $mode: detailed routing stopped: $message"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco $mode: net $name of DRT-1010 not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco $mode: [llength $names] nets refused by the router (DRT-1010) lose their wires"
}
set markers 0
if {[file exists $reports/eco_${mode}_drc.rpt]} {
  set file [open $reports/eco_${mode}_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
puts "eco $mode: router markers $markers"
if {$markers} {
  puts "eco $mode: not kept, $markers router markers left; the database is the stage's input"
  file copy -force $build/$input.odb $build/$output.odb
  exit
}
check_antennas -report_file $reports/antenna_eco_$mode.rpt
write_stage $output

extract_routed $output
set after [worst_hold]
puts [format "eco %s: worst hold after %.3f ns" $mode $after]
eco_report eco_$mode
report_design_area
