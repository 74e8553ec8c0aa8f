# Final stage, with the routed layout's files and timing on extracted parasitics
source flow/open.tcl
read_db $build/6_eco.odb
set ::clock_tree_built 1

# checks
check_placement -verbose
global_connect
check_macros
check_supplies
check_antennas -report_file $build/reports/6_final_antenna.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
save 6_final
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# The SDC's loads are timed right only with the SPEF read after them, and
# the port budgets only with the SPEF read before, so it is read twice.
write_corner_parasitics 6_final
read_constraints func
read_corner_parasitics 6_final
read_constraints func
read_corner_parasitics 6_final

# results
write_summary 6_final
report_clock_skew -digits 3 > $build/reports/6_final_skew.rpt
report_clock_latency -digits 3 >> $build/reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt
