# Routed pictures and their die check

PICTURE_BUILD ?= $(CHECK_BUILD)/picture
PICTURE_SECONDS ?= 600
PICTURE := timeout $(PICTURE_SECONDS) $(KLAYOUT) -zz -r flow/picture.py

.PHONY: picture-check picture-case

# Both levels as the flow last built them, drawn outside doc/images. Like
# channel-widths, this starts no stage.
picture-check:
	mkdir -p $(PICTURE_BUILD)
	$(PICTURE) -rd gds=$(LANE_BUILD)/6_final.gds -rd def_file=$(LANE_BUILD)/6_final.def \
	  -rd picture=$(PICTURE_BUILD)/acq_lane_routed.png -rd width=500
	$(PICTURE) -rd gds=$(TOP_BUILD)/6_final.gds -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd picture=$(PICTURE_BUILD)/dacnis_acq_routed.png -rd width=300

# The case is generated here, so that no GDS is committed. It must be
# refused before anything is drawn.
picture-case:
	@rm -rf $(PICTURE_BUILD)/case
	@timeout $(PICTURE_SECONDS) $(KLAYOUT) -zz -r tests/cases/picture_displaced.py -rd out=$(PICTURE_BUILD)/case
	@$(call reject,$(PICTURE) -rd gds=$(PICTURE_BUILD)/case/picture_displaced.gds \
	  -rd def_file=$(PICTURE_BUILD)/case/picture_displaced.def -rd picture=$(PICTURE_BUILD)/case/picture_displaced.png \
	  -rd width=100,u_block0 (case_block) at 100.00 200.00 200.00 300.00 um reaches outside the die)
	@if [ -e $(PICTURE_BUILD)/case/picture_displaced.png ]; then echo "picture-case: a picture was drawn"; exit 1; fi
