set site_width 0.48
set row_height 3.78
set target_utilization 0.56

# channel partition
set channel_margin_x 4.80
set channel_margin_y 3.78
set sram_2p {702.83 136.97}
set sram_halo 10.0
set channel_gap_min 60.48

# top
set top_margin_x 9.60
set top_margin_y 7.56
set spine_width 40.32
set strip_halo 10.0
set plain_channel 26.46
set sram_512 {416.64 191.34}
set sram_256 {416.64 118.78}
set top_sram_halo 10.0

# the east column is as wide as its widest SRAM with halos; the top logic
# fills the rows above, between and below the macros
set column_min [expr {[lindex $sram_512 0] + 2 * $top_sram_halo}]
