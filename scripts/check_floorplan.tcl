# run in openroad with LEVEL and BUILD set; ODB names another database
source [file join [file dirname [info script]] .. flow setup.tcl]
source $project/flow/outline_rules.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/4_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set lines {}

proc result {ok text} {
  global failures lines
  if {!$ok} { incr failures }
  lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# macros: inside the core, on the manufacturing grid, apart, fixed
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $on_grid && $fixed}] "macro [$inst getName] inside the core, on grid, fixed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set overlap [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
      min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
    if {$overlap} { result 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]" }
  }
}

# macro orientation and place, by the plan
proc expect_orientation {pattern orientation where} {
  global macros core
  set found 0
  foreach inst $macros {
    if {![regexp -- $pattern [$inst getName]]} continue
    incr found
    set box [$inst getBBox]
    set edge_ok [switch $where {
      north { expr {[$box yMax] == [$core yMax]} }
      south { expr {[$box yMin] == [$core yMin]} }
      east { expr {[$core xMax] - [$box xMax] < 0.48 * $::dbu} }
      default { expr 1 }
    }]
    set place [expr {$where eq "any" ? "" : " against the $where edge"}]
    result [expr {[$inst getOrient] eq $orientation && $edge_ok}] \
      "[$inst getName] is $orientation$place (found [$inst getOrient])"
  }
  if {!$found} { result 0 "no macro matches $pattern" }
}
if {$level eq "rng_channel"} {
  result [expr {[llength $macros] == 4}] "four SRAMs ([llength $macros])"
  expect_orientation {ping} R0 north
  expect_orientation {pong} MX south
} else {
  result [expr {[llength $macros] == 7}] "four channels and three SRAMs ([llength $macros])"
  expect_orientation {u_channel[0-3]$} R0 any
  expect_orientation {carrier} R270 east
  expect_orientation {range_sram} R270 east
  expect_orientation {fifo} R270 east
  set previous ""
  foreach index {0 1 2 3} {
    set inst [$block findInst u_channel$index]
    if {$inst eq "NULL"} { result 0 "no u_channel$index"; continue }
    if {$previous ne ""} {
      set gap [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]
      result [expr {$gap > 0 && $gap <= 30 * $dbu}] "u_channel$index below u_channel[expr {$index - 1}], [um $gap] um apart (at most 30)"
    }
    set previous $inst
  }
}

# halos: the flow's keep-outs as planned, and no cell or row inside them
set planned_halo [expr {$level eq "rng_channel" ? $sram_halo : $top_sram_halo}]
set halo_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 "[$inst getName] has no halo"
    continue
  }
  set margins [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {expr {double($value) / $dbu}}]
  set smallest [tcl::mathfunc::min {*}$margins]
  result [expr {$smallest >= $planned_halo - 0.01}] "[$inst getName] halo [join $margins { }] um, at least $planned_halo"
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach halo $halo_boxes {
    lassign $halo x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside macro halos"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $halo_boxes {
    lassign $halo x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr rows_inside
      break
    }
  }
}
result [expr {$rows_inside == 0}] "$rows_inside rows inside macro halos"

# outline: 2:1 at the top
if {$level eq "rng_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($ratio - 2.0) < 0.001}] "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $ratio]"
}

# utilization: cells after scan, before the tree and repair, over the level's
# own rows (the top's spine and east column, never the channels)
set file [open $build/reports/scan.txt]
regexp {standard_cell_area_um2 ([0-9.]+)} [read $file] -> scan_area
close $file
if {$level eq "rng_channel"} {
  set rows [placement_row_area]
  set utilization [expr {$scan_area / $rows}]
  result [expr {abs($utilization - $target_utilization) <= 0.03}] \
    "utilization [format %.3f $utilization] over [format %.0f $rows] um2 of rows, target $target_utilization"
} else {
  set core_x1 [expr {double([$core xMin]) / $dbu}]
  set core_y1 [expr {double([$core yMin]) / $dbu}]
  set core_x2 [expr {double([$core xMax]) / $dbu}]
  set core_y2 [expr {double([$core yMax]) / $dbu}]
  set strips_x2 0.0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rng_channel"} {
      set strips_x2 [expr {max($strips_x2, double([[$inst getBBox] xMax]) / $dbu)}]
    }
  }
  set spine [list $core_x1 $core_y1 [expr {$core_x1 + $spine_width}] $core_y2]
  set column [list [expr {$strips_x2 + $strip_halo}] $core_y1 $core_x2 $core_y2]
  set rows [placement_row_area [list $spine $column]]
  set utilization [expr {$scan_area / $rows}]
  result [expr {abs($utilization - $target_utilization) <= 0.03}] \
    "utilization [format %.3f $utilization] over [format %.0f $rows] um2 of spine and column rows, target $target_utilization"
  result [expr {[lindex $column 2] - [lindex $column 0] >= $column_min}] \
    "east column [format %.1f [expr {[lindex $column 2] - [lindex $column 0]}]] um, at least $column_min"
}

