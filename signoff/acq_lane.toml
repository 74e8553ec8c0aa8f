# acq_lane: the lane partition, hardened once and placed four times
include = "signoff/acq_lane.limits.toml"
design = "designs/acq_lane.json"

[files]
synth = "build/acq_lane/1_synth.v"
odb = "build/acq_lane/6_final.odb"
gds = "build/acq_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Port budgets from the top floorplan (constraints document, lane port budgets)
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["sym_*", "time_sync"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones before the power grid and the chains are stitched by location after placement"

[[coverage.exclude]]
module = "lane_ctx"
text = ["default: state <= IDLE"]
reason = "no input leads to the unused state code 7; the arm stays so that the case is complete"
