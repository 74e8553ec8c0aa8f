# Holds a placed level and the flow's settings to the floorplan and scan targets
# usage: LEVEL=acq_lane BUILD=build/acq_lane openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# targets of the specification
set site_width 0.48
set row_height 3.78
if {$level eq "acq_lane"} {
  set target_die {1002.24 1016.82}
  set target_core {2088 265}
  set utilization_limit 0.65
  set target_signal_layer Metal5
  set target_supply_layer TopMetal1
  set target_grid {Metal1 Metal5 TopMetal1}
  set target_chains 4
  set scan_width 4
} else {
  set target_gap 40.0
  set target_signal_layer TopMetal1
  set target_supply_layer TopMetal2
  set target_grid {Metal1 Metal5 TopMetal1 TopMetal2}
  set scan_width 21
  # four chains on clk and one on pclk, and each lane's four through the top
  set target_chains {clk 4 pclk 1}
  set target_partitions {u_lane0 u_lane1 u_lane2 u_lane3}
  set target_partition_chains 4
}

set failures 0
proc expect {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc open_block {path} {
  if {![file exists $path]} { error "$path is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc on_grid {value pitch} {
  return [expr {abs($value / $pitch - round($value / $pitch)) < 1e-6}]
}

proc pin_boxes {block} {
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { lappend found [list [$term getName] $box] }
    }
  }
  return $found
}

set block [open_block $build/4_place.odb]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# settings
expect {[lindex [split $signal_layers -] end] eq $target_signal_layer} "signal routing ends on $target_signal_layer ($signal_layers)"
expect {$supply_pin_layer eq $target_supply_layer} "supply pins on $target_supply_layer"

if {$level ne "acq_lane"} {
  set chain_counts [dict create]
  set bits {}
  foreach {clock clock_bits} $scan_chains {
    dict set chain_counts $clock [llength $clock_bits]
    lappend bits {*}$clock_bits
  }
  expect {$chain_counts eq $target_chains} "scan chains by clock [list $chain_counts] are $target_chains"
  expect {[lsort [dict keys $scan_partitions]] eq $target_partitions} "scan partitions are $target_partitions"
  foreach {instance first} $scan_partitions {
    for {set bit 0} {$bit < $target_partition_chains} {incr bit} { lappend bits [expr {$first + $bit}] }
  }
  set all_bits {}
  for {set bit 0} {$bit < $scan_width} {incr bit} { lappend all_bits $bit }
  expect {[lsort -integer $bits] eq $all_bits} "scan plan uses each of the $scan_width scan bits once"
}

if {$level eq "acq_lane"} {
  expect {[list $core_sites $core_rows] eq $target_core} "core setting $core_sites sites by $core_rows rows is the frozen $target_core"
  expect {$scan_chains == $target_chains} "scan chains setting $scan_chains is $target_chains"
  set die_size [list [format %.2f [microns [$die dx]]] [format %.2f [microns [$die dy]]]]
  expect {$die_size eq $target_die} "die $die_size um is the frozen outline $target_die"

  # Start utilization in the frozen outline, from the floorplan before any
  # repair. Taps, the tree and repair add 7 to 10 points, and no lane above
  # 65% has been placed and routed, so the check stops there.
  set floorplan [open_block $build/2_floorplan.odb]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set floorplan_core [$floorplan getCoreArea]
  set start [expr {$area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
  expect {$start <= $utilization_limit} \
    [format "start utilization %.4f at most %.2f (%.2f sized the outline at freeze)" $start $utilization_limit $freeze_utilization]

  # outline on the row and site grid, and square within 10%
  foreach {name box} [list die $die core $core] {
    set width [microns [$box dx]]
    set height [microns [$box dy]]
    expect {[on_grid $width $site_width] && [on_grid $height $row_height]} \
      [format "%s %.2f x %.2f um is whole sites by whole rows" $name $width $height]
  }
  set aspect [expr {double([$core dy]) / [$core dx]}]
  expect {$aspect >= 0.9 && $aspect <= 1.1} [format "core aspect %.3f is square within 10%%" $aspect]

  # macros
  set names [lmap inst $macros {[$inst getMaster] getName}]
  expect {[llength $macros] == 3 && [lsort -unique $names] eq [list $memory]} "three $memory macros"
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[string match *u_cap* $name]} {
      expect {$orient eq "R0" && [$box yMax] == [$core yMax]} "$name on the north edge in R0, pins facing south ($orient)"
    } elseif {[string match *u_score* $name]} {
      expect {$orient eq "MX" && [$box yMin] == [$core yMin]} "$name on the south edge in MX, pins facing north ($orient)"
    } else {
      expect 0 "$name is a known macro"
    }
  }
  set caps [lsort [lmap inst $macros { expr {[string match *u_cap* [$inst getName]] ? [$inst getName] : [continue]} }]]
  if {[llength $caps] == 2} {
    set west [[$block findInst [lindex $caps 0]] getBBox]
    set east [[$block findInst [lindex $caps 1]] getBBox]
    expect {[$west xMax] <= [$east xMin]} "capture buffers side by side, [lindex $caps 0] west of [lindex $caps 1]"
  }

  # keep-outs: no row inside any macro's halo, and a part-density band along each pin edge
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set clash 0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo &&
          [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} { incr clash }
    }
    expect {$macro_halo >= 5.0 && $clash == 0} "[$inst getName] keeps a $macro_halo um halo free of rows"
    set pin_edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $halo : [$box yMax] + $halo}]
    set band 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
          ([$bbox yMax] == $pin_edge || [$bbox yMin] == $pin_edge) &&
          [$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin]} { set band 1 }
    }
    expect {$band} "[$inst getName] has a hold-cell band along its pin edge"
  }

  # pins: all on the west edge and on the pin layer, symbol group at the north end
  set symbol_low {}
  set other_high {}
  set misplaced {}
  foreach item [pin_boxes $block] {
    lassign $item name box
    if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne $pin_layer} { lappend misplaced $name }
    if {[string match sym_* $name]} {
      set symbol_low [expr {$symbol_low eq "" ? [$box yMin] : min($symbol_low, [$box yMin])}]
    } else {
      set other_high [expr {$other_high eq "" ? [$box yMax] : max($other_high, [$box yMax])}]
    }
  }
  expect {![llength $misplaced]} "every signal pin on the west edge on $pin_layer ([llength $misplaced] not: [lrange $misplaced 0 4])"
  expect {$symbol_low ne "" && $other_high ne "" && $symbol_low > $other_high} "symbol pins at the north end of the edge"
} else {
  # the L: the notch's inner corner is the outline's one vertex off the bounding box
  set points [[$block getDieAreaPolygon] getPoints]
  set notch {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
      set notch [list [$point getX] [$point getY]]
    }
  }
  expect {[llength $notch] == 2} "outline is an L with the notch at the upper right"
  lassign $notch notch_x notch_y
  set in_notch 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $notch_x && [$rbox yMax] > $notch_y} { incr in_notch }
  }
  expect {$in_notch == 0} "no rows in the notch ($in_notch)"

  # lanes: orientation, origin on the row and site grid, gaps
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "acq_lane"} { dict set lanes [$inst getName] $inst }
  }
  expect {[lsort [dict keys $lanes]] eq {u_lane0 u_lane1 u_lane2 u_lane3}} "four lanes u_lane0 to u_lane3"
  foreach {name orient} {u_lane0 R180 u_lane1 R180 u_lane2 R0 u_lane3 R0} {
    if {![dict exists $lanes $name]} continue
    set inst [dict get $lanes $name]
    set box [$inst getBBox]
    expect {[$inst getOrient] eq $orient} "$name in $orient ([$inst getOrient])"
    expect {[on_grid [microns [$box xMin]] $site_width] && [on_grid [microns [$box yMin]] $row_height]} \
      [format "%s origin (%.2f, %.2f) on the site and row grid" $name [microns [$box xMin]] [microns [$box yMin]]]
  }
  if {[dict size $lanes] == 4} {
    set box0 [[dict get $lanes u_lane0] getBBox]
    set box1 [[dict get $lanes u_lane1] getBBox]
    set box2 [[dict get $lanes u_lane2] getBBox]
    set box3 [[dict get $lanes u_lane3] getBBox]
    foreach {name gap} [list \
      "lane 0 to lane 1" [expr {[$box1 yMin] - [$box0 yMax]}] \
      "lane 2 to lane 3" [expr {[$box3 yMin] - [$box2 yMax]}] \
      "lane 3 to the notch" [expr {$notch_y - [$box3 yMax]}]] {
      expect {$gap >= 0 && [microns $gap] <= $target_gap} [format "%s gap %.2f um, at most %.0f" $name [microns $gap] $target_gap]
    }
    expect {[$box0 yMin] == $notch_y && [$box2 xMin] == $notch_x && [$box0 xMin] == [$die xMin]} "lanes 0 and 2 on the notch's lines"
  }

  # SRAMs: u_ctx over u_stats, both in R0 with their pins down, u_log low with its pins up
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $memory} continue
    dict set memories [lindex [split [$inst getName] .] end-1] $inst
  }
  if {[dict exists $memories u_ctx] && [dict exists $memories u_stats] && [dict exists $memories u_log]} {
    set ctx [dict get $memories u_ctx]
    set stats [dict get $memories u_stats]
    set log [dict get $memories u_log]
    expect {[$ctx getOrient] eq "R0" && [$stats getOrient] eq "R0" && [[$ctx getBBox] yMin] > [[$stats getBBox] yMax]} \
      "u_ctx in R0 above u_stats in R0, pins down"
    expect {[$log getOrient] eq "MX" && [[$log getBBox] yMax] < [[$stats getBBox] yMin]} "u_log in MX below them, pins up"
  } else {
    expect 0 "u_ctx, u_stats and u_log found ([dict keys $memories])"
  }

  # pins: streams 0 and 1 on the notch's vertical edge, 2 and 3 on its
  # horizontal edge, everything else on the bottom edge
  set misplaced {}
  foreach item [pin_boxes $block] {
    lassign $item name box
    if {[regexp {^sym([01])_} $name]} {
      set good [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}]
    } elseif {[regexp {^sym([23])_} $name]} {
      set good [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}]
    } else {
      set good [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$good} { lappend misplaced $name }
  }
  expect {![llength $misplaced]} "every pin on its edge ([llength $misplaced] not: [lrange $misplaced 0 4])"
}

