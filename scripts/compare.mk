# Synthesized netlist against the release RTL on the locked benches, with its bad case

LEVEL ?= acq_lane
NETLIST ?= build/$(LEVEL)/1_synth.v
COMPARE_BUILD ?= build/compare
COMPARE_THREADS ?= 4
COMPARE_SECONDS ?= 900
COMPARE_PYTHON ?= python3
# release 1.2's RTL, read with git show; empty for the working tree's
COMPARE_RTL ?= 5787680
COMPARE_TESTS ?=
COMPARE_CASE_TEST_acq_lane := acquire
COMPARE_CASE_TEST_dacnis_acq := registers

.PHONY: netlist-compare netlist-compare-case

# every test of the level's bench unless COMPARE_TESTS names some
netlist_compare = $(COMPARE_PYTHON) scripts/netlist_compare.py --level $(LEVEL) --netlist $(NETLIST) \
  --threads $(COMPARE_THREADS) --seconds $(COMPARE_SECONDS) $(if $(COMPARE_RTL),--rtl $(COMPARE_RTL))

netlist-compare:
	$(netlist_compare) --work $(COMPARE_BUILD)/$(LEVEL) $(if $(COMPARE_TESTS),--tests "$(COMPARE_TESTS)")

# one pin of the netlist tied by tests/cases/netlist_compare_LEVEL.txt (reject is in scripts/checks.mk)
netlist-compare-case:
	@$(call reject,$(netlist_compare) --work $(COMPARE_BUILD)/$(LEVEL)_case \
	  --tests $(COMPARE_CASE_TEST_$(LEVEL)) --case tests/cases/netlist_compare_$(LEVEL).txt,mismatch at)
