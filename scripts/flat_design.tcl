# Loading of the assembled chip at one corner, for the flat timing scripts

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc need {path} {
  if {![file exists $path]} { error "$path is missing" }
  return $path
}

proc ns {seconds} {
  return [sta::format_time $seconds 3]
}

set failures 0
set findings {}
proc fail {text} {
  global failures findings
  puts "FAIL  $text"
  lappend findings $text
  incr failures
}

if {![info exists ::env(CORNER)]} { error "CORNER must be slow or fast" }
set corner $::env(CORNER)
set corner_files {slow slow_1p08V_125C fast fast_1p32V_m40C}
set memory_files {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $corner_files $corner]} { error "unknown corner $corner" }
set top_build [env_or TOP_BUILD build/dacnis_acq]
set lane_build [env_or LANE_BUILD build/acq_lane]
set lanes [env_or LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set kit [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]

# A corner's own SPEF wins over the level's single one
proc parasitics_of {build corner} {
  foreach name [list 6_final_$corner.spef 6_final.spef] {
    if {[file exists $build/$name]} { return $build/$name }
  }
  error "no parasitics in $build (6_final_$corner.spef or 6_final.spef)"
}

# By default the netlists and parasitics are the sign-off runs' own
# (SIGNOFF_OUT/LEVEL/layout/final.v and parasitics/CORNER.spef), so that flat
# timing and each level's sign-off see the same extraction; FLAT_SOURCE=flow
# takes the flow's final netlists and its scaled SPEF files instead.
set flat_source [env_or FLAT_SOURCE signoff]
set signoff_out [env_or SIGNOFF_OUT build/signoff]
if {$flat_source eq "signoff"} {
  set top_netlist [need $signoff_out/dacnis_acq/layout/final.v]
  set lane_netlist [need $signoff_out/acq_lane/layout/final.v]
  set top_spef [need $signoff_out/dacnis_acq/parasitics/[dict get $corner_files $corner].spef]
  set lane_spef [need $signoff_out/acq_lane/parasitics/[dict get $corner_files $corner].spef]
} elseif {$flat_source eq "flow"} {
  set top_netlist [need $top_build/6_final.v]
  set lane_netlist [need $lane_build/6_final.v]
  set top_spef [parasitics_of $top_build $corner]
  set lane_spef [parasitics_of $lane_build $corner]
} else {
  error "FLAT_SOURCE must be signoff or flow, not $flat_source"
}

# kit libraries, without the lane's view
proc read_kit {} {
  global kit corner corner_files memory_files
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_files $corner].lib]
  foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${memory}_[dict get $memory_files $corner].lib
  }
  foreach library $libraries {
    read_liberty [need $library]
    puts "library: $library"
  }
}

# Both netlists, linked with acq_lane as a module. The overlay in CHECK_CASE
# may edit the network before any parasitics are read.
proc link_flat {} {
  global lane_netlist top_netlist lanes
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design dacnis_acq
  foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} { error "$lane did not link to the netlist in $lane_netlist" }
  }
  puts "linked: [llength [get_cells -hierarchical *]] instances, lanes from $lane_netlist"
  if {[info exists ::env(CHECK_CASE)]} {
    uplevel #0 [list source [need $::env(CHECK_CASE)]]
    puts "overlay: $::env(CHECK_CASE)"
  }
}

# Each SPEF is read once, before the SDC, so that the clock arrivals the SDC
# takes see the wires. A second read with -path would add each lane's wire
# capacitance again, and a second read of the top's alone leaves the nets
# into the lanes partly annotated.
proc read_flat_parasitics {} {
  global top_spef lane_spef lanes
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  puts "parasitics: $top_spef, and $lane_spef for each of $lanes"
}

# The top alone, with each lane as its Liberty view, as the top's sign-off
# times it
proc link_hierarchical {} {
  global lane_build corner top_netlist top_spef
  set view [need $lane_build/acq_lane_$corner.lib]
  read_liberty $view
  read_verilog $top_netlist
  link_design dacnis_acq
  puts "linked: [llength [get_cells -hierarchical *]] instances, lanes as $view"
  read_spef $top_spef
  puts "parasitics: $top_spef"
}

proc read_top_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built [env_or CLOCK_TREE 1]
  read_sdc [need constraints/dacnis_acq.sdc]
  puts "constraints: constraints/dacnis_acq.sdc, mode $mode, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
}

# Every driver with a load must be annotated. Counts and names come from
# the report's text, and a line of another form stops the check. The result
# is {unannotated drivers with loads} {partly annotated drivers} count.
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set names {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      dict set names $kind {}
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend names $kind $name
    } elseif {$kind eq "partially unannotated" && [regexp {^  \S+$} $line]} {
      # a pin of the driver above that the SPEF leaves out
    } else {
      error "report_parasitic_annotation: unexpected line '$line'"
    }
  }
  if {[lsort [dict keys $counts]] ne {{partially unannotated} unannotated}} {
    error "report_parasitic_annotation gave no counts of both kinds"
  }
  dict for {kind count} $counts {
    if {[llength [dict get $names $kind]] != $count} {
      error "report_parasitic_annotation counts $count $kind drivers but names [llength [dict get $names $kind]]"
    }
  }
  set open_drivers [lmap name [dict get $names unannotated] { expr {[loaded $name] ? $name : [continue]} }]
  return [list $open_drivers [dict get $names {partially unannotated}] [dict get $counts unannotated]]
}

# a driver whose net reaches nothing else needs no parasitics
proc loaded {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is not in the design"
  }
  # An output left open, such as a clock tree's dummy load, gives the net
  # NULL, and asking NULL for its pins and ports prints two warnings.
  if {![llength $net] || $net eq "NULL"} { return 0 }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  return [expr {$others > 0}]
}

proc check_annotation {} {
  lassign [annotation] open_drivers partial_drivers count
  puts "parasitics: $count drivers unannotated, [llength $open_drivers] of them with loads, [llength $partial_drivers] partly annotated"
  if {[llength $open_drivers]} { fail "[llength $open_drivers] unannotated drivers with loads, first [lrange $open_drivers 0 4]" }
  if {[llength $partial_drivers]} { fail "[llength $partial_drivers] partly annotated drivers, first [lrange $partial_drivers 0 4]" }
}
