# Floorplan stage
source flow/open.tcl

read_physical_views
read_verilog $build/1_synth.v
link_design $top

# ABC's buffers go, so that the cell count and the outline rest on logic;
# repair_design buffers again from placement.
remove_buffers

# Scan flops now, so that the outline and placed timing include them. The
# enables join scan_en here, and the chains are stitched after placement.
scan_replace
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $enable_net
  incr scan_flops
}
puts "scan flops: $scan_flops"

source flow/$level/floorplan.tcl

check_macros
report_design_area
save 2_floorplan
