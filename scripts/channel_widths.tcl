# Channel widths around the placed lanes, with the lane's utilization
# usage: openroad -no_init -exit scripts/channel_widths.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set top_db [env_or TOP_DB build/dacnis_acq/4_place.odb]
set lane_floorplan_db [env_or LANE_FLOORPLAN_DB build/acq_lane/2_floorplan.odb]
set lane_place_db [env_or LANE_PLACE_DB build/acq_lane/4_place.odb]

# limits of the specification
set channel_limit 40.0
set freeze_utilization 0.54

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc open_block {path} {
  if {![file exists $path]} { error "$path is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} { error "$path holds no design" }
  return [$chip getBlock]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set block [open_block $top_db]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# lanes and the corner's SRAMs
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "acq_lane"} {
    dict set lanes [$inst getName] $inst
  } else {
    dict set memories [$inst getName] $inst
  }
}
if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "expected lanes u_lane0 to u_lane3, found [lsort [dict keys $lanes]]"
}
if {![dict size $memories]} { error "no SRAM macros in the corner" }

# Obstacles are boxes {name xmin ymin xmax ymax}. The outline enters as one
# box of no thickness per edge, named notch off the bounding box.
set obstacles {}
foreach {name inst} [concat $lanes $memories] {
  set box [$inst getBBox]
  lappend obstacles [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
if {$count < 4} { error "the outline has $count points" }
for {set index 0} {$index < $count} {incr index} {
  set first [$points get $index]
  set second [$points get [expr {($index + 1) % $count}]]
  set x1 [$first getX]
  set y1 [$first getY]
  set x2 [$second getX]
  set y2 [$second getY]
  if {$x1 == $x2 && $y1 == $y2} continue
  if {$x1 != $x2 && $y1 != $y2} { error "outline edge ($x1, $y1) to ($x2, $y2) is not rectilinear" }
  set on_box [expr {($x1 == $x2 && $x1 in [list [$die xMin] [$die xMax]]) || ($y1 == $y2 && $y1 in [list [$die yMin] [$die yMax]])}]
  lappend obstacles [list [expr {$on_box ? "outline" : "notch"}] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# The pin edge of a lane faces the spine, which is a channel by design and
# not held to the limit. Lanes are drawn with their pins on the west edge.
set pin_side {R0 west R180 east MX west MY east}

# Nearest obstacle beyond one side of a lane, over the side's full span
proc facing {lane side} {
  global obstacles
  lassign $lane name xmin ymin xmax ymax
  set best {}
  foreach obstacle $obstacles {
    lassign $obstacle other oxmin oymin oxmax oymax
    if {$other eq $name} continue
    switch $side {
      north { set overlap [expr {min($xmax, $oxmax) - max($xmin, $oxmin)}]; set gap [expr {$oymin - $ymax}]; set beyond [expr {$oymax > $ymax}] }
      south { set overlap [expr {min($xmax, $oxmax) - max($xmin, $oxmin)}]; set gap [expr {$ymin - $oymax}]; set beyond [expr {$oymin < $ymin}] }
      east  { set overlap [expr {min($ymax, $oymax) - max($ymin, $oymin)}]; set gap [expr {$oxmin - $xmax}]; set beyond [expr {$oxmax > $xmax}] }
      west  { set overlap [expr {min($ymax, $oymax) - max($ymin, $oymin)}]; set gap [expr {$xmin - $oxmax}]; set beyond [expr {$oxmin < $xmin}] }
    }
    # an outline edge has no thickness, so one on the side itself counts
    if {$other in {outline notch} && $gap == 0} { set beyond 1 }
    if {$overlap <= 0 || !$beyond} continue
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $other $gap] }
  }
  return $best
}

set lane_box [[dict get $lanes u_lane0] getBBox]
puts [format "die %.2f x %.2f um, lane %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
  [microns [$lane_box getDX]] [microns [$lane_box getDY]]]
puts [format "%-8s %-6s %-32s %9s" lane side facing "width um"]
set seen {}
set widest 0.0
foreach name [lsort [dict keys $lanes]] {
  set inst [dict get $lanes $name]
  set box [$inst getBBox]
  set lane [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [$inst getOrient]
  if {![dict exists $pin_side $orient]} { error "$name in $orient, which has no pin edge defined here" }
  foreach side {north south east west} {
    set found [facing $lane $side]
    if {![llength $found]} {
      fail "$name $side faces nothing, not even the outline"
      continue
    }
    lassign $found other gap
    set width [microns $gap]
    if {$side eq [dict get $pin_side $orient]} {
      puts [format "%-8s %-6s %-32s %9.2f  spine, pin edge" $name $side $other $width]
      continue
    }
    set pair [lsort [list $name $other]]
    set repeat [expr {$other ni {outline notch} && [lsearch -exact $seen $pair] >= 0}]
    lappend seen $pair
    puts [format "%-8s %-6s %-32s %9.2f%s" $name $side $other $width [expr {$repeat ? "  (above)" : ""}]]
    if {$repeat} continue
    if {$gap < 0} {
      fail [format "%s overlaps %s by %.2f um on its %s side" $name $other [expr {-$width}] $side]
    } elseif {$width > $channel_limit} {
      fail [format "%s %s channel to %s is %.2f um, over %.0f" $name $side $other $width $channel_limit]
    }
    set widest [expr {max($widest, $width)}]
  }
}
puts [format "widest channel %.2f um, limit %.0f um" $widest $channel_limit]

# lane start utilization: every instance on the floorplan over the core
proc utilization {path} {
  set block [open_block $path]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] / $scale * [$master getHeight] / $scale}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] / $scale * [$core dy] / $scale)}]
}

set start [utilization $lane_floorplan_db]
set placed [utilization $lane_place_db]
# The outline is frozen, and check_floorplan holds it, so the lane's
# utilization is only reported here.
puts [format "lane utilization %.4f at the floorplan, %.4f after placement, %.2f at freeze" $start $placed $freeze_utilization]

if {$failures} {
  puts "channel_widths: $failures failed"
  exit 1
}
puts "channel_widths: pass"
