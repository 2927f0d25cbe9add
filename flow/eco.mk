# Metal-only ECO variants of the routed levels, each in a folder of its own beside the level's: the change file
# rewires spare cells and only the touched nets are routed again. Included after flow/Makefile.flow and
# flow/sgm_top/backend.mk, whose paths and variables it uses.

ECO_SLICE_CHANGES ?= tests/cases/eco/sgm_slice_proof.eco
ECO_SCRIPTS = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/lib/metal_eco.tcl $(FLOW_DIR)/lib/spares.tcl $(FLOW_DIR)/lib/eco.tcl

.PHONY: slice-eco-variant

# $(call metal_eco,LEVEL,CHANGES,FOLDER): FOLDER/6_final.odb and .def from build/LEVEL/6_final.odb
# A round that the router stops with DRT-1231 (FLW-0109) names the nets to clear, and the next round starts afresh
# with those cleared too, three rounds at most.
define metal_eco
	@mkdir -p $(3)/reports $(3)/logs
	for round in 1 2 3; do \
	  $(FLOW_ENV) BUILD_DIR=$(3) ECO_LEVEL=$(1) ECO_START=build/$(1)/6_final.odb ECO_CHANGES=$(2) \
	    ECO_ROUND=$$round openroad -threads $(THREADS) -no_init -exit -log $(3)/logs/6_final_$$round.log \
	    $(FLOW_DIR)/eco.tcl && exit 0; \
	  grep -q 'ERROR FLW-0109' $(3)/logs/6_final_$$round.log || exit 1; \
	done; exit 1
endef

# The session is the router's, so it takes 8 threads.
$(SLICE)_eco/6_final.odb: private THREADS = 8

# slice
slice-eco-variant: $(SLICE)_eco/6_final.gds
$(SLICE)_eco/6_final.odb: $(SLICE)/6_final.odb $(ECO_SLICE_CHANGES) $(ECO_SCRIPTS) $(SLICE_SETUP)
	$(call metal_eco,sgm_slice,$(ECO_SLICE_CHANGES),$(SLICE)_eco)
$(SLICE)_eco/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(SLICE)_eco \
	  --use-relative-paths --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
$(SLICE)_eco/6_final.gds: $(SLICE)_eco/6_final.odb $(SLICE)_eco/klayout.lyt
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=sgm_slice \
	  -rd in_def=$(SLICE)_eco/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SLICE)_eco/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)_eco/logs/6_gds.log
	@! grep -q ERROR $(SLICE)_eco/logs/6_gds.log
