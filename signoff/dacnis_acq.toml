# dacnis_acq: the top level with four lane instances
include = "signoff/dacnis_acq.limits.toml"
design = "designs/dacnis_acq.json"

[files]
synth = "build/dacnis_acq/1_synth.v"
odb = "build/dacnis_acq/6_final.odb"
gds = "build/dacnis_acq/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The lane partition, by the views its own flow writes from the placed lane
[[macro]]
name = "acq_lane"
lef = "build/acq_lane/acq_lane.lef"
lib = { slow = "build/acq_lane/acq_lane_slow.lib", typical = "build/acq_lane/acq_lane_typ.lib", fast = "build/acq_lane/acq_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dacnis_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dacnis_acq.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones before the power grid and the chains are stitched by location after placement"
