# Incremental routing of an ECO on a routed database, shared by the ECO
# stages of both levels (flow/rng_top/eco.tcl, flow/rng_channel/eco.tcl):
# a snapshot of every net's pins and every cell's place and master, then,
# after the edits, legalization of the new and resized cells alone and a
# detailed route of the nets that changed. The caller runs
# global_route -start_incremental between take_snapshot and its edits.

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
proc take_snapshot {} {
  global old_pins old_place
  set block [ord::get_db_block]
  array unset old_pins
  array unset old_place
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set old_pins([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set old_place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# After the edits since take_snapshot and global_route -start_incremental:
# legalize the new and resized cells, remove the wires of the nets that
# changed, route them again, and return the router's markers. Only the new
# and resized cells move: every other placed cell is locked while the
# legalizer runs, and gets its status back afterwards. The buffers beside
# the channels' outputs found no free site within 200 um (DPL-0036), so
# the window is wider. The cells in free (database instances) are left
# unlocked as well, and the nets in nets (database nets) are routed again
# too: the top's route stage spreads the cells at the detailed router's
# markers and routes the markers' nets again that way
# (flow/rng_top/route.tcl). passes bounds the detailed router's schedule.
proc route_changes {name {free {}} {nets {}} {passes 16}} {
  global old_pins old_place reports
  set block [ord::get_db_block]
  set unlocked [dict create]
  foreach inst $free {
    dict set unlocked [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![info exists old_place($inst_name)]} continue
    if {[dict exists $unlocked $inst_name]} continue
    if {[[$inst getMaster] getName] ne [lindex $old_place($inst_name) 1]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the nets to route again: new ones, ones whose pins changed, and every
  # net of a cell that is new, resized or moved
  set dirty {}
  foreach net $nets {
    dict set dirty [$net getName] $net
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_name [$net getName]
    if {![info exists old_pins($net_name)] || $old_pins($net_name) ne [net_pins $net]} {
      dict set dirty $net_name $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[info exists old_place($inst_name)] && [$inst getLocation] eq [lindex $old_place($inst_name) 0] \
        && [[$inst getMaster] getName] eq [lindex $old_place($inst_name) 1]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set dirty [$net getName] $net
    }
  }
  set cut 0
  dict for {net_name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
  puts "eco $name: $moved cells new, resized or moved, [dict size $dirty] nets to route, $cut wires removed"

  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_$name.rpt
  global_connect
  check_supply_pins
  file delete -force $reports/eco_${name}_drc.rpt
  detailed_route -output_drc $reports/eco_${name}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $passes -verbose 1
  set markers [router_markers $reports/eco_${name}_drc.rpt]
  puts "eco $name: router markers $markers"
  return $markers
}
