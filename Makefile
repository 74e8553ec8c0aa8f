# Dacnis-ACQ build. `make` rebuilds every result from the committed files;
# each flow stage is skipped while the content of its inputs is unchanged.

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.DEFAULT_GOAL := all

include flow/flow.mk
include scripts/checks.mk
include scripts/compare.mk
include scripts/review.mk
include scripts/review_sram.mk
include scripts/review_gates.mk
include flow/picture.mk
include scripts/power.mk

.PHONY: all handoff handoff-files handoff-cases handoff-manifest-case handoff-abstract-case handoff-sdc-case handoff-views-case pin-order pin-order-check pin-order-case power-sources lane-power lane-power-check lane-power-case pictures cases model-test bench-lane bench-top mutants-lane mutants-top early-lane early-top ci

all: flow

# Hand-off views for chip integration, from the routed levels. RUN names
# the run in the manifest. The flat timing reports are copied from the last
# flat-timing run, which must be newer than the top's final database.
RUN ?= local
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
FLAT_REPORTS ?= $(CHECK_BUILD)/flat_timing
FLAT_NAMES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach check,setup hold,$(mode)_$(corner)_$(check).rpt)))
handoff_level = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(call handoff_level,acq_lane) $(call handoff_level,dacnis_acq) $(addprefix timing/flat_,$(FLAT_NAMES))
HANDOFF_INPUTS := $(foreach build,$(LANE_BUILD) $(TOP_BUILD),$(build)/6_final.odb $(build)/6_final.gds $(build)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(build)/6_final_$(corner).spef)) $(LANE_VIEWS) $(addprefix $(FLAT_REPORTS)/,$(FLAT_NAMES))
HANDOFF_SESSION = env LEVEL=$(1) BUILD=$(HANDOFF_WORK)/$(1) FINAL=$(2) LANE_VIEWS=$(LANE_BUILD) THREADS=$(HANDOFF_THREADS)

# SDC of a level in each mode, written from its final database and read back
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call HANDOFF_SESSION,$(1),$(2)) MODE=$$mode OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	    $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl || exit 1; \
	  env LEVEL=$(1) SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc NETLIST=$(HANDOFF)/$(1)/$(1).v LANE_VIEWS=$(HANDOFF)/acq_lane \
	    SPEF_SLOW=$(HANDOFF)/$(1)/$(1)_slow.spef SPEF_FAST=$(HANDOFF)/$(1)/$(1)_fast.spef SLACK=$(HANDOFF_WORK)/$(1)/$(1)_$$mode.slack \
	    $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl || exit 1; \
	done
endef

handoff: flow lane-views
	$(MAKE) --no-print-directory handoff-files

# the gathering alone, from what the flow last built
handoff-files:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; missing=1; fi; \
	done; \
	for file in $(addprefix $(FLAT_REPORTS)/,$(FLAT_NAMES)); do \
	  if [ -s $$file ] && [ $$file -ot $(TOP_BUILD)/6_final.odb ]; then echo "handoff: $$file is older than $(TOP_BUILD)/6_final.odb"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: inputs missing or stale, nothing written"; exit 1; fi
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/acq_lane $(HANDOFF)/dacnis_acq $(HANDOFF)/timing $(HANDOFF_WORK)/acq_lane $(HANDOFF_WORK)/dacnis_acq

# layout, netlists and parasitics as the flow wrote them
	cp $(LANE_BUILD)/6_final.gds $(HANDOFF)/acq_lane/acq_lane.gds
	cp $(LANE_BUILD)/6_final.v $(HANDOFF)/acq_lane/acq_lane.v
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/dacnis_acq/dacnis_acq.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/dacnis_acq/dacnis_acq.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE_BUILD)/6_final_$$corner.spef $(HANDOFF)/acq_lane/acq_lane_$$corner.spef || exit 1; \
	  cp $(TOP_BUILD)/6_final_$$corner.spef $(HANDOFF)/dacnis_acq/dacnis_acq_$$corner.spef || exit 1; \
	done

# The lane's views are written again from its routed database. They must
# equal the flow's, with which the top was built, since CI's early runs
# leave views of the placed lane in the same place.
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_SESSION,acq_lane,$(LANE_BUILD)) CORNER=$$corner OUT=$(HANDOFF)/acq_lane \
	    $(OPENROAD) -no_init -exit scripts/handoff_views.tcl || exit 1; \
	done
	for view in acq_lane.lef $(foreach corner,$(HANDOFF_CORNERS),acq_lane_$(corner).lib); do \
	  cmp -s $(HANDOFF)/acq_lane/$$view $(LANE_BUILD)/$$view || { echo "handoff: $(LANE_BUILD)/$$view is not the routed lane's view"; exit 1; }; \
	done

