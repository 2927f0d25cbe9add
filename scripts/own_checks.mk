# Own checks that signoff does not make: scan shift through the chains and a four-state run of the top

# The placed slice is the latest stitched netlist. For the top, set SCAN_LEVEL = sgm_top.
SCAN_LEVEL         ?= sgm_slice
SCAN_NETLIST       ?= build/$(SCAN_LEVEL)/3_place.odb
SCAN_SLICE_NETLIST ?= build/sgm_slice/3_place.odb

# The four-state run takes the placed top as well when it exists.
FOUR_STATE_NETLIST       ?= $(wildcard build/sgm_top/3_place.odb)
FOUR_STATE_SLICE_NETLIST ?= build/sgm_slice/3_place.odb

.PHONY: scan-shift-check four-state-check own-check-faults

scan-shift-check:
	scripts/scan_shift/run.sh $(SCAN_LEVEL) $(SCAN_NETLIST) $(SCAN_SLICE_NETLIST)

four-state-check:
	FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) FOUR_STATE_SLICE_NETLIST=$(FOUR_STATE_SLICE_NETLIST) \
	  scripts/four_state/run.sh

# Each check must fail on its bad input and pass the good one. The checks of Release 1.3's metal revision run at
# that release's commit, not on this base.
METAL_REVISION_FAULTS := tests/faults/own_release_1_2.sh tests/faults/own_mask_list.sh

own-check-faults:
	@status=0; \
	for fault in $(filter-out $(METAL_REVISION_FAULTS),$(wildcard tests/faults/own_*.sh)); do \
	  SCAN_SLICE_NETLIST=$(SCAN_SLICE_NETLIST) $$fault || status=1; \
	done; \
	exit $$status
