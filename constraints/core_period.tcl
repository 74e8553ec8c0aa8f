# The core clock's period, from the clk entry of a level's design
# description (designs/LEVEL.json). Each level's SDC and its synthesis read
# it here, so that the period is set in one place for each level.
package require json

proc core_period {design_file} {
  if {![file readable $design_file]} {
    error "core_period: $design_file is missing"
  }
  set handle [open $design_file]
  set design [json::json2dict [read $handle]]
  close $handle
  foreach clock [dict get $design clocks] {
    if {[dict get $clock port] eq "clk"} {
      set period [dict get $clock period_ns]
      if {![string is double -strict $period] || $period <= 0} {
        error "core_period: $design_file gives clk a period of '$period'"
      }
      return $period
    }
  }
  error "core_period: $design_file has no clock on port clk"
}
