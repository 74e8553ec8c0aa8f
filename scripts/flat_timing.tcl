# Flat timing of the assembled chip, lanes as netlists, at one corner
# usage: CORNER=slow sta -no_init -no_splash -exit scripts/flat_timing.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

if {![info exists ::env(CORNER)]} { error "CORNER must be slow or fast" }
set corner $::env(CORNER)
set top_build [env_or TOP_BUILD build/dacnis_acq]
set lane_build [env_or LANE_BUILD build/acq_lane]
set reports [env_or REPORTS build/checks/flat_timing]
set clock_tree [env_or CLOCK_TREE 1]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

set corner_files {slow slow_1p08V_125C fast fast_1p32V_m40C}
set memory_files {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $corner_files $corner]} { error "unknown corner $corner" }

proc need {path} {
  if {![file exists $path]} { error "$path is missing" }
  return $path
}

# A corner's own SPEF wins over the level's single one
proc parasitics_of {build corner} {
  foreach name [list 6_final_$corner.spef 6_final.spef] {
    if {[file exists $build/$name]} { return $build/$name }
  }
  error "no parasitics in $build (6_final_$corner.spef or 6_final.spef)"
}

set kit [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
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
file mkdir $reports

# libraries, without the lane's abstract
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_files $corner].lib]
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need $kit/sg13g2_sram/lib/${memory}_[dict get $memory_files $corner].lib]
}

# netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dacnis_acq
foreach lane $lanes {
  if {![llength [get_cells -quiet $lane/*]]} { error "$lane did not link to the netlist in $lane_netlist" }
}
puts "linked: [llength [get_cells -hierarchical *]] instances, lanes from $lane_netlist"

proc read_parasitics {} {
  global top_spef lane_spef lanes
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# Each SPEF is read once, before the SDC, so that the clock arrivals the SDC
# takes see the wires. A second read with -path would add each lane's wire
# capacitance again, and a second read of the top's alone leaves the nets
# into the lanes partly annotated.
read_parasitics
puts "parasitics: $top_spef, and $lane_spef for each lane"

# constraints in mode func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $clock_tree
read_sdc [need constraints/dacnis_acq.sdc]
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc [need $::env(CHECK_SDC)]
  puts "overlay: $::env(CHECK_SDC)"
}

# Every driver with a load must be annotated. Counts and names come from
# the report's text, and a line of another form stops the check.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set names {}
set kind ""
foreach line [split $annotation "\n"] {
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

# a driver whose net reaches nothing else needs no parasitics
proc loaded {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is not in the design"
  }
  if {![llength $net]} { return 0 }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  return [expr {$others > 0}]
}

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

set open_drivers [lmap name [dict get $names unannotated] { expr {[loaded $name] ? $name : [continue]} }]
set partial_drivers [dict get $names {partially unannotated}]
puts "parasitics: [dict get $counts unannotated] drivers unannotated, [llength $open_drivers] of them with loads, [llength $partial_drivers] partly annotated"
if {[llength $open_drivers]} { fail "[llength $open_drivers] unannotated drivers with loads, first [lrange $open_drivers 0 4]" }
if {[llength $partial_drivers]} { fail "[llength $partial_drivers] partly annotated drivers, first [lrange $partial_drivers 0 4]" }

proc ns {seconds} {
  return [sta::format_time $seconds 3]
}

# worst path of a kind, as {slack startpoint endpoint}, or {} for none
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set path [$end path]
  return [list [$end slack] [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
}

puts "corner $corner, clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
puts [format "%-9s %-6s %9s  %s" scope check "slack ns" "startpoint -> endpoint"]
foreach {check delay} {setup max hold min} {
  set found [worst $delay]
  if {![llength $found]} {
    fail "no $check paths at all"
    continue
  }
  lassign $found slack from to
  puts [format "%-9s %-6s %9s  %s -> %s" chip $check [ns $slack] $from $to]
  if {$slack < 0} { fail "worst $check slack [ns $slack] ns" }
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/${corner}_$check.rpt
}

# paths that cross each lane's boundary
foreach lane $lanes {
  set boundary [get_pins $lane/*]
  foreach {check delay} {setup max hold min} {
    set found [worst $delay -through $boundary]
    if {![llength $found]} {
      fail "no $check paths through $lane"
      continue
    }
    lassign $found slack from to
    puts [format "%-9s %-6s %9s  %s -> %s" $lane $check [ns $slack] $from $to]
    if {$slack < 0} { fail "worst $check slack through $lane [ns $slack] ns" }
    report_checks -path_delay $delay -through $boundary -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 \
      > $reports/${corner}_${lane}_$check.rpt
  }
}

puts "reports: $reports/${corner}_*.rpt"
if {$failures} {
  puts "flat_timing: $corner: $failures failed"
  exit 1
}
puts "flat_timing: $corner: pass"
