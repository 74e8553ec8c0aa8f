# Dacnis-ACQ build. `make` rebuilds every result from the committed files;
# each flow stage is skipped while the content of its inputs is unchanged.

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.DEFAULT_GOAL := all

include flow/flow.mk
include scripts/checks.mk

.PHONY: all pictures cases model-test bench-lane bench-top mutants-lane mutants-top early-lane early-top ci

all: flow

# model and generated cases
cases:
	$(PYTHON) model/make_lane_cases.py
	$(PYTHON) model/make_top_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p "test_*.py"

# function checks by the sign-off command
bench-lane:
	$(SIGNOFF) run signoff/acq_lane.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/acq_lane.function

bench-top:
	$(SIGNOFF) run signoff/dacnis_acq.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/dacnis_acq.function

# constraints and taps before routing
early-lane: lane-place
	$(SIGNOFF) run signoff/acq_lane.toml --early $(LANE_BUILD)/4_place.odb -j $(JOBS) --out build/signoff/acq_lane.early

early-top: top-place
	$(SIGNOFF) run signoff/dacnis_acq.toml --early $(TOP_BUILD)/4_place.odb -j $(JOBS) --out build/signoff/dacnis_acq.early

ci:
	bash .ci/run

# layout pictures of the placed levels (doc/images)
pictures: lane-place top-place
	env ODB=$(LANE_BUILD)/4_place.odb CSV=$(LANE_BUILD)/4_place_boxes.csv $(OPENROAD) -no_init -exit scripts/layout_cells.tcl
	klayout -zz -rd boxes=$(LANE_BUILD)/4_place_boxes.csv -rd picture=doc/images/acq_lane_placed.png -rd width=500 -rd height=505 -r scripts/layout_picture.py
	env ODB=$(TOP_BUILD)/4_place.odb CSV=$(TOP_BUILD)/4_place_boxes.csv $(OPENROAD) -no_init -exit scripts/layout_cells.tcl
	klayout -zz -rd boxes=$(TOP_BUILD)/4_place_boxes.csv -rd picture=doc/images/dacnis_acq_placed.png -rd width=300 -rd height=590 -r scripts/layout_picture.py

# The whole sign-off: both levels to GDS, the command at each level, and
# the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff: flow
	$(SIGNOFF) run signoff/acq_lane.toml -j $(JOBS) --out build/signoff/acq_lane
	$(SIGNOFF) run signoff/dacnis_acq.toml -j $(JOBS) --out build/signoff/dacnis_acq
	$(MAKE) checks scan-shift-lane scan-shift-top
