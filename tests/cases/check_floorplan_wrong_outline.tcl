# Settings overlay for scripts/check_floorplan.tcl with a core four rows
# taller than the frozen outline, which the check must reject.
set core_rows 269
