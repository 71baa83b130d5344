set level $::env(LEVEL)
set build $::env(BUILD)
set project $::env(PROJECT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $build/reports
file mkdir $reports

set macro_masters(rng_channel) {RM_IHPSG13_2P_256x32_c2_bm_bist}
set macro_masters(rng_top) {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set sdc_func $project/constraints/$level.func.sdc

source $project/flow/reports.tcl

proc read_physical_views {} {
  global platform sram_dir level macro_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters($level) {
    read_lef $sram_dir/lef/$master.lef
  }
  if {$level eq "rng_top"} {
    read_lef $::env(CHANNEL_BUILD)/rng_channel.lef
  }
}

# slow_1p08V_125C for setup and hold, fast_1p32V_m40C for hold; the SRAMs'
# fast view is characterized at -55 C, the nearest the kit offers
proc read_corner_libraries {{corners {slow fast}}} {
  global platform sram_dir level macro_masters
  array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
  array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $macro_masters($level) {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    if {$level eq "rng_top"} {
      read_liberty -corner $corner $::env(CHANNEL_BUILD)/rng_channel_$corner.lib
    }
  }
}

# A constraint that names nothing, or any other warning while the SDC is
# read, stops the flow.
proc read_constraints {sdc} {
  tee -variable ::sdc_log -quiet [list read_sdc $sdc]
  puts -nonewline $::sdc_log
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $::sdc_log]} {
    error "[file tail $sdc]: a constraint matches nothing or is not understood"
  }
}

# every endpoint and port constrained, every register clocked. A port that
# carries a generated clock (a forwarded clock) is the reference of its
# interface, not an endpoint, and is the one name let through.
proc check_constraints {} {
  tee -variable ::setup_log -quiet { check_setup -verbose }
  puts -nonewline $::setup_log
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set problems 0
  foreach line [split $::setup_log \n] {
    if {[string match "Warning*" $line]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$name in $clock_ports} continue
    incr problems
  }
  if {$problems} {
    error "check_setup is not clean"
  }
}

proc load_stage {odb {sdc ""}} {
  global platform sdc_func
  if {$sdc eq ""} { set sdc $sdc_func }
  read_corner_libraries
  read_db $odb
  read_constraints $sdc
  source $::project/flow/parasitics.tcl
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# Timing view of the routed level at one corner, and its abstract with the
# slow view. One corner a session, so that each view gets its own corner's
# delays. The constraints are the functional ones less the driving cell on
# the clock ports, which write_timing_model would count into every arc.
proc write_level_views {corner clock_ports folder} {
  global build level platform sdc_func
  read_corner_libraries [list $corner]
  read_db $build/final.odb

  set file [open $sdc_func]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text { } text
  set lines {}
  foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
      regsub -all "\\m([join $clock_ports |])\\M\\s*" $line {} line
    }
    lappend lines $line
  }
  set sdc_views $build/${level}_views.sdc
  set file [open $sdc_views w]
  puts $file [join $lines \n]
  close $file
  set ::clock_tree_built 1
  read_constraints $sdc_views
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  read_spef $build/final.spef

  write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
    add_pin_antennas $folder/$level.lef
  }
}

# The abstract carries no antenna figures, so each signal pin gets them here:
# the gate and diffusion areas of the cell and macro pins on its net, as
# their LEF gives them, and the net's metal inside the level by layer.
# Overlaps where segments join are counted twice, which errs high.
proc add_pin_antennas {lef} {
  global platform sram_dir level macro_masters
  set sources [list $platform/lef/sg13g2_stdcell.lef]
  foreach master $macro_masters($level) {
    lappend sources $sram_dir/lef/$master.lef
  }
  if {$level eq "rng_top"} {
    lappend sources $::env(CHANNEL_BUILD)/rng_channel.lef
  }

  # library pins
  foreach source $sources {
    set file [open $source]
    foreach line [split [read $file] \n] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key $kind,$macro/$pin
        if {![info exists area($key)] || $value > $area($key)} {
          set area($key) $value
        }
      } elseif {[regexp {^\s+ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> value layer]} {
        lappend partial($macro/$pin) $layer $value
      }
    }
    close $file
  }

  # level pins
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set gate 0.0
    set diff 0.0
    array unset metal
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[info exists area(GATE,$key)]} {
        set gate [expr {$gate + $area(GATE,$key)}]
      }
      if {[info exists area(DIFF,$key)]} {
        set diff [expr {$diff + $area(DIFF,$key)}]
      }
      if {[info exists partial($key)]} {
        foreach {layer value} $partial($key) {
          lappend metal($layer) $value
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          set layer [[$path_shape cget -layer] getName]
          lappend metal($layer) [expr {double([$shape getDX]) * [$shape getDY] / $dbu / $dbu}]
        }
      }
    }

    set lines {}
    foreach layer [lsort [array names metal]] {
      set value [tcl::mathop::+ {*}$metal($layer)]
      lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $value $layer]
    }
    if {$diff > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    }
    set antenna([$bterm getName]) $lines
  }

  # after each pin's USE statement
  set file [open $lef]
  set text [read $file]
  close $file
  set output {}
  foreach line [split $text \n] {
    lappend output $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+USE SIGNAL ;} $line] && [info exists antenna($pin)]} {
      lappend output {*}$antenna($pin)
      unset antenna($pin)
    }
  }
  if {[array size antenna]} {
    error "abstract has no signal pin for [lrange [array names antenna] 0 4]"
  }
  set file [open $lef w]
  puts -nonewline $file [join $output \n]
  close $file
}

# standard cells only: no macros, fillers or tie-offs of the kit's grid
proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc placement_row_area {{boxes {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {[llength $boxes] == 0} {
      set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
      continue
    }
    foreach region $boxes {
      lassign [lmap value $region {expr {round($value * $dbu)}}] rx1 ry1 rx2 ry2
      set width [expr {min($x2, $rx2) - max($x1, $rx1)}]
      set height [expr {min($y2, $ry2) - max($y1, $ry1)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# every supply pin of every cell and macro on VDD or VSS; check_power_grid
# sees only the shapes of a net, not a pin left off it
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins on no supply net: [lrange $loose 0 4]"
  }
}

# the output pin that drives a net, or "" for a net driven by a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
