# Settings overlay for scripts/check_floorplan.tcl with a start utilization
# off the specification's 54%, which the check must reject.
set utilization 0.60
