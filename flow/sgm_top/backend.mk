# Back end of sgm_top from the placed top: H-tree, clock trees, timing repair, routing and the final layout.
# Included after flow/Makefile.flow, whose stage macro and paths it uses.

TOP_BACKEND = $(FLOW_DIR)/sgm_top/clocking.tcl $(FLOW_DIR)/sgm_top/tree_guides.tcl $(TOP_SETUP)
TOP_VIEWS   = $(TOP)/sgm_slice_slow.lib $(TOP)/sgm_slice_fast.lib
HTREE_STAGE ?= 4_cts

.PHONY: top-slice-views top-htree top-cts top-htree-report top-global-route top-route top-final

# The slice at both corners: the routed slice's own views, or for an early run its placement-stage model with
# the tree's insertion delay folded in.
top-slice-views: $(TOP_VIEWS)
ifeq ($(SLICE_EARLY),1)
SLICE_TREE_REPORTS = $(wildcard $(SLICE)/reports/4_1_cts.clock.rpt $(SLICE)/reports/6_final_*.clock.rpt)
$(TOP_VIEWS) &: $(SLICE)/sgm_slice_slow.lib $(SLICE_TREE_REPORTS) $(FLOW_DIR)/sgm_top/slice_views.tcl $(TOP_SETUP)
	$(call stage,sgm_top,slice_views,slice_views)
else
$(TOP)/sgm_slice_%.lib: $(SLICE)/views/sgm_slice_%.lib
	@mkdir -p $(TOP)
	cp $< $@
endif

top-htree: $(TOP)/4_1_htree.odb
$(TOP)/4_1_htree.odb: $(TOP)/3_place.odb $(TOP_VIEWS) $(FLOW_DIR)/sgm_top/htree.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,htree,4_1_htree)

top-cts: $(TOP)/4_cts.odb
$(TOP)/4_2_cts.odb: $(TOP)/4_1_htree.odb $(FLOW_DIR)/sgm_top/cts.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,cts,4_2_cts)
$(TOP)/4_cts.odb: $(TOP)/4_2_cts.odb $(FLOW_DIR)/sgm_top/repair.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,repair,4_cts)

# The tap arrivals and the top's insertion delay and skew on one stage's database.
top-htree-report: $(TOP)/$(HTREE_STAGE).odb
	@mkdir -p $(TOP)/reports $(TOP)/logs
	$(FLOW_ENV) BUILD_DIR=$(TOP) HTREE_STAGE=$(HTREE_STAGE) \
	  openroad -threads $(THREADS) -no_init -exit -log $(TOP)/logs/htree_report.log scripts/htree_report.tcl

top-global-route: $(TOP)/5_1_global_route.odb
$(TOP)/5_1_global_route.odb: $(TOP)/4_cts.odb $(FLOW_DIR)/sgm_top/global_route.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,global_route,5_1_global_route)

top-route: $(TOP)/5_4_antenna.odb
$(TOP)/5_2_route.odb: $(TOP)/5_1_global_route.odb $(FLOW_DIR)/sgm_top/detail_route.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,detail_route,5_2_route)
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(FLOW_DIR)/sgm_top/eco.tcl $(FLOW_DIR)/lib/constant_drive.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,eco,5_3_eco)
$(TOP)/5_4_antenna.odb: $(TOP)/5_4_closure.odb $(FLOW_DIR)/sgm_top/antenna.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,antenna,5_4_antenna)

top-final: $(TOP)/6_final.gds
$(TOP)/5_4_closure.odb: $(TOP)/5_3_eco.odb $(FLOW_DIR)/sgm_top/closure.tcl $(FLOW_DIR)/sgm_top/extract.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,closure,5_4_closure)
$(TOP)/5_5_ports.odb: $(TOP)/5_4_antenna.odb $(FLOW_DIR)/sgm_top/ports.tcl $(FLOW_DIR)/lib/backend.tcl $(TOP_SETUP)
	$(call stage,sgm_top,ports,5_5_ports)
$(TOP)/6_final.odb: $(TOP)/5_5_ports.odb $(FLOW_DIR)/sgm_top/final.tcl $(TOP_BACKEND)
	$(call stage,sgm_top,final,6_final)

# The SRAM's bit-cell kit cells are empty in its layout, and the slices' cells stay empty until the slice has a GDS
# of its own.
TOP_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds $(wildcard $(SLICE)/6_final.gds)
$(TOP)/6_final.gds: $(TOP)/6_final.odb
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)$(if $(wildcard $(SLICE)/6_final.gds),,|sgm_slice)' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=sgm_top -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/sgm_top.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_final_gds.log 2>&1

# Hand-off views of the top: abstract, netlist, both modes' SDCs, and for each corner its parasitics and Liberty
# model, each corner in a session of its own, on the slice's views at the same corner.
TOP_VIEWS_DIR    := $(TOP)/views
TOP_CORNER_VIEWS  = $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/sgm_top_$(corner).lib)
.PHONY: top-views
top-views: $(TOP_VIEWS_DIR)/sgm_top.lef $(TOP_CORNER_VIEWS) $(TOP_VIEWS_DIR)/sgm_top_func.sdc \
           $(TOP_VIEWS_DIR)/sgm_top_shift.sdc
$(TOP_VIEWS_DIR)/sgm_top_func.sdc $(TOP_VIEWS_DIR)/sgm_top_shift.sdc: $(TOP_VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(TOP_VIEWS_DIR)
	cp $< $@
$(TOP_VIEWS_DIR)/sgm_top.lef: $(TOP)/6_final.odb $(FLOW_DIR)/sgm_top/view_abstract.tcl $(TOP_SETUP)
	$(call stage,sgm_top,view_abstract,view_abstract)
$(TOP_CORNER_VIEWS): $(TOP_VIEWS_DIR)/sgm_top_%.lib: $(TOP)/6_final.odb $(SLICE_VIEWS)/sgm_slice_%.lib \
                     $(FLOW_DIR)/sgm_top/view_timing.tcl $(FLOW_DIR)/lib/backend.tcl $(TOP_SETUP)
	$(FLOW_ENV) BUILD_DIR=$(TOP) CORNER=$* \
	  openroad -threads $(THREADS) -no_init -exit -log $(TOP)/logs/view_timing_$*.log $(FLOW_DIR)/sgm_top/view_timing.tcl
