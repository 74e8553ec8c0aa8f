# Feed points for the top's [power] sources: the end of every TopMetal2
# strap that meets the outline, half a strap width inside it
# usage: BUILD=build/dacnis_acq openroad -no_init -exit flow/power_sources.tcl

read_db $::env(BUILD)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# vertical edges of the outline, as {x bottom top}
set corners [[$block getDieAreaPolygon] getPoints]
set edges {}
for {set index 1} {$index < [$corners size]} {incr index} {
  set first [$corners get [expr {$index - 1}]]
  set second [$corners get $index]
  if {[$first getX] != [$second getX]} continue
  lappend edges [list [$first getX] [expr {min([$first getY], [$second getY])}] [expr {max([$first getY], [$second getY])}]]
}

# An end within a strap width of the outline counts, since pdngen stops
# the straps along the notch 2 um short of it.
proc on_outline {x y width} {
  global edges
  foreach edge $edges {
    lassign $edge edge_x bottom top
    if {abs($x - $edge_x) <= $width && $y > $bottom && $y < $top} { return 1 }
  }
  return 0
}

foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inset [expr {([$box yMax] - [$box yMin]) / 2}]
      foreach {end x} [list [$box xMin] [expr {[$box xMin] + $inset}] [$box xMax] [expr {[$box xMax] - $inset}]] {
        if {[on_outline $end $y [expr {2 * $inset}]]} {
          lappend points [list $y $x]
        }
      }
    }
  }
  set listed [lmap point [lsort -index 0 -integer [lsort -unique $points]] {
    format {["TopMetal2", %.2f, %.2f]} [expr {[lindex $point 1] / double($dbu)}] [expr {[lindex $point 0] / double($dbu)}]
  }]
  puts "sources.$name = \[[join $listed {, }]\]"
}
