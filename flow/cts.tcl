# Clock tree stage
source flow/open.tcl
read_db $build/$::env(START).odb
read_constraints func
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Clock arrival at every macro clock pin against the mean of the registers,
# at the slow corner, late edge
proc report_macro_clocks {file} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set handle [open $file w]
  puts $handle [format "registers: %d clock pins, mean arrival %.3f ns" $count $mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *CLK [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival) > 1e6} continue
      puts $handle [format "%-40s arrival %.3f ns, %+.3f against the registers" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
  close $handle
}

# The tree builder puts SRAMs on a macro tree of their own and balances it
# against the registers only on average. Where that is off, the SRAMs' clock
# pins leave the net now and join the register leaf next to them after.
set block [ord::get_db_block]
set memory_clocks {}
if {$memory_clock_on_leaf} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory} continue
    set iterm [$inst findITerm A_CLK]
    lappend memory_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# The leaf's name must end in exactly its own root's register tree. A
# pattern that also took clkbuf_leaf_N_u_est.gated_clk_regs for the root clk
# moved four free-running registers behind the estimator's gate (run
# dev-1.3a), and a leaf of the macro tree put one 0.59 ns ahead of the
# others at the pins (run dev-1.3f).
proc leaf_beside {iterm root} {
  set box [$iterm getBBox]
  set best ""
  set distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_[string map {. \\.} $root]_regs\$" [$inst getName]]} continue
    set leaf [[$inst findITerm X] getNet]
    if {[llength [$leaf getITerms]] > 8} continue
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$gap < $distance} {
      set distance $gap
      set best $leaf
    }
  }
  if {$best eq ""} { error "no register leaf of $root with room for [[$iterm getInst] getName]" }
  return $best
}

# tree
# Liberty's fanout limit of 8 binds the clock nets too, so no leaf cluster
# takes more than eight sinks, and the trunk is buffered at a set distance.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -dont_use_dummy_load

# The latency balancer pads the early branches with chains of root buffers,
# which take every edge ahead of the gates (83 of them, 1.80 mW of the lane
# in run dev-1.3f). Each but the last drives only the next, so those are
# sized down to a small buffer of about the same delay.
set smaller 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $cts_delay_buffer]
  incr smaller
}
puts "delay buffers sized down: $smaller"
foreach {iterm root} $memory_clocks {
  set leaf [leaf_beside $iterm $root]
  $iterm connect $leaf
  puts "[[$iterm getInst] getName] clock on [$leaf getName]"
}

# The tree builder can hang a register on a branch net between two levels
# of buffers, where the slew at its clock pin is the branch's (run
# closure-1: 408 ps at the typical corner on u_report.rec_beats[109], 560 um
# from its branch buffer). Such a register joins the leaf next to it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_\d+_\d+_\d+_(.+)_regs$} [[$driver getInst] getName] -> root]} continue
    # Every leaf of a small tree can be full (the top's pclk in run
    # dev-1.3h); the register then stays on its branch.
    if {[catch {leaf_beside $iterm $root} leaf]} {
      puts "[$inst getName] clock stays on a branch: $leaf"
      continue
    }
    $iterm disconnect
    $iterm connect $leaf
    puts "[$inst getName] clock moved from a branch onto [$leaf getName]"
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
check_constraints 5_cts
report_clock_skew -digits 3 > $build/reports/5_cts_skew.rpt
report_clock_latency -digits 3 >> $build/reports/5_cts_skew.rpt
report_macro_clocks $build/reports/5_cts_macro_clocks.rpt

# repair, both corners loaded
repair_electrical
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 40
move_hold_cells_to_loads
detailed_placement
estimate_parasitics -placement
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies

# results
estimate_parasitics -placement
write_summary 5_cts
save 5_cts
