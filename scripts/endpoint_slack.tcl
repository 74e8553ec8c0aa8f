# Setup endpoints below a slack limit at the slow corner, one stage database
# usage: env LEVEL=acq_lane BUILD=build/acq_lane DESIGN=designs/acq_lane.json STAGE=6_grt OUT=slack.tsv
#   [LIMIT=0.4] [LANE_VIEWS=folder] [READS=reads.tsv] [PATHS=endpoints.txt] openroad -no_init -exit scripts/endpoint_slack.tcl

set folder $::env(BUILD)
set stage $::env(STAGE)
set out [file normalize $::env(OUT)]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.4}]
if {![string is double -strict $limit]} { error "endpoint_slack: LIMIT '$limit' is not a number" }
file delete $out
if {[info exists ::env(READS)]} { file delete $::env(READS) }
set database $folder/$stage.odb
if {![file readable $database]} { error "endpoint_slack: $database is missing" }
if {![file readable $::env(DESIGN)]} { error "endpoint_slack: $::env(DESIGN) is missing" }

# The session writes its SDC log under BUILD, so BUILD is pointed beside
# OUT to keep the stage's own folder untouched.
set session [file rootname $out]
file mkdir $session
set ::env(BUILD) $session
set only_corner slow
source flow/open.tcl
set_thread_count 4

# database and constraints
read_db $database
if {[regexp {^(\d+)_} $stage -> stage_number] && $stage_number >= 5} {
  set ::clock_tree_built 1
}
if {![file readable constraints/$level.sdc]} { error "endpoint_slack: constraints/$level.sdc is missing" }
read_constraints func
if {![llength [all_clocks]]} { error "endpoint_slack: constraints/$level.sdc defines no clock" }

# parasitics
set spef $folder/${stage}_slow.spef
if {$stage eq "6_grt"} {
  source flow/rc.tcl
  estimate_parasitics -global_routing
  set parasitics "global route"
} elseif {[file readable $spef]} {
  # As in flow/final.tcl, the SDC's loads are timed right only with the SPEF
  # read after them and the port budgets only with it read before, so the
  # constraints are read again between two reads of the SPEF.
  read_spef $spef
  read_constraints func
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "-" }
  return [get_name $clock]
}

# Recovery checks on the asynchronous resets are left out of the list and
# only their worst slack is printed.
set worst_paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
set timed [lmap end $worst_paths { expr {[$end is_unconstrained] ? [continue] : $end} }]
if {![llength $timed] || [sta::endpoint_count] == 0} {
  error "endpoint_slack: no path was timed in $database"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $limit -sort_by_slack]
set rows {}
set worst_recovery {}
foreach end $ends {
  if {[$end is_unconstrained]} continue
  set slack [get_property $end slack]
  if {$slack >= $limit} continue
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[$end check_role] eq "recovery"} {
    if {$worst_recovery eq "" || $slack < $worst_recovery} { set worst_recovery $slack }
    continue
  }
  if {[dict exists $rows $endpoint] && [lindex [dict get $rows $endpoint] 1] <= $slack} continue
  dict set rows $endpoint [list [get_full_name [get_property $end startpoint]] $slack \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
}

# table, worst first
set period [get_property [get_clocks clk] period]
set handle [open $out w]
puts $handle [format "# parasitics: %s; %s %s, slow corner, clk %.3f ns, setup slack below %.3f ns" \
  $parasitics $level $database $period $limit]
puts $handle [join {endpoint startpoint slack_ns launch_clock capture_clock} "\t"]
set sorted [lsort -real -index {1 1} -stride 2 $rows]
foreach {endpoint row} $sorted {
  lassign $row startpoint slack launch capture
  puts $handle [join [list $endpoint $startpoint [format %.4f $slack] $launch $capture] "\t"]
}
close $handle

if {[llength $sorted]} {
  set worst [format %.4f [lindex $sorted 1 1]]
} else {
  set worst "none"
}
set recovery [expr {$worst_recovery eq "" ? "none" : [format %.4f $worst_recovery]}]
puts "endpoint_slack: [dict size $rows] setup endpoints below $limit ns ($parasitics), worst $worst, recovery below the limit $recovery"

# Worst read of every SRAM macro, from A_DOUT to its capture, with the
# distance between the two pins' centres
proc pin_centre {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} { set object [[ord::get_db_block] findBTerm [get_full_name $pin]] }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[info exists ::env(READS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros [lsort [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]]
  if {![llength $macros]} { error "endpoint_slack: no SRAM macro in $database" }
  set handle [open $::env(READS) w]
  puts $handle [join {macro startpoint endpoint slack_ns distance_um} "\t"]
  foreach macro $macros {
    set outputs [get_pins -quiet $macro/A_DOUT*]
    if {![llength $outputs]} { error "endpoint_slack: $macro has no A_DOUT pins" }
    set read [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$read eq "" || [$read is_unconstrained]} { error "endpoint_slack: no timed read from $macro/A_DOUT" }
    set start [get_property $read startpoint]
    set finish [get_property $read endpoint]
    lassign [pin_centre $start] start_x start_y
    lassign [pin_centre $finish] end_x end_y
    set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
    puts $handle [join [list $macro [get_full_name $start] [get_full_name $finish] \
      [format %.4f [get_property $read slack]] [format %.1f $distance]] "\t"]
  }
  close $handle
  puts "endpoint_slack: [llength $macros] SRAM reads in $::env(READS)"
}

# full reports of the endpoints in PATHS, one pin a line
if {[info exists ::env(PATHS)]} {
  set handle [open $::env(PATHS)]
  set pins [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  if {![llength $pins]} { error "endpoint_slack: $::env(PATHS) names no endpoint" }
  set report $session/paths.rpt
  file delete $report
  foreach pin $pins {
    if {![llength [get_pins -quiet $pin]] && ![llength [get_ports -quiet $pin]]} {
      error "endpoint_slack: $pin of $::env(PATHS) is not in $database"
    }
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
  }
  puts "endpoint_slack: [llength $pins] paths in $report"
}
