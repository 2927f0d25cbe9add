# Metal-only ECO variants of the routed levels, each in a folder of its own beside the level's: the change file
# rewires spare cells and only the touched nets are routed again. Included after flow/Makefile.flow and
# flow/sgm_top/backend.mk, whose paths and variables it uses.

ECO_SLICE_CHANGES ?= tests/cases/eco/sgm_slice_proof.eco
ECO_SCRIPTS = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/lib/metal_eco.tcl $(FLOW_DIR)/lib/spares.tcl $(FLOW_DIR)/lib/eco.tcl

# Metal revision 1 of the top on the base of Release 1.2 (plan, Metal revisions)
METAL_REVISION   := eco/metal_revision_1
TOP_MR_CHANGES   ?= $(METAL_REVISION)/sgm_top.eco
RELEASE_1_2_SUMS := $(METAL_REVISION)/release_1_2.sha256

.PHONY: slice-eco-variant top-metal-revision release-1-2-base release-1-2-check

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
$(SLICE)_eco/6_final.odb $(TOP_FINAL)/6_final.odb: private THREADS = 8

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

# Release 1.2's slave from the head's and the patch. The copy is written only when its content changes, so that the
# top is not built again for a new date alone, and it must match Release 1.2's file.
HEAD_SLAVE ?= rtl/sgm_ahb_slave.sv
release-1-2-base: $(RELEASE_1_2_RTL)
$(RELEASE_1_2_RTL): $(HEAD_SLAVE) $(METAL_REVISION)/sgm_ahb_slave.patch $(RELEASE_1_2_SUMS)
	@mkdir -p $(dir $@)
	@rm -f $@.new $@.rej
	@patch -s -R -r $@.rej -o - $(HEAD_SLAVE) $(METAL_REVISION)/sgm_ahb_slave.patch > $@.new \
	  || { echo "FAIL release_1_2/rtl: the patch does not apply to $(HEAD_SLAVE)"; exit 1; }
	@grep -F ' $@' $(RELEASE_1_2_SUMS) | sed 's|$@$$|$@.new|' | sha256sum --strict -c - \
	  || { echo "FAIL release_1_2/rtl: the patch does not give Release 1.2's slave back"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The rebuilt levels against the routed databases of Release 1.2's release run
release-1-2-check:
	@grep -v '^#' $(RELEASE_1_2_SUMS) | grep -v ' $(RELEASE_1_2_RTL)$$' | sha256sum --strict -c - \
	  && echo "PASS release_1_2/databases: the slice and the base of the top equal Release 1.2's" \
	  || { echo "FAIL release_1_2/databases: a rebuilt level differs from Release 1.2's"; exit 1; }

# top: the head's synthesis, the reference of the metal-revised top, and the change on the base
top-metal-revision: $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/1_synth.v
$(TOP_FINAL)/1_synth.v: $(RTL_FILES) $(FLOW_DIR)/yosys/synth.tcl $(FLOW_DIR)/yosys/abc.script $(FLOW_DIR)/lib/dont_use.tcl
	$(call synthesize,sgm_top,$(SRAM_LIB),sgm_slice,$(RTL_FILES),$(TOP_FINAL))
$(TOP_FINAL)/6_final.odb: $(TOP)/6_final.odb $(TOP_MR_CHANGES) $(ECO_SCRIPTS) $(FLOW_DIR)/sgm_top/clocking.tcl \
                          $(TOP_SETUP)
	$(call metal_eco,sgm_top,$(TOP_MR_CHANGES),$(TOP_FINAL))

# The top's own technology file names its LEFs as the top's session read them; this one is generated in the variant's
# folder from the same list. The slices' cells come from the slice's own GDS, as in the top's GDS.
$(TOP_FINAL)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP_FINAL) \
	  --use-relative-paths --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(TOP_SLICE_LEF)
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)$(if $(wildcard $(SLICE)/6_final.gds),,|sgm_slice)' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=sgm_top -rd in_def=$(TOP_FINAL)/6_final.def -rd in_files="$(TOP_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_FINAL)/logs/6_final_gds.log 2>&1