# pins by edge and interface
if {$level eq "rng_channel"} {
  set sides {west {^clk_ ^rst_n$ ^if_ ^div_phase ^scan_} east {^cfg_ ^pred_ ^loop_ ^bank_rd_ ^dump_ ^stat_}}
} else {
  set sides {west {^clk_fast$ ^rst_n$ ^adc_ ^test_clk$ ^scan_} east {^rec_ ^ring_}}
}
set misplaced {}
set unassigned {}
set top_layer [expr {$level eq "rng_channel" ? "Metal5" : "TopMetal1"}]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} { set side $edge }
    }
  }
  if {$side eq ""} { lappend unassigned $name; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set ok [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {!$ok} { lappend misplaced $name }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins $name }
    }
  }
}
result [expr {[llength $unassigned] == 0}] "every signal pin belongs to an interface ([llength $unassigned] without: [lrange $unassigned 0 4])"
result [expr {[llength $misplaced] == 0}] "every pin on its interface's edge ([llength $misplaced] off: [lrange [lsort -unique $misplaced] 0 4])"
result [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer ([llength $high_pins])"

# routing layers: the flow's signal layers, the grid ending at TopMetal1
set max_level [$block getMaxRoutingLayer]
result [expr {$max_level == $top_level}] "signal routing up to routing level $max_level ($top_layer is $top_level)"
set topmetal2 0
set supply_pins_ok 1
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { set supply_pins_ok 0 }
    }
  }
}
result [expr {$topmetal2 == 0}] "$topmetal2 grid shapes on TopMetal2, which is the chip's"
result $supply_pins_ok "supply pins on TopMetal1"

# scan: no plain flop left, every scan flop enabled by scan_en, four chains
# from scan_in to scan_out
set plain 0
set scan_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
set not_enabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { incr plain }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL"} { incr not_enabled; continue }
    # scan_en may reach a flop through repair buffers
    set driver $sce
    for {set hops 0} {$hops < 20 && $driver ne $scan_enable} {incr hops} {
      set source ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
      }
      if {$source eq "" || ![string match sg13g2_buf* [[$source getMaster] getName]]} break
      set driver [[$source findITerm A] getNet]
    }
    if {$driver ne $scan_enable} { incr not_enabled }
  }
}
result [expr {$plain == 0}] "$plain flops without scan, $scan_flops scan flops"
result [expr {$not_enabled == 0}] "$not_enabled scan flops not on scan_en"

# Follow one chain backwards from its scan output through buffers, flops
# and lockup latches to its scan input. A synchronizer's first stage must
# not end a clock's run, where it would feed a lockup latch or a scan output,
# and every change of clock along a chain needs a latch.
read_corner_libraries slow
read_constraints $sdc_func
proc first_stage {name} {
  return [string match "*stage1*" $name]
}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set elements {}
  set reached 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" in $bterms} { set reached 1; break }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_full_name $clock}]
      lappend elements [list flop $name $clocks]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      lappend elements [list latch $name {}]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  set elements [lreverse $elements]
  lappend elements {end {} {}}

  set flops 0
  set last_flop ""
  set latches {}
  set bad_ends {}
  set unlatched {}
  set previous {}
  foreach element $elements {
    lassign $element kind name clocks
    if {$previous ne ""} {
      lassign $previous previous_kind previous_name previous_clocks
      if {$previous_kind eq "flop" && [first_stage $previous_name]} {
        if {$kind ne "flop"} {
          lappend bad_ends "$previous_name before [expr {$kind eq "latch" ? $name : "scan_out"}]"
        } elseif {$clocks ne $previous_clocks} {
          lappend bad_ends "$previous_name before $name on $clocks"
        }
      }
      if {$previous_kind eq "flop" && $kind eq "flop" && $clocks ne $previous_clocks} {
        lappend unlatched "$previous_name to $name"
      }
      if {$kind eq "latch"} { lappend latches "$name after $previous_name" }
    }
    if {$kind eq "flop"} { incr flops; set last_flop $name }
    set previous $element
  }
  result [expr {$reached && $flops > 0}] "chain $chain: $flops flops from scan_in\[$chain\] to scan_out\[$chain\]"
  result [expr {[llength $unlatched] == 0}] "chain $chain: a lockup latch at each change of clock ([llength $unlatched] without: [lrange $unlatched 0 4]; [llength $latches] placed: [join $latches {, }])"
  result [expr {[llength $bad_ends] == 0}] "chain $chain ends on $last_flop, no synchronizer's first stage at the end of a clock's run ([llength $bad_ends] found: [join $bad_ends {, }])"
}

set report [expr {[info exists ::env(ODB)] ? "check_[file rootname [file tail $odb]].txt" : "check_floorplan.txt"}]
set file [open $reports/$report w]
puts $file "[file tail $odb]: $failures failed"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} { error "$failures floorplan or scan checks failed" }
