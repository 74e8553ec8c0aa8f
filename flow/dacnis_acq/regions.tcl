# Hub region of the top, sourced by the placement stage before global
# placement, which calls place_regions and release_regions.
#
# The hub is the channel below u_ctx's pin edge, from the corner's west
# edge across the spine to the foot lanes' halo, with u_stats below it. In
# run route-2d490e9, with u_stats in MX facing u_ctx across the channel and
# no region, the placer put half of the statistics update logic below
# u_stats, next to its report and register sources, while the wrapper's pin
# registers sat in the channel. The placement estimate does not see the
# macro in between, and the routed nets went round its 785 um width: setup
# -2.232 ns and slew up to 4.66 ns. u_stats now faces down onto that logic
# (flow/dacnis_acq/floorplan.tcl), and the region keeps the context
# wrapper's logic next to u_ctx's pins in the same way.
#
# Members are the cells of hub_units and every combinational cell whose
# loads are all members, so that the logic that feeds only the SRAM pins
# moves with them. A region that held the whole scheduler, statistics unit
# and report arbiter put 1,001 nets across u_stats against 369 before, and
# global routing overflowed over the macro. Other cells may sit in the
# region too, which leaves room for the clock, repair and hold buffers that
# later stages add.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  error "no macro matches $pattern"
}

set stats [macro_box $hub_below]
set ctx [macro_box $hub_above]
set east [macro_box $hub_east]
set x0 [[$block getCoreArea] xMin]
set x1 [expr {[$east xMin] - int(ceil($lane_halo_x * $dbu))}]
set y0 [expr {[$stats yMax] + int(ceil($macro_halo * $dbu))}]
set y1 [expr {[$ctx yMin] - int(ceil($macro_halo * $dbu))}]
if {$y1 <= $y0} { error "the hub region is empty" }

# members
set member [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach unit $hub_units {
    if {[string match "$unit.*" [$inst getName]]} {
      dict set member [$inst getName] 1
      break
    }
  }
}
set named [dict size $member]
for {set round 0} {$round < 64} {incr round} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $member [$inst getName]]} continue
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { incr outside }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {![dict exists $member [[$load getInst] getName]]} { incr outside }
      }
    }
    if {$loads && !$outside} {
      dict set member [$inst getName] 1
      incr added
    }
  }
  if {!$added} break
}

set hub_area 0.0
foreach name [dict keys $member] {
  set master [[$block findInst $name] getMaster]
  set hub_area [expr {$hub_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
puts [format "hub region: (%.2f, %.2f) to (%.2f, %.2f) um, %d cells (%d named), %.0f um2, %.1f%% of the region" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [dict size $member] $named $hub_area [expr {100.0 * $hub_area / $box_area}]]

# The placer's regions count every fixed instance of the core into the
# region's area (GPL-0017 gave 2,593,151 um2 of fixed area for a region of
# 223,104 um2), so the region is kept by hand: after global placement the
# members outside it move in, keeping their x and spread over its height in
# the order of their y, and the other cells are placed again around them.
proc place_regions {} {
  global member x0 y0 x1 y1
  set block [ord::get_db_block]
  set outside {}
  foreach name [dict keys $member] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    if {$x < $x0 || $x + [$master getWidth] > $x1 || $y < $y0 || $y + [$master getHeight] > $y1} {
      lappend outside [list $inst $y]
    }
  }
  set outside [lsort -integer -index 1 $outside]
  set count [llength $outside]
  set index 0
  foreach entry $outside {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set y [expr {$y0 + int(double($index) / max(1, $count) * ($y1 - $y0 - [$master getHeight]))}]
    $inst setLocation $x $y
    incr index
  }
  puts "hub region: $count of [dict size $member] cells moved in"
  foreach name [dict keys $member] { [$block findInst $name] setPlacementStatus FIRM }
  return $count
}

proc release_regions {} {
  global member
  set block [ord::get_db_block]
  foreach name [dict keys $member] { [$block findInst $name] setPlacementStatus PLACED }
}