# the top's Liberty, one session a corner, and its abstract
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_SESSION,dacnis_acq,$(TOP_BUILD)) CORNER=$$corner OUT=$(HANDOFF)/dacnis_acq \
	    $(OPENROAD) -no_init -exit scripts/handoff_views.tcl || exit 1; \
	done
	$(PYTHON) scripts/check_abstract.py --macro acq_lane --supply-layer TopMetal1 \
	  --lef $(HANDOFF)/acq_lane/acq_lane.lef --netlist $(HANDOFF)/acq_lane/acq_lane.v \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/acq_lane/acq_lane_$(corner).lib)
	$(PYTHON) scripts/check_abstract.py --macro dacnis_acq --supply-layer TopMetal2 \
	  --lef $(HANDOFF)/dacnis_acq/dacnis_acq.lef --netlist $(HANDOFF)/dacnis_acq/dacnis_acq.v \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dacnis_acq/dacnis_acq_$(corner).lib)

# constraints by mode
	$(call handoff_sdc,acq_lane,$(LANE_BUILD))
	$(call handoff_sdc,dacnis_acq,$(TOP_BUILD))

# flat timing of the assembled chip
	for name in $(FLAT_NAMES); do \
	  cp $(FLAT_REPORTS)/$$name $(HANDOFF)/timing/flat_$$name || exit 1; \
	done

	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_FILES) --run "$(RUN)" --out $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# Bad cases of the hand-off scripts. The SDC and views cases read the
# routed lane.
handoff-cases: handoff-manifest-case handoff-abstract-case handoff-sdc-case handoff-views-case

handoff-manifest-case:
	@mkdir -p $(CHECK_BUILD)
	@$(call reject,$(PYTHON) scripts/handoff_manifest.py tests/cases/handoff_manifest block/block.v block/block.lef block/block.gds \
	  --run case --out $(CHECK_BUILD)/handoff_manifest_case.txt,block/block.lef is empty)

handoff-abstract-case:
	@$(call reject,$(PYTHON) scripts/check_abstract.py --lef tests/cases/handoff_abstract_no_supply.lef \
	  --netlist tests/cases/handoff_abstract_no_supply.v --macro case_block --supply-layer TopMetal2,no supply pin VDD)

handoff-sdc-case:
	@mkdir -p $(CHECK_BUILD)/handoff_case
	@$(call reject,$(call HANDOFF_SESSION,acq_lane,$(LANE_BUILD)) BUILD=$(CHECK_BUILD)/handoff_case MODE=func \
	  SDC=tests/cases/handoff_sdc_unknown_port.sdc OUT=$(CHECK_BUILD)/handoff_case/acq_lane_func.sdc \
	  $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl,no_such_port)
	@$(call reject,env LEVEL=acq_lane SDC=tests/cases/handoff_sdc_helper.sdc NETLIST=$(LANE_BUILD)/6_final.v \
	  SPEF_SLOW=$(LANE_BUILD)/6_final_slow.spef SPEF_FAST=$(LANE_BUILD)/6_final_fast.spef \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl,is not stand-alone)
	@$(call reject,env LEVEL=acq_lane SDC=tests/cases/handoff_sdc_unknown_port.sdc NETLIST=$(LANE_BUILD)/6_final.v \
	  SPEF_SLOW=$(LANE_BUILD)/6_final_slow.spef SPEF_FAST=$(LANE_BUILD)/6_final_fast.spef \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl,no_such_port)

handoff-views-case:
	@mkdir -p $(CHECK_BUILD)/handoff_case
	@$(call reject,$(call HANDOFF_SESSION,acq_lane,$(LANE_BUILD)) BUILD=$(CHECK_BUILD)/handoff_case CORNER=typ \
	  SPEF=tests/cases/handoff_views_foreign.spef OUT=$(CHECK_BUILD)/handoff_case \
	  $(OPENROAD) -no_init -exit scripts/handoff_views.tcl,net no_such_net not found)

