# Dacnis-ACQ build. `make` rebuilds every result from the committed files;
# each flow stage is skipped while the content of its inputs is unchanged.

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.DEFAULT_GOAL := all

include flow/flow.mk
include scripts/checks.mk

.PHONY: all handoff pin-order pin-order-check pin-order-case power-sources pictures cases model-test bench-lane bench-top mutants-lane mutants-top early-lane early-top ci

all: flow

# Hand-off views for chip integration, from the routed levels: GDS,
# abstract, Liberty by corner, netlists, extracted parasitics by corner and
# the constraints
HANDOFF ?= build/handoff
handoff: flow lane-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/acq_lane $(HANDOFF)/dacnis_acq
	cp $(LANE_BUILD)/6_final.gds $(HANDOFF)/acq_lane/acq_lane.gds
	cp $(LANE_BUILD)/acq_lane.lef $(HANDOFF)/acq_lane/acq_lane.lef
	for corner in slow typ fast; do \
	  cp $(LANE_BUILD)/acq_lane_$$corner.lib $(HANDOFF)/acq_lane/acq_lane_$$corner.lib; \
	  cp $(LANE_BUILD)/6_final_$$corner.spef $(HANDOFF)/acq_lane/acq_lane_$$corner.spef; \
	  cp $(TOP_BUILD)/6_final_$$corner.spef $(HANDOFF)/dacnis_acq/dacnis_acq_$$corner.spef; \
	done
	cp $(LANE_BUILD)/6_final.v $(HANDOFF)/acq_lane/acq_lane.v
	cp constraints/acq_lane.sdc $(HANDOFF)/acq_lane/acq_lane.sdc
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/dacnis_acq/dacnis_acq.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/dacnis_acq/dacnis_acq.v
	cp constraints/dacnis_acq.sdc $(HANDOFF)/dacnis_acq/dacnis_acq.sdc
	ls -l $(HANDOFF)/acq_lane $(HANDOFF)/dacnis_acq

# The top's [power] sources, the ends of its TopMetal2 straps on the
# outline, written into signoff/dacnis_acq.toml from the power grid (generated)
power-sources: top-pdn
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/power_sources.tcl > $(TOP_BUILD)/power_sources.txt
	$(PYTHON) scripts/power_sources.py $(TOP_BUILD)/power_sources.txt signoff/dacnis_acq.toml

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
	klayout -zz -r flow/picture.py -rd gds=$(LANE_BUILD)/6_final.gds -rd picture=doc/images/acq_lane_routed.png -rd width=500
	klayout -zz -r flow/picture.py -rd gds=$(TOP_BUILD)/6_final.gds -rd picture=doc/images/dacnis_acq_routed.png -rd width=300

# The whole sign-off: both levels to GDS, the command at each level, and
# the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff: flow
	$(SIGNOFF) run signoff/acq_lane.toml -j $(JOBS) --out build/signoff/acq_lane
	$(SIGNOFF) run signoff/dacnis_acq.toml -j $(JOBS) --out build/signoff/dacnis_acq
	$(MAKE) checks scan-shift-final
