# Floorplan and scan targets of the placed levels, and the faults that the check must catch

FLOORPLAN_STAGE ?= 3_1_global_place
FLOORPLAN_LEVELS := sgm_slice sgm_top

.PHONY: floorplan-check floorplan-check-faults

# A missing database fails its level, since the check then prints a FAIL line and exits with 1.
floorplan-check:
	@mkdir -p build/check
	@status=0; \
	for level in $(FLOORPLAN_LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_DB=build/$$level/$(FLOORPLAN_STAGE).odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > build/check/$$level.log 2>&1 || status=1; \
	  grep -E '^(floorplan check|PASS|FAIL|OPEN|Error)' build/check/$$level.log; \
	done; \
	exit $$status

floorplan-check-faults:
	FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) tests/faults/run.sh
