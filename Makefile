# Seedsnipe-TF build

include tools/common.mk
include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

# Stage targets for each level
# synth-engine, place-top and so on run the rule LEVEL-STAGE of the level's make include.
STAGES := synth floorplan place grt cts route gds
$(foreach stage,$(STAGES),$(eval $(stage)-%: %-$(stage) ;))

# Continuous-integration run of a level
ci-%: %-ci ;

.PHONY: help
help:
	@echo "targets: STAGE-LEVEL with STAGE one of $(STAGES), LEVEL engine or top; ci-LEVEL"
