# worst slack, total negative slack, endpoints and failing endpoints of one
# path group, or nothing when no path of the check ends in it
proc group_slack {group check args} {
  set ends [find_timing_paths -path_delay $check -path_group [list $group] {*}$args \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total [llength $ends] $failing]
}

# the worst endpoints over every path group, one path each, worst first
proc worst_endpoints {check count args} {
  set ends [find_timing_paths -path_delay $check {*}$args -group_path_count $count -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path_end $ends {list [get_property $path_end slack] $path_end}]]
  return [lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}]
}

proc report_and_log {file text} {
  puts $file $text
  puts $text
}

# Setup at the slow corner and hold at both, by path group. The last column
# counts every endpoint, or with "violations" the failing ones alone.
proc report_slack_table {file {count endpoints}} {
  report_and_log $file [format "%-14s %-6s %-6s %9s %10s %9s" group check corner wns tns $count]
  foreach group [sta::path_group_names] {
    foreach {check corner} {max slow min slow min fast} {
      set slack [group_slack $group $check -scenes $corner]
      if {![llength $slack]} continue
      lassign $slack worst total endpoints failing
      report_and_log $file [format "%-14s %-6s %-6s %9.3f %10.3f %9d" $group \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total \
        [expr {$count eq "violations" ? $failing : $endpoints}]]
    }
  }
}

# Early and late arrival, in ns, of a clock's rising edge at a pin, with the
# SDC's derates. Empty when the clock does not reach the pin.
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set result {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
    }
    $paths finish
    if {$found eq ""} { return {} }
    lappend result $found
  }
  return $result
}

# the markers in a detailed router's report; the router writes none when it
# leaves none
proc router_markers {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}