# supply pins and grid layers
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { dict set supply_layers pins [[$box getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers wires [[$box getTechLayer] getName] 1 }
    }
  }
}
set pin_layers [expr {[dict exists $supply_layers pins] ? [dict keys [dict get $supply_layers pins]] : {}}]
expect {$pin_layers eq [list $target_supply_layer]} "supply pins only on $target_supply_layer ($pin_layers)"
set grid_layers [expr {[dict exists $supply_layers wires] ? [lsort [dict keys [dict get $supply_layers wires]]] : {}}]
expect {$grid_layers eq [lsort $target_grid]} "grid on [join $target_grid {, }] ($grid_layers)"
set wired [lmap net [$block getNets] { expr {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" ? [$net getName] : [continue]} }]
expect {![llength $wired]} "no signal wiring yet, so none above $target_signal_layer"

# scan ports and chain plan
set ports [lmap term [$block getBTerms] {$term getName}]
set scan_ports {scan_en test_mode}
for {set bit 0} {$bit < $scan_width} {incr bit} {
  lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set absent [lmap port $scan_ports { expr {$port in $ports ? [continue] : $port} }]
expect {![llength $absent]} "scan ports present ([llength $scan_ports], missing: $absent)"

# the port behind a net, through any buffers that placement added
proc source_port {net} {
  while {$net ne "NULL"} {
    set terms [$net getBTerms]
    if {[llength $terms]} { return [[lindex $terms 0] getName] }
    set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $driver] != 1 || ![string match sg13g2_buf_* [[[[lindex $driver 0] getInst] getMaster] getName]]} { return "" }
    set net [[[[lindex $driver 0] getInst] findITerm A] getNet]
  }
  return ""
}

set plain 0
set scan 0
set enable_faults 0
set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfbbp* $master]} { incr plain }
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      incr enable_faults
      continue
    }
    if {![dict exists $sources [$net getName]]} { dict set sources [$net getName] [source_port $net] }
    if {[dict get $sources [$net getName]] ne $scan_enable} { incr enable_faults }
  }
}
expect {$plain == 0 && $scan > 0} "every flop is a scan flop ($scan scan, $plain plain)"
expect {$enable_faults == 0} "every scan enable on $scan_enable ($enable_faults not)"
if {$level eq "acq_lane"} {
  puts [format "plan  %d chains of about %d flops" $target_chains [expr {($scan + $target_chains - 1) / $target_chains}]]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
