source [file join [file dirname [info script]] .. setup.tcl]
source $project/flow/outline_rules.tcl
source $project/flow/outline.tcl

read_corner_libraries
read_db $build/1_scan.odb
read_sdc $sdc_func

# outline
lassign $channel_die die_width die_height
set core_x1 $channel_margin_x
set core_y1 $channel_margin_y
set core_x2 [expr {$die_width - $channel_margin_x}]
set core_y2 [expr {$die_height - $channel_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $project/flow/tracks.tcl

# SRAM cluster: ping banks in the north row, pins facing south, pong banks
# in the south row mirrored so that their pins face north; I beside Q, with
# the bank logic in the gap between the rows.
#
# The cluster stands at the west end of the core. Every port of the channel
# is on its east edge, and every other unit talks to the ports. With the
# cluster 120 um from the east edge, the nets between the ports and the
# units west of it (the NCOs, the mixer, the half-band filter, the
# correlator, the channel port's registers) could cross it only through the
# 119 um gap between the rows, where the bank logic and the SRAMs' pin
# fronts are, or on Metal5 over the SRAMs; 165 long-wire buffers stood in
# 150 x 100 um of the gap, and detailed routing kept 1,134 markers there in
# five attempts (record Release run with registered forwarding). With the
# cluster at the west end no net but the bank's own crosses it: placement
# wire length fell from 1,640,156 to 1,367,418 um, global routing left no
# edge over, and detailed routing reached 0 markers in five passes (record
# ECO on the routed databases).
lassign $sram_2p sram_width sram_height
set west_x [expr {$core_x1 + $sram_halo}]
set east_x [expr {$west_x + 2 * $sram_halo + $sram_width}]
set north_y [expr {$core_y2 - $sram_height}]
set south_y $core_y1

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 4} { error "expected four 2P SRAMs, found [llength $banks]" }

foreach name $banks {
  set bank [expr {[string match -nocase *ping* $name] ? "ping" : "pong"}]
  set half [expr {[regexp -nocase {_q[^a-z]|_q$} $name] ? "q" : "i"}]
  set x [expr {$half eq "i" ? $west_x : $east_x}]
  if {$bank eq "ping"} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
  puts "placed $name ($bank $half)"
}

# keep-outs: a halo on every SRAM, and no rows under it or within the halo
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($sram_halo * $dbu)}]
foreach name $banks {
  odb::dbBox_create [[ord::get_db_block] findInst $name] $halo $halo $halo $halo
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# signals on Metal2 to Metal5; Metal1 is left to the cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pins: clocks at the middle of the west edge, the top interface on the
# east edge. Metal3 alone has too few slots for the 447 east pins on this
# height, so Metal5 takes a share in the die margin, clear of the grid.
set middle [expr {$die_height / 2}]
set clock_window "[expr {$middle - 12}]-[expr {$middle + 12}]"
set clock_pins [get_ports {clk_fast clk_half clk_quarter}]
set west_pins [get_ports {rst_n if_* div_phase* scan_*}]
set east_pins [get_ports {cfg_* pred_* loop_* bank_rd_* dump_* stat_*}]
set_io_pin_constraint -pin_names $clock_pins -region left:$clock_window
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
if {$unplaced} { error "$unplaced pins left unplaced" }

write_stage 2_floorplan
