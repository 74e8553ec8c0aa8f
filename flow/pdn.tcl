# Power grid stage
source flow/open.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# supply nets, macro pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/grid.tcl
pdngen

# pdngen also makes a pin of every rail or strap end that meets the
# outline; only the straps on the supply pin layer stay pins.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} { odb::dbBox_destroy $box }
      }
    }
  }
}

check_supplies
save 3_pdn
