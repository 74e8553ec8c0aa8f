# Overlay for scripts/channel_widths.tcl: lane 3 moved 20 um north, which
# widens the channel above lane 2 to 57.8 um. The check must reject it.
set lane [$block findInst u_lane3]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation $x [expr {$y + 20 * $dbu}]