# The top's [power] sources, the ends of its TopMetal2 straps on the
# outline, written into signoff/dacnis_acq.toml from the power grid (generated)
power-sources: top-pdn
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/power_sources.tcl > $(TOP_BUILD)/power_sources.txt
	$(PYTHON) scripts/power_sources.py $(TOP_BUILD)/power_sources.txt signoff/dacnis_acq.toml

# The top counts each lane at the lane's own sign-off power. lane-power
# writes the figure of the last lane run into signoff/dacnis_acq.toml
# (generated), and make signoff fails when the committed one is stale.
LANE_REPORT ?= build/signoff/acq_lane/report.json
lane-power:
	$(PYTHON) scripts/lane_power.py --write $(LANE_REPORT) signoff/dacnis_acq.toml

lane-power-check:
	$(PYTHON) scripts/lane_power.py $(LANE_REPORT) signoff/dacnis_acq.toml

# the check must refuse release 1.1's 22.5 mW against a 23.48 mW lane
lane-power-case:
	@$(call reject,$(PYTHON) scripts/lane_power.py tests/cases/lane_power_report.json tests/cases/lane_power_stale.toml,stale: 22.50 mW)

# the symbol-port pin order for the channelizer's floorplan (generated)
pin-order: top-place
	env ODB=$(TOP_BUILD)/4_place.odb OUT=doc/symbol_pins.rst $(OPENROAD) -no_init -exit scripts/pin_order.tcl

# the committed pin order must be the one that the placed top gives
pin-order-check: top-place
	mkdir -p $(CHECK_BUILD)
	env ODB=$(TOP_BUILD)/4_place.odb OUT=$(CHECK_BUILD)/symbol_pins.rst $(OPENROAD) -no_init -exit scripts/pin_order.tcl
	diff -u doc/symbol_pins.rst $(CHECK_BUILD)/symbol_pins.rst

# the generator must refuse a database without the notch (the lane's)
pin-order-case: lane-place
	@$(call reject,env ODB=$(LANE_BUILD)/4_place.odb OUT=$(CHECK_BUILD)/symbol_pins_case.rst \
	  $(OPENROAD) -no_init -exit scripts/pin_order.tcl,the outline has no inner corner)

# model and generated cases
cases:
	$(PYTHON) model/make_lane_cases.py
	$(PYTHON) model/make_top_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p "test_*.py"

# function checks by the sign-off command: bench, coverage and mutants
bench-lane:
	$(SIGNOFF) run signoff/acq_lane.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/acq_lane.function

bench-top:
	$(SIGNOFF) run signoff/dacnis_acq.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/dacnis_acq.function

# The stamp of a record waiting in top_rpt, with top_sched and u_ctx's
# SRAM model in Verilator. This bench sits outside the sign-off's, whose
# design check refuses a checker bound inside the design.
.PHONY: bench-stamp bench-stamp-case
STAMP_BUILD ?= $(CHECK_BUILD)/bench_stamp
STAMP_SEEDS ?= 1 2 3
STAMP_SECONDS ?= 120
STAMP_SOURCES := tb/top_stamp_tb.sv rtl/top/top_sched.sv rtl/common/sram_512x64.sv \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# build in $(1) with the arbiter's source $(2) and run the seeds $(3)
stamp_bench = command -v verilator > /dev/null || { echo "bench-stamp: verilator is missing"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1) || exit 1; \
  verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -j $(CHECK_THREADS) --top-module top_stamp_tb \
    --Mdir $(1) -o top_stamp_tb $(2) $(STAMP_SOURCES) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; echo "bench-stamp: the bench did not build, see $(1)/build.log"; exit 1; }; \
  status=0; \
  for seed in $(3); do \
    timeout $(STAMP_SECONDS) $(1)/top_stamp_tb +seed=$$seed > $(1)/seed_$$seed.log 2>&1; code=$$?; \
    grep -e ERROR -e '^stamp bench' $(1)/seed_$$seed.log | head -n 30; \
    if [ $$code -eq 124 ]; then echo "bench-stamp: seed $$seed timed out after $(STAMP_SECONDS) s"; status=1; \
    elif [ $$code -ne 0 ]; then echo "bench-stamp: seed $$seed ended with status $$code"; status=1; \
    elif ! grep -q '^stamp bench: pass$$' $(1)/seed_$$seed.log; then echo "bench-stamp: seed $$seed gave no pass line"; status=1; \
    elif grep -q ERROR $(1)/seed_$$seed.log; then echo "bench-stamp: seed $$seed passed with errors"; status=1; fi; \
  done; \
  exit $$status

