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

# The lane partition, by the views its own flow writes from the routed lane
[[macro]]
name = "acq_lane"
lef = "build/acq_lane/acq_lane.lef"
gds = "build/acq_lane/6_final.gds"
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

# The chip's grid meets the top's TopMetal2 straps where they end on the
# outline, so the top is fed at those ends and not along its whole strap
# pins. make power-sources writes them here from the power grid stage
# (flow/power_sources.tcl and scripts/power_sources.py).
[power]
# each lane's power at the lane's own workload, from its sign-off run
# (make lane-power writes it, and make signoff fails while it is stale)
macro_mw.acq_lane = 19.76
sources.VDD = [["TopMetal2", 2121.98, 57.80], ["TopMetal2", 2.50, 57.80], ["TopMetal2", 2121.98, 133.40], ["TopMetal2", 2.50, 133.40], ["TopMetal2", 2121.98, 209.00], ["TopMetal2", 2.50, 209.00], ["TopMetal2", 2121.98, 284.60], ["TopMetal2", 2.50, 284.60], ["TopMetal2", 2121.98, 360.20], ["TopMetal2", 2.50, 360.20], ["TopMetal2", 2121.98, 435.80], ["TopMetal2", 2.50, 435.80], ["TopMetal2", 2121.98, 511.40], ["TopMetal2", 2.50, 511.40], ["TopMetal2", 2121.98, 587.00], ["TopMetal2", 2.50, 587.00], ["TopMetal2", 2121.98, 662.60], ["TopMetal2", 2.50, 662.60], ["TopMetal2", 2121.98, 738.20], ["TopMetal2", 2.50, 738.20], ["TopMetal2", 2121.98, 813.80], ["TopMetal2", 2.50, 813.80], ["TopMetal2", 2121.98, 889.40], ["TopMetal2", 2.50, 889.40], ["TopMetal2", 2121.98, 965.00], ["TopMetal2", 2.50, 965.00], ["TopMetal2", 2121.98, 1040.60], ["TopMetal2", 2.50, 1040.60], ["TopMetal2", 2121.98, 1116.20], ["TopMetal2", 2.50, 1116.20], ["TopMetal2", 2121.98, 1191.80], ["TopMetal2", 2.50, 1191.80], ["TopMetal2", 2121.98, 1267.40], ["TopMetal2", 2.50, 1267.40], ["TopMetal2", 2121.98, 1343.00], ["TopMetal2", 2.50, 1343.00], ["TopMetal2", 2121.98, 1418.60], ["TopMetal2", 2.50, 1418.60], ["TopMetal2", 2121.98, 1494.20], ["TopMetal2", 2.50, 1494.20], ["TopMetal2", 2121.98, 1569.80], ["TopMetal2", 2.50, 1569.80], ["TopMetal2", 2121.98, 1645.40], ["TopMetal2", 2.50, 1645.40], ["TopMetal2", 2121.98, 1721.00], ["TopMetal2", 2.50, 1721.00], ["TopMetal2", 2121.98, 1796.60], ["TopMetal2", 2.50, 1796.60], ["TopMetal2", 2121.98, 1872.20], ["TopMetal2", 2.50, 1872.20], ["TopMetal2", 2121.98, 1947.80], ["TopMetal2", 2.50, 1947.80], ["TopMetal2", 2121.98, 2023.40], ["TopMetal2", 2.50, 2023.40], ["TopMetal2", 2121.98, 2099.00], ["TopMetal2", 2.50, 2099.00], ["TopMetal2", 1117.74, 2174.60], ["TopMetal2", 2.50, 2174.60], ["TopMetal2", 1117.74, 2250.20], ["TopMetal2", 2.50, 2250.20], ["TopMetal2", 1117.74, 2325.80], ["TopMetal2", 2.50, 2325.80], ["TopMetal2", 1117.74, 2401.40], ["TopMetal2", 2.50, 2401.40], ["TopMetal2", 1117.74, 2477.00], ["TopMetal2", 2.50, 2477.00], ["TopMetal2", 1117.74, 2552.60], ["TopMetal2", 2.50, 2552.60], ["TopMetal2", 1117.74, 2628.20], ["TopMetal2", 2.50, 2628.20], ["TopMetal2", 1117.74, 2703.80], ["TopMetal2", 2.50, 2703.80], ["TopMetal2", 1117.74, 2779.40], ["TopMetal2", 2.50, 2779.40], ["TopMetal2", 1117.74, 2855.00], ["TopMetal2", 2.50, 2855.00], ["TopMetal2", 1117.74, 2930.60], ["TopMetal2", 2.50, 2930.60], ["TopMetal2", 1117.74, 3006.20], ["TopMetal2", 2.50, 3006.20], ["TopMetal2", 1117.74, 3081.80], ["TopMetal2", 2.50, 3081.80], ["TopMetal2", 1117.74, 3157.40], ["TopMetal2", 2.50, 3157.40], ["TopMetal2", 1117.74, 3233.00], ["TopMetal2", 2.50, 3233.00], ["TopMetal2", 1117.74, 3308.60], ["TopMetal2", 2.50, 3308.60], ["TopMetal2", 1117.74, 3384.20], ["TopMetal2", 2.50, 3384.20], ["TopMetal2", 1117.74, 3459.80], ["TopMetal2", 2.50, 3459.80], ["TopMetal2", 1117.74, 3535.40], ["TopMetal2", 2.50, 3535.40], ["TopMetal2", 1117.74, 3611.00], ["TopMetal2", 2.50, 3611.00], ["TopMetal2", 1117.74, 3686.60], ["TopMetal2", 2.50, 3686.60], ["TopMetal2", 1117.74, 3762.20], ["TopMetal2", 2.50, 3762.20], ["TopMetal2", 1117.74, 3837.80], ["TopMetal2", 2.50, 3837.80], ["TopMetal2", 1117.74, 3913.40], ["TopMetal2", 2.50, 3913.40], ["TopMetal2", 1117.74, 3989.00], ["TopMetal2", 2.50, 3989.00], ["TopMetal2", 1117.74, 4064.60], ["TopMetal2", 2.50, 4064.60], ["TopMetal2", 1117.74, 4140.20], ["TopMetal2", 2.50, 4140.20]]
sources.VSS = [["TopMetal2", 2121.98, 20.00], ["TopMetal2", 2.50, 20.00], ["TopMetal2", 2121.98, 95.60], ["TopMetal2", 2.50, 95.60], ["TopMetal2", 2121.98, 171.20], ["TopMetal2", 2.50, 171.20], ["TopMetal2", 2121.98, 246.80], ["TopMetal2", 2.50, 246.80], ["TopMetal2", 2121.98, 322.40], ["TopMetal2", 2.50, 322.40], ["TopMetal2", 2121.98, 398.00], ["TopMetal2", 2.50, 398.00], ["TopMetal2", 2121.98, 473.60], ["TopMetal2", 2.50, 473.60], ["TopMetal2", 2121.98, 549.20], ["TopMetal2", 2.50, 549.20], ["TopMetal2", 2121.98, 624.80], ["TopMetal2", 2.50, 624.80], ["TopMetal2", 2121.98, 700.40], ["TopMetal2", 2.50, 700.40], ["TopMetal2", 2121.98, 776.00], ["TopMetal2", 2.50, 776.00], ["TopMetal2", 2121.98, 851.60], ["TopMetal2", 2.50, 851.60], ["TopMetal2", 2121.98, 927.20], ["TopMetal2", 2.50, 927.20], ["TopMetal2", 2121.98, 1002.80], ["TopMetal2", 2.50, 1002.80], ["TopMetal2", 2121.98, 1026.00], ["TopMetal2", 2121.98, 1078.40], ["TopMetal2", 2.50, 1078.40], ["TopMetal2", 2121.98, 1154.00], ["TopMetal2", 2.50, 1154.00], ["TopMetal2", 2121.98, 1229.60], ["TopMetal2", 2.50, 1229.60], ["TopMetal2", 2121.98, 1305.20], ["TopMetal2", 2.50, 1305.20], ["TopMetal2", 2121.98, 1380.80], ["TopMetal2", 2.50, 1380.80], ["TopMetal2", 2121.98, 1456.40], ["TopMetal2", 2.50, 1456.40], ["TopMetal2", 2121.98, 1532.00], ["TopMetal2", 2.50, 1532.00], ["TopMetal2", 2121.98, 1607.60], ["TopMetal2", 2.50, 1607.60], ["TopMetal2", 2121.98, 1683.20], ["TopMetal2", 2.50, 1683.20], ["TopMetal2", 2121.98, 1758.80], ["TopMetal2", 2.50, 1758.80], ["TopMetal2", 2121.98, 1834.40], ["TopMetal2", 2.50, 1834.40], ["TopMetal2", 2121.98, 1910.00], ["TopMetal2", 2.50, 1910.00], ["TopMetal2", 2121.98, 1985.60], ["TopMetal2", 2.50, 1985.60], ["TopMetal2", 2121.98, 2061.20], ["TopMetal2", 2.50, 2061.20], ["TopMetal2", 2121.98, 2082.00], ["TopMetal2", 1117.74, 2136.80], ["TopMetal2", 2.50, 2136.80], ["TopMetal2", 1117.74, 2212.40], ["TopMetal2", 2.50, 2212.40], ["TopMetal2", 1117.74, 2288.00], ["TopMetal2", 2.50, 2288.00], ["TopMetal2", 1117.74, 2363.60], ["TopMetal2", 2.50, 2363.60], ["TopMetal2", 1117.74, 2439.20], ["TopMetal2", 2.50, 2439.20], ["TopMetal2", 1117.74, 2514.80], ["TopMetal2", 2.50, 2514.80], ["TopMetal2", 1117.74, 2590.40], ["TopMetal2", 2.50, 2590.40], ["TopMetal2", 1117.74, 2666.00], ["TopMetal2", 2.50, 2666.00], ["TopMetal2", 1117.74, 2741.60], ["TopMetal2", 2.50, 2741.60], ["TopMetal2", 1117.74, 2817.20], ["TopMetal2", 2.50, 2817.20], ["TopMetal2", 1117.74, 2892.80], ["TopMetal2", 2.50, 2892.80], ["TopMetal2", 1117.74, 2968.40], ["TopMetal2", 2.50, 2968.40], ["TopMetal2", 1117.74, 3044.00], ["TopMetal2", 2.50, 3044.00], ["TopMetal2", 1117.74, 3119.60], ["TopMetal2", 2.50, 3119.60], ["TopMetal2", 2.50, 3142.00], ["TopMetal2", 1117.74, 3195.20], ["TopMetal2", 2.50, 3195.20], ["TopMetal2", 1117.74, 3270.80], ["TopMetal2", 2.50, 3270.80], ["TopMetal2", 1117.74, 3346.40], ["TopMetal2", 2.50, 3346.40], ["TopMetal2", 1117.74, 3422.00], ["TopMetal2", 2.50, 3422.00], ["TopMetal2", 1117.74, 3497.60], ["TopMetal2", 2.50, 3497.60], ["TopMetal2", 1117.74, 3573.20], ["TopMetal2", 2.50, 3573.20], ["TopMetal2", 1117.74, 3648.80], ["TopMetal2", 2.50, 3648.80], ["TopMetal2", 1117.74, 3724.40], ["TopMetal2", 2.50, 3724.40], ["TopMetal2", 1117.74, 3800.00], ["TopMetal2", 2.50, 3800.00], ["TopMetal2", 1117.74, 3875.60], ["TopMetal2", 2.50, 3875.60], ["TopMetal2", 1117.74, 3951.20], ["TopMetal2", 2.50, 3951.20], ["TopMetal2", 1117.74, 4026.80], ["TopMetal2", 2.50, 4026.80], ["TopMetal2", 1117.74, 4102.40], ["TopMetal2", 2.50, 4102.40], ["TopMetal2", 1117.74, 4178.00], ["TopMetal2", 2.50, 4178.00]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch wherever a scan chain passes from one clock gate's branch to another, placed by the scan stage"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored as the interface specification says"

# clock domain crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin; assertion and release both pass the two stages of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "APB reset pin; assertion and release both pass the two stages of u_apb_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake of an APB access, request into clk and acknowledge into pclk, two stages each"

[[crossing]]
scheme = "reset"
from = ["u_apb.core_down"]
reason = "the core domain's reset state, taken into pclk by a two-stage synchronizer so that an access during a core reset ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_wdata"]
to = ["u_registers.address", "u_registers.write", "u_registers.write_data"]
reason = "held in pclk registers while the request is high; captured in clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data", "u_apb.fresh"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held in clk registers while the acknowledge is high; captured in pclk only when the synchronized acknowledge rises"

# Release 1.2 is the 125 MHz grade: the core period of the design
# description is held at 8.000 ns, inside the specification's 8.695 ns
[[goal]]
figure = "period_ns"
max = 8.0

# Release 1.3 is the same grade at a fifth less power on the same
# workloads, with each lane counted at its own sign-off figure
[[goal]]
figure = "power_mw"
max = 99.2
