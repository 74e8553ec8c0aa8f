# Power by unit from a level's sign-off run, with its bad cases

POWER_BUILD ?= build/power
LEVEL ?= acq_lane

# SIGNOFF also names the sign-off command in the Makefile, so it is read
# as a folder only when it is given on the command line.
power_folder = $(if $(filter command line,$(origin SIGNOFF)),$(SIGNOFF),build/signoff/$(1))
power_breakdown = $(PYTHON) scripts/power_breakdown.py --level $(1) --signoff $(call power_folder,$(1)) \
  --config signoff/$(1).toml --work $(POWER_BUILD) --openroad $(OPENROAD)

# The fixture is a miniature lane that tests/cases/power_breakdown_fixture.py
# writes, so these targets need neither a sign-off run nor OpenROAD.
power_fixture = $(PYTHON) scripts/power_breakdown.py --level acq_lane --signoff $(1)/signoff --config $(1)/signoff.toml

.PHONY: power-breakdown power-breakdown-fixture power-breakdown-case

power-breakdown:
	$(call power_breakdown,$(LEVEL)) --out $(POWER_BUILD)/$(LEVEL)/breakdown.txt

power-breakdown-fixture:
	$(PYTHON) tests/cases/power_breakdown_fixture.py $(POWER_BUILD)/fixture
	$(call power_fixture,$(POWER_BUILD)/fixture) --connectivity $(POWER_BUILD)/fixture/connectivity.tsv \
	  --out $(POWER_BUILD)/fixture/breakdown.txt

power_case = $(POWER_BUILD)/fixture_case

# a power table that its writer left short, and a connectivity dump cut off
# before its end line
power-breakdown-case:
	$(PYTHON) tests/cases/power_breakdown_fixture.py $(power_case)
	@$(call reject,$(call power_fixture,$(power_case)) --connectivity $(power_case)/connectivity.tsv \
	  --instances $(power_case)/truncated.tsv,instances of the database are not in the power table)
	@$(call reject,$(call power_fixture,$(power_case)) --connectivity $(power_case)/connectivity_cut.tsv,is cut short)
