# Lane floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# frozen outline, and the start utilization it gives the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d sites, %d rows), die %.2f x %.2f um, start utilization %.4f (%.2f at freeze)" \
  $cell_area $macro_area $core_width $core_height $core_sites $core_rows $die_width $die_height $start_utilization $freeze_utilization]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
  global memory
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $memory && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no $memory instance matches $pattern"
}

proc on_site {x} {
  global core_left site_width
  return [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
}

# Capture buffers along the north edge with their pins facing south, at the
# east end so that the ingress has the north-west corner; the score map on
# the south edge in MX with its pins facing north.
set macro_width [expr {[[[find_macro *u_cap0*] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[find_macro *u_cap0*] getMaster] getHeight] / double($dbu)}]
set cap1_x [on_site [expr {$core_right - $macro_width}]]
set cap0_x [on_site [expr {$cap1_x - $macro_gap - $macro_width}]]
set north_y [expr {$core_top - $macro_height}]

place_macro -macro_name [[find_macro *u_cap0*] getName] -location [list $cap0_x $north_y] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_cap1*] getName] -location [list $cap1_x $north_y] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_score*] getName] -location [list $cap1_x $core_bottom] -orientation MX -exact

# keep-outs, and room for hold cells along each pin edge
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [list [find_macro *u_cap0*] [find_macro *u_cap1*] [find_macro *u_score*]] {
  set box [$inst getBBox]
  set left [expr {max($core_left, [$box xMin] / double($dbu) - $macro_halo)}]
  set right [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo)}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set region [list $left [expr {$edge - $hold_band}] $right $edge]
  } else {
    set edge [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set region [list $left $edge $right [expr {$edge + $hold_band}]]
  }
  create_blockage -region $region -max_density $hold_band_density
}

# Pins on the west edge, north to south in this order, with the symbol
# group at the north end next to the ingress.
set pin_groups {
  {sym_valid sym_ready sym_start sym_tag* sym_data*}
  {time_sync}
  {clk rst_n}
  {ctx_req_valid ctx_req_ready ctx_req_tag* ctx_rsp_valid ctx_rsp_data*}
  {rpt_valid rpt_ready rpt_last rpt_data*}
  {cfg_valid cfg_write cfg_ready cfg_addr* cfg_wdata* cfg_rdata*}
  {scan_en test_mode scan_in* scan_out*}
}
set pin_pitch [expr {$pin_pitch_tracks * 0.42}]
set pin_y [expr {floor(($core_top - $pin_pitch) / 0.42) * 0.42}]
set placed {}
foreach group $pin_groups {
  foreach pattern $group {
    set names [lsort -dictionary [lmap term [$block getBTerms] {
      expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
    }]]
    if {![llength $names]} { error "pin pattern $pattern matches no port" }
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer -location [list 0 $pin_y] -pin_size {1.0 0.24} -force_to_die_boundary
      lappend placed $name
      set pin_y [expr {$pin_y - $pin_pitch}]
    }
  }
  set pin_y [expr {$pin_y - $pin_group_gap * $pin_pitch}]
}
set unplaced [lmap term [$block getBTerms] { expr {[$term getName] in $placed ? [continue] : [$term getName]} }]
if {[llength $unplaced]} { error "ports without a pin place: $unplaced" }
