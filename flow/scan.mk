# Scan stitching after placement, and the shift simulation of each level

SCAN_SHIFT := $(FLOW_PYTHON) scripts/scan_shift.py
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LANE_MODELS := $(KIT_MODELS) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
TOP_MODELS := $(LANE_MODELS) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SCAN_CASES := wrong_length broken_chain

.PHONY: lane-scan top-scan scan-shift-lane scan-shift-top scan-shift-final scan-shift-cases

lane-scan: lane-place
	$(FLOW_STAMP) $(LANE_BUILD)/4_scan \
	  --inputs $(LANE_BUILD)/4_place.odb flow/scan.tcl $(LANE_SDC) flow/acq_lane/settings.tcl $(SESSION_SCRIPTS) $(LANE_KIT) \
	  --outputs $(LANE_BUILD)/4_scan.odb $(LANE_BUILD)/4_scan.v $(LANE_BUILD)/4_scan.chains \
	  -- $(LANE_ENV) $(OPENROAD) -no_init -exit flow/scan.tcl

top-scan: top-place
	$(FLOW_STAMP) $(TOP_BUILD)/4_scan \
	  --inputs $(TOP_BUILD)/4_place.odb $(LANE_VIEWS) flow/scan.tcl $(TOP_SDC) flow/dacnis_acq/settings.tcl $(SESSION_SCRIPTS) $(TOP_KIT) \
	  --outputs $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/4_scan.v $(TOP_BUILD)/4_scan.chains \
	  -- $(TOP_ENV) $(OPENROAD) -no_init -exit flow/scan.tcl

# Shift simulation; the top's runs through the lanes' own chains. The
# scan-shift-* targets take the stitched netlists, as CI does, and
# scan-shift-final the routed ones, whose clock tree, repair and hold
# buffers sit on the same chains.
define scan_shift_run
	$(FLOW_STAMP) $(1)/scan_shift_$(2) \
	  --inputs $(1)/$(2).v $(1)/4_scan.chains scripts/scan_shift.py $(3) $(4) \
	  --outputs $(1)/reports/scan_shift_$(2).txt \
	  -- $(SCAN_SHIFT) --netlist $(1)/$(2).v --chains $(1)/4_scan.chains $(5) \
	    --work $(1)/scan_shift_$(2) --report $(1)/reports/scan_shift_$(2).txt
	cat $(1)/reports/scan_shift_$(2).txt
endef

scan-shift-lane: lane-scan
	$(call scan_shift_run,$(LANE_BUILD),4_scan,$(LANE_MODELS))

scan-shift-top: top-scan lane-scan
	$(call scan_shift_run,$(TOP_BUILD),4_scan,$(TOP_MODELS),$(LANE_BUILD)/4_scan.v $(LANE_BUILD)/4_scan.chains,--partition $(LANE_BUILD)/4_scan.v:$(LANE_BUILD)/4_scan.chains)

scan-shift-final: lane-final top-final
	$(call scan_shift_run,$(LANE_BUILD),6_final,$(LANE_MODELS))
	$(call scan_shift_run,$(TOP_BUILD),6_final,$(TOP_MODELS),$(LANE_BUILD)/6_final.v $(LANE_BUILD)/4_scan.chains,--partition $(LANE_BUILD)/6_final.v:$(LANE_BUILD)/4_scan.chains)

# Each case must be rejected by the comparison on the chain that it
# changes; a crash or any other fault fails the target.
scan-shift-cases: lane-scan
	for case in $(SCAN_CASES); do \
	  $(FLOW_STAMP) $(LANE_BUILD)/scan_shift_$$case \
	    --inputs tests/cases/scan_shift_$$case.txt $(LANE_BUILD)/4_scan.v $(LANE_BUILD)/4_scan.chains scripts/scan_shift.py $(LANE_MODELS) \
	    --outputs $(LANE_BUILD)/reports/scan_shift_$$case.txt \
	    -- $(SCAN_SHIFT) --netlist $(LANE_BUILD)/4_scan.v --chains $(LANE_BUILD)/4_scan.chains \
	      --case tests/cases/scan_shift_$$case.txt --expect-rejection \
	      --work $(LANE_BUILD)/scan_shift_$$case --report $(LANE_BUILD)/reports/scan_shift_$$case.txt || exit 1; \
	done
