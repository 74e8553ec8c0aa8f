# Top level settings, by stage

set top dacnis_acq
set threads 4

# synthesis
set units {top_ingress top_sched top_stats top_log top_apb top_regs top_rpt}
set black_boxes {acq_lane}
# read_slang writes the lane's default DATAPATHS onto its instances; the
# netlist drops it so that they match the lane's views
set black_box_parameters {DATAPATHS}
set clock_period 8.695

# floorplan
set memory RM_IHPSG13_1P_512x64_c2_bm_bist
set lane_gap 37.8
set spine_width 120.0
set hub_channel 150.0
set bottom_channel 60.0
set macro_halo 10.0
set lane_halo_x 4.8
set lane_halo_y 3.78
set symbol_pin_pitch_tracks 6
set bottom_pin_pitch 3.36

# scan
set scan_enable scan_en

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set supply_pin_layer TopMetal2

# placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
# Routability-driven placement reads the lanes' full obstructions as
# congestion and inflates the top's cells without end, so it stays off.
set routability_driven 0
set place_density 0.50
set setup_margin 0.05

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.3
set memory_clock_on_leaf 1

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set protected_blocks {acq_lane}
