# The spare table of both routed levels for the integration notes, and its check on a bad input

SPARE_RUN      ?= new
SPARE_REACH    ?= 150
SPARE_SLICE_DB ?= $(SLICE)/6_final.odb
SPARE_TOP_DB   ?= $(TOP)/6_final.odb
SPARE_DIR      ?= build/spare_table

.PHONY: spare-table spare-table-fault

# The table is written from both levels' fragments even when a unit fails, so that it shows which; the target
# still fails then. A level that stops without a fragment leaves the table as it was.
spare-table:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/sgm_slice.rst $(SPARE_DIR)/sgm_top.rst
	@status=0; \
	for level in sgm_slice sgm_top; do \
	  if [ $$level = sgm_slice ]; then database=$(SPARE_SLICE_DB); else database=$(SPARE_TOP_DB); fi; \
	  SPARE_DB=$$database SPARE_LEVEL=$$level SPARE_RUN=$(SPARE_RUN) SPARE_REACH=$(SPARE_REACH) \
	    SPARE_OUT=$(SPARE_DIR)/$$level.rst PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit scripts/spare_table.tcl > $(SPARE_DIR)/$$level.log 2>&1; \
	  result=$$?; \
	  grep -E '^(PASS|FAIL) |^sgm_(slice|top): ' $(SPARE_DIR)/$$level.log; \
	  if [ $$result != 0 ]; then \
	    status=1; \
	    grep -q '^FAIL ' $(SPARE_DIR)/$$level.log || \
	      echo "FAIL run/spare_table/$$level stopped $(SPARE_DIR)/$$level.log"; \
	  fi; \
	done; \
	if [ -s $(SPARE_DIR)/sgm_slice.rst ] && [ -s $(SPARE_DIR)/sgm_top.rst ]; then \
	  { printf '%s\n' 'Spare cells' '===========' '' \
	      'Each level carries clusters of spare cells for metal-only changes (plan, Spare cells). For each level' \
	      'the tables give the clusters, the distance from the logic to the nearest cluster, and the spares' \
	      'within reach of the registers of each unit.' ''; \
	    cat $(SPARE_DIR)/sgm_slice.rst; echo; cat $(SPARE_DIR)/sgm_top.rst; } > doc/spare_table.rst; \
	else \
	  status=1; \
	  echo "FAIL run/spare_table a level wrote no fragment, doc/spare_table.rst left as it was"; \
	fi; \
	exit $$status

# The check on the slice with the reach cut to 20 um, which must fail, and at the default reach, which must pass
spare-table-fault:
	SCAN_SLICE_NETLIST=$(SPARE_SLICE_DB) PLATFORM_DIR=$(PLATFORM_DIR) tests/faults/own_spare_reach.sh