bench-stamp:
	@$(call stamp_bench,$(STAMP_BUILD),rtl/top/top_rpt.sv,$(STAMP_SEEDS))

# the low stamp word moved to the last beat, by tests/cases/bench_stamp_last_beat.sed
bench-stamp-case:
	@mkdir -p $(STAMP_BUILD)_moved && sed -f tests/cases/bench_stamp_last_beat.sed rtl/top/top_rpt.sv > $(STAMP_BUILD)_moved/top_rpt.sv
	@if cmp -s rtl/top/top_rpt.sv $(STAMP_BUILD)_moved/top_rpt.sv; then echo "bench-stamp-case: the edit left top_rpt.sv as it was"; exit 1; fi
	@$(call reject,$(call stamp_bench,$(STAMP_BUILD)_case,$(STAMP_BUILD)_moved/top_rpt.sv,1),stamp changed while the record waits in top_rpt)

# The locked lane bench with the lane at 16 datapaths, where lane_corr has
# its second drain. The sign-off's bench check refuses a parameter override,
# so tests/cases/lane_bench_16.sed writes a copy of the bench that has one.
.PHONY: bench-lane-16 bench-lane-16-case
BENCH16_BUILD ?= build/bench16
BENCH16_TESTS ?= acquire polarity scores control reset modcod
BENCH16_SECONDS ?= 40
BENCH16_DATA := tests/cases/lane_windows.hex tests/cases/lane_expect.hex tests/cases/lane_maps.hex
BENCH16_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# build in $(1) with lane_corr's source $(2) and run the tests $(3)
define lane_bench_16
command -v verilator > /dev/null || { echo "bench-lane-16: verilator is missing"; exit 1; }; \
  for file in tb/acq_lane_tb.sv tests/cases/lane_bench_16.sed $(LANE_DESIGN) $(2) $(BENCH16_DATA) $(BENCH16_MODELS); do \
    [ -s $$file ] || { echo "bench-lane-16: $$file is missing or empty"; exit 1; }; \
  done; \
  rtl=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN)) \
    || { echo "bench-lane-16: cannot read the file list of $(LANE_DESIGN)"; exit 1; }; \
  period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(LANE_DESIGN)) \
    || { echo "bench-lane-16: cannot read the clock period of $(LANE_DESIGN)"; exit 1; }; \
  printf '%s\n' $$rtl | grep -qx rtl/lane/lane_corr.sv \
    || { echo "bench-lane-16: $(LANE_DESIGN) lists no rtl/lane/lane_corr.sv"; exit 1; }; \
  rtl=$$(printf '%s\n' $$rtl | sed 's|^rtl/lane/lane_corr.sv$$|$(2)|'); \
  rm -rf $(1) && mkdir -p $(1) || exit 1; \
  sed -f tests/cases/lane_bench_16.sed tb/acq_lane_tb.sv > $(1)/acq_lane_tb.sv || exit 1; \
  if cmp -s tb/acq_lane_tb.sv $(1)/acq_lane_tb.sv; then echo "bench-lane-16: the edit left acq_lane_tb.sv as it was"; exit 1; fi; \
  grep -q '^  localparam int DATAPATHS_EXPECTED = 16;$$' $(1)/acq_lane_tb.sv \
    || { echo "bench-lane-16: DATAPATHS_EXPECTED is not 16 in $(1)/acq_lane_tb.sv"; exit 1; }; \
  grep -q '^  acq_lane #(.DATAPATHS(16)) dut ($$' $(1)/acq_lane_tb.sv \
    || { echo "bench-lane-16: the lane is not built at 16 datapaths in $(1)/acq_lane_tb.sv"; exit 1; }; \
  verilator --binary --timing --timescale 1ns/1ps --assert -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j $(CHECK_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module acq_lane_tb --Mdir $(1) -o acq_lane_tb $(1)/acq_lane_tb.sv $$rtl $(BENCH16_MODELS) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; echo "bench-lane-16: the bench did not build, see $(1)/build.log"; exit 1; }; \
  status=0; \
  for test in $(3); do \
    timeout $(BENCH16_SECONDS) $(1)/acq_lane_tb +verilator+seed+1 +test=$$test +period_ns=$$period > $(1)/$$test.log 2>&1; code=$$?; \
    grep -e MISMATCH -e Watchdog -e '^BENCH' -e '^Checked' -e '^FIGURE' -e '%Error' -e '%Fatal' $(1)/$$test.log | head -n 30; \
    last=$$(grep -v -e '^- ' -e '^FIGURE ' $(1)/$$test.log | tail -n 1); \
    if [ $$code -eq 124 ]; then echo "bench-lane-16: test $$test timed out after $(BENCH16_SECONDS) s"; status=1; \
    elif [ $$code -ne 0 ]; then echo "bench-lane-16: test $$test ended with status $$code"; status=1; \
    elif [ "$$last" != "BENCH PASS" ]; then echo "bench-lane-16: test $$test did not end with BENCH PASS"; status=1; \
    elif grep -q -e MISMATCH -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'readmem file not found' $(1)/$$test.log; then \
      echo "bench-lane-16: test $$test passed with errors"; status=1; \
    else echo "bench-lane-16: test $$test passed"; fi; \
  done; \
  exit $$status
