# Session setup for every OpenROAD stage

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
file mkdir $build/reports
set_thread_count $threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/acq_lane"}]

# corners
set corners {slow fast}
if {[info exists only_corner]} { set corners [list $only_corner] }
set corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_args $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_files $corner].lib
  read_liberty {*}$corner_args $kit/sg13g2_sram/lib/${memory}_[dict get $memory_files $corner].lib
  if {$level eq "dacnis_acq"} {
    read_liberty {*}$corner_args $lane_views/acq_lane_$corner.lib
  }
}

# Constraints in the given mode. Any warning while the SDC is read fails the
# stage, so that a name which matches nothing never passes unseen.
proc read_constraints {mode} {
  global level build
  set ::env(SIGNOFF_MODE) $mode
  tee -quiet -variable messages [list read_sdc constraints/$level.sdc]
  set handle [open $build/reports/sdc_$mode.log w]
  puts -nonewline $handle $messages
  close $handle
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    error "constraints/$level.sdc ($mode): $line"
  }
}

# Unconstrained endpoints, missing clocks, loops: any finding fails the
# stage. Until the chains are stitched the scan data pins have no driver,
# and they are the only endpoints that may stay unconstrained.
proc check_constraints {stage} {
  global build
  tee -quiet -variable findings {check_setup -verbose}
  set handle [open $build/reports/${stage}_check_setup.rpt w]
  puts -nonewline $handle $findings
  close $handle
  set open_scan_pins {}
  foreach pin [get_pins -quiet */SCD] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} { dict set open_scan_pins [get_full_name $pin] 1 }
  }
  set unstitched 0
  set faults {}
  foreach line [split $findings "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There *unconstrained endpoint*" $line]} continue
    if {[dict exists $open_scan_pins $line]} {
      incr unstitched
      continue
    }
    lappend faults $line
  }
  if {[llength $faults]} {
    error "check_setup: [llength $faults] findings, first [lrange $faults 0 4] (see $build/reports/${stage}_check_setup.rpt)"
  }
  puts "constraints: clean, $unstitched scan data pins wait for stitching"
}

# Every macro placed and fixed, inside the core, on the grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance on VDD or VSS, and both nets whole.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconnected supply pins, first [lrange $open 0 9]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "supplies: connected"
}

# Physical views, for the stage that starts from the netlist
proc read_physical_views {} {
  global kit memory level lane_views
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$memory.lef
  if {$level eq "dacnis_acq"} {
    read_lef $lane_views/acq_lane.lef
  }
}

proc save {name} {
  global build
  write_db $build/$name.odb
}
