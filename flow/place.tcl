# Placement stage
source flow/open.tcl
read_db $build/3_pdn.odb
read_constraints func
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constraints 4_place

set_dont_use $repair_dont_use

# A buffer at every port that switches. buffer_ports leaves out the inputs
# under case analysis, and insert_buffer crashes on a flat netlist, so those
# get their buffer through odb.
proc buffer_input {term} {
  set block [ord::get_db_block]
  set port_net [$term getNet]
  set name [string map {[ _ ] _} [$term getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] input_$name]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach load [$port_net getITerms] { $load connect $buffered }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
}

buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
  set loads [[$term getNet] getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
  buffer_input $term
}

# a level's placement regions, where it has any
if {[file exists flow/$level/regions.tcl]} { source flow/$level/regions.tcl }

set placement_options [list -timing_driven -density $place_density]
if {$routability_driven} { lappend placement_options -routability_driven }
global_placement {*}$placement_options
if {[llength [info procs place_regions]]} {
  if {[place_regions]} { global_placement {*}$placement_options -incremental }
  release_regions
  # The cells moved into a region overlap; repair must see them legalized.
  detailed_placement
}

# Synthesis maps every constant to one tie cell, whose net then reaches
# every flop without a reset. Each load gets a tie cell of its own.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# A tie cell that drives a block's pin starts at the block's origin; it
# belongs next to the pin.
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      set box [$load getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      break
    }
  }
}
estimate_parasitics -placement
repair_electrical

# repair_design passes over nets that case analysis holds constant, which
# left scan_en on one buffer for every flop. Both test pins get their trees
# with the case lifted for a moment.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_electrical
read_constraints func
repair_timing -setup -setup_margin $setup_margin

remove_rebuffer_chains placement

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies

# results
estimate_parasitics -placement
write_summary 4_place
save 4_place
