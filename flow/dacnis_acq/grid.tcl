# Top grid

# Metal1 rails and TopMetal1 straps where the top has rows, and TopMetal2
# straps over the whole L, fed at their ends on the outline
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over every SRAM reach its upright Metal4 supply pins.
define_pdn_grid -name memories -macro -cells $memory -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# TopMetal2 joins each lane's TopMetal1 supply pins where they cross.
define_pdn_grid -name lanes -macro -cells acq_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