endef

bench-lane-16:
	@$(call lane_bench_16,$(BENCH16_BUILD)/bench,rtl/lane/lane_corr.sv,$(BENCH16_TESTS))

# drain 1 takes over the score writes one address late, by tests/cases/lane_corr_write_high_late.sed
bench-lane-16-case:
	@mkdir -p $(BENCH16_BUILD)/late_high && sed -f tests/cases/lane_corr_write_high_late.sed rtl/lane/lane_corr.sv > $(BENCH16_BUILD)/late_high/lane_corr.sv
	@if cmp -s rtl/lane/lane_corr.sv $(BENCH16_BUILD)/late_high/lane_corr.sv; then echo "bench-lane-16-case: the edit left lane_corr.sv as it was"; exit 1; fi
	@$(call reject,$(call lane_bench_16,$(BENCH16_BUILD)/case,$(BENCH16_BUILD)/late_high/lane_corr.sv,scores),MAP_DATA after entry 6: 96 of 512 words differ)

# constraints and taps before routing
early-lane: lane-place
	$(SIGNOFF) run signoff/acq_lane.toml --early $(LANE_BUILD)/4_place.odb -j $(JOBS) --out build/signoff/acq_lane.early

early-top: top-place
	$(SIGNOFF) run signoff/dacnis_acq.toml --early $(TOP_BUILD)/4_place.odb -j $(JOBS) --out build/signoff/dacnis_acq.early

ci:
	bash .ci/run

# layout pictures of the placed and routed levels (doc/images)
pictures: lane-gds top-gds
	env ODB=$(LANE_BUILD)/4_place.odb CSV=$(LANE_BUILD)/4_place_boxes.csv $(OPENROAD) -no_init -exit scripts/layout_cells.tcl
	klayout -zz -rd boxes=$(LANE_BUILD)/4_place_boxes.csv -rd picture=doc/images/acq_lane_placed.png -rd width=500 -rd height=505 -r scripts/layout_picture.py
	env ODB=$(TOP_BUILD)/4_place.odb CSV=$(TOP_BUILD)/4_place_boxes.csv $(OPENROAD) -no_init -exit scripts/layout_cells.tcl
	klayout -zz -rd boxes=$(TOP_BUILD)/4_place_boxes.csv -rd picture=doc/images/dacnis_acq_placed.png -rd width=300 -rd height=590 -r scripts/layout_picture.py
	klayout -zz -r flow/picture.py -rd gds=$(LANE_BUILD)/6_final.gds -rd def_file=$(LANE_BUILD)/6_final.def -rd picture=doc/images/acq_lane_routed.png -rd width=500
	klayout -zz -r flow/picture.py -rd gds=$(TOP_BUILD)/6_final.gds -rd def_file=$(TOP_BUILD)/6_final.def -rd picture=doc/images/dacnis_acq_routed.png -rd width=300

# The whole sign-off: both levels to GDS, the command at each level, and
# the project's own checks. It takes hours and runs outside CI. Misses
# that the ECO stage leaves go on to the sign-off runs, which report them,
# and every part runs even when an earlier one fails.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
.PHONY: signoff
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) flow ECO_MISSES=record
	status=0; \
	$(SIGNOFF) run signoff/acq_lane.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/acq_lane || status=1; \
	$(PYTHON) scripts/lane_power.py build/signoff/acq_lane/report.json signoff/dacnis_acq.toml || status=1; \
	$(SIGNOFF) run signoff/dacnis_acq.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/dacnis_acq || status=1; \
	$(MAKE) -k checks scan-shift-final || status=1; \
	exit $$status
