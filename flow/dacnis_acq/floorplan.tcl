# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc find_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {![llength $found]} { error "no $master instance matches $pattern" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The L: left column of corner and lanes 0 and 1, the spine, and a right
# column of lanes 2 and 3. The notch above lane 3 is the channelizer's and
# lies outside the outline. Every figure follows from the lane's abstract.
lassign [size_of [lindex [find_instances acq_lane u_lane0] 0]] lane_width lane_height
set right_x [expr {$lane_width + $spine_width}]
set die_width [expr {$right_x + $lane_width}]
set notch_y [expr {2 * $lane_height + 2 * $lane_gap}]
set die_height [expr {$notch_y + 2 * $lane_height + $lane_gap}]
set outline [list 0 0 $die_width 0 $die_width $notch_y $right_x $notch_y $right_x $die_height 0 $die_height]
puts [format "outline: lane %.2f x %.2f um, die %.2f x %.2f um, notch from (%.2f, %.2f)" \
  $lane_width $lane_height $die_width $die_height $right_x $notch_y]

initialize_floorplan -site CoreSite -die_area $outline -core_area $outline

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Lanes on the row and site grid: 0 and 1 in R180 above the corner with
# their pins facing east onto the spine, 2 and 3 in R0 beside it with their
# pins facing west. Both symbol groups end up next to the notch's corner.
set lane_places [list \
  u_lane0 R180 0 $notch_y \
  u_lane1 R180 0 [expr {$notch_y + $lane_height + $lane_gap}] \
  u_lane2 R0 $right_x 0 \
  u_lane3 R0 $right_x [expr {$lane_height + $lane_gap}]]
foreach {name orient x y} $lane_places {
  place_macro -macro_name [[find_instances acq_lane $name] getName] -location [list $x $y] -orientation $orient -exact
}

# The context SRAM sits at the top of the corner, right against the spine,
# with its pins down onto the hub channel, which holds the scheduler. The
# statistics SRAM sits below that channel with its pins down as well, onto
# the open middle of the corner where the statistics unit meets the report
# arbiter, the register file and the log. The log SRAM sits low with its
# pins up, above the channel for the bottom pins.
lassign [size_of [find_instances $memory *u_ctx*]] memory_width memory_height
set memory_x [expr {floor(($lane_width - $macro_halo - $memory_width) / $site_width) * $site_width}]
set ctx_y [expr {$notch_y - $macro_halo - $memory_height}]
set stats_y [expr {$ctx_y - $hub_channel - $memory_height}]
place_macro -macro_name [[find_instances $memory *u_ctx*] getName] -location [list $memory_x $ctx_y] -orientation R0 -exact
place_macro -macro_name [[find_instances $memory *u_stats*] getName] -location [list $memory_x $stats_y] -orientation R0 -exact
place_macro -macro_name [[find_instances $memory *u_log*] getName] -location [list $memory_x $bottom_channel] -orientation MX -exact

# keep-outs: no rows under or right beside a lane or an SRAM
cut_rows -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y
foreach inst [find_instances $memory *] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(0, [$box xMin] / double($dbu) - $macro_halo)}] [expr {max(0, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($lane_width, [$box xMax] / double($dbu) + $macro_halo)}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# pdngen leaves out the rail along the notch's lower edge, so the row
# beneath that edge takes no cells.
create_blockage -region [list $right_x [expr {$notch_y - $row_height}] $die_width $notch_y]

# pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
    }]]
    if {![llength $matched]} { error "pin pattern $pattern matches no port" }
    lappend names {*}$matched
  }
  return $names
}

# Streams 0 and 1 enter on the notch's vertical edge and 2 and 3 on its
# horizontal edge, each stream in one block, starting at the inner corner.
set vertical_pitch [expr {$symbol_pin_pitch_tracks * 0.42}]
set horizontal_pitch [expr {$symbol_pin_pitch_tracks * 0.48}]
set y [expr {$notch_y + 4 * $vertical_pitch}]
foreach stream {0 1} {
  foreach name [ports_matching [list sym${stream}_valid sym${stream}_ready sym${stream}_start sym${stream}_tag* sym${stream}_data*]] {
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$right_x - 0.5}] $y] -pin_size {1.0 0.24}
    set y [expr {$y + $vertical_pitch}]
  }
  set y [expr {$y + 4 * $vertical_pitch}]
}
set x [expr {$right_x + 4 * $horizontal_pitch}]
foreach stream {2 3} {
  foreach name [ports_matching [list sym${stream}_valid sym${stream}_ready sym${stream}_start sym${stream}_tag* sym${stream}_data*]] {
    place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$notch_y - 0.5}]] -pin_size {0.24 1.0}
    set x [expr {$x + $horizontal_pitch}]
  }
  set x [expr {$x + 4 * $horizontal_pitch}]
}

# clocks, resets, APB, log and scan on the bottom edge under the corner
set bottom_groups {
  {scan_en test_mode scan_in* scan_out*}
  {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  {clk rst_n}
  {log_tvalid log_tready log_tlast log_tdata*}
}
set x [expr {4 * $bottom_pin_pitch}]
foreach group $bottom_groups {
  foreach name [ports_matching $group] {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.24 1.0} -force_to_die_boundary
    set x [expr {$x + $bottom_pin_pitch}]
  }
  set x [expr {$x + 4 * $bottom_pin_pitch}]
}
if {$x > $lane_width} { error "bottom pins run past the corner, to x = $x um" }
set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "ports without a pin place: $unplaced" }
