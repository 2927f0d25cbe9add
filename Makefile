# quarteira-sgm: model, vectors, bench, flow and sign-off from the project's root

SHELL := /bin/bash
.DEFAULT_GOAL := check

include flow/Makefile.flow
include flow/sgm_top/backend.mk
include flow/eco.mk
include scripts/check.mk
include scripts/own_checks.mk
include scripts/targets.mk
include scripts/spare_table.mk

SIGNOFF_OUT := build/signoff-only

.PHONY: eco-proofs check ci-check pictures pin-moves antenna-strict release views views-faults model-test vectors vectors-check bench function-slice function-top early-slice early-top ci-flow ci-own signoff

# model and vectors
model-test:
	python3 tests/test_model.py

vectors:
	python3 tests/gen_vectors.py
	python3 tests/gen_slice_vectors.py

# the committed vectors must be what the generator writes
vectors-check: vectors
	@git status --porcelain -- tests/cases | tee build/vectors-check.txt
	@test ! -s build/vectors-check.txt

# own bench runs, outside signoff
bench:
	tb/run_bench.sh
	tb/run_slice_bench.sh

# signoff: lock, design, bench, mutants and coverage of each level
function-slice:
	signoff run signoff/sgm_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/sgm_slice

function-top:
	signoff run signoff/sgm_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/sgm_top

# signoff's early checks on the placed slice and the synthesized top
early-slice: $(SLICE)/3_1_global_place.odb
	signoff run signoff/sgm_slice.toml --early $(SLICE)/3_1_global_place.odb --out $(SIGNOFF_OUT)/sgm_slice.early

early-top: $(TOP)/3_1_global_place.odb
	signoff run signoff/sgm_top.toml --early $(TOP)/3_1_global_place.odb --out $(SIGNOFF_OUT)/sgm_top.early

# the flow through global placement of both levels, with both modes' constraints read
ci-flow: slice-global-place slice-modes top-global-place top-modes

# own checks on the placed databases that CI builds
ci-own: ci-flow
	$(MAKE) four-state-check FOUR_STATE_NETLIST=
	$(MAKE) scan-shift-check SCAN_LEVEL=sgm_slice SCAN_NETLIST=$(SLICE)/3_1_global_place.odb
	$(MAKE) scan-shift-check SCAN_LEVEL=sgm_top SCAN_NETLIST=$(TOP)/3_1_global_place.odb SCAN_SLICE_NETLIST=$(SLICE)/3_1_global_place.odb
	$(MAKE) own-check-faults SCAN_SLICE_NETLIST=$(SLICE)/3_1_global_place.odb

# Every level from a clean checkout to GDS, then the sign-off tool and the project's own checks on both levels;
# hours, outside CI.
signoff:
	$(MAKE) slice-gds slice-views top-final
	@status=0; \
	( scripts/antenna_strict.sh $(TOP)/6_final.gds sgm_top build/antenna_strict > build/antenna_strict.log 2>&1; \
	  echo $$? > build/antenna_strict.status ) & \
	signoff run signoff/sgm_slice.toml --out build/signoff/sgm_slice || status=1; \
	( $(MAKE) eco-proofs > build/eco_proofs.log 2>&1; echo $$? > build/eco_proofs.status ) & \
	signoff run signoff/sgm_top.toml --out build/signoff/sgm_top || status=1; \
	$(MAKE) scan-shift-check SCAN_LEVEL=sgm_top SCAN_NETLIST=$(TOP)/6_final.odb \
	  SCAN_SLICE_NETLIST=$(SLICE)/6_final.odb || status=1; \
	$(MAKE) four-state-check FOUR_STATE_NETLIST= || status=1; \
	$(MAKE) four-state-check FOUR_STATE_NETLIST=$(TOP)/6_final.odb FOUR_STATE_SLICE_NETLIST=$(SLICE)/6_final.odb \
	  FOUR_STATE_BUILD=build/own_sim/four_state_final || status=1; \
	$(MAKE) -k target-checks || status=1; \
	$(MAKE) top-htree-report HTREE_STAGE=6_final || status=1; \
	$(MAKE) floorplan-check FLOORPLAN_STAGE=6_final || status=1; \
	wait; cat build/antenna_strict.log build/eco_proofs.log; \
	[ "$$(cat build/antenna_strict.status 2>/dev/null)" = 0 ] || status=1; \
	[ "$$(cat build/eco_proofs.status 2>/dev/null)" = 0 ] || status=1; \
	if [ $$status != 0 ]; then echo "make signoff: a check above failed"; fi; \
	exit $$status

# The slice's function-preserving proof of the metal-only ECO stage on its routed database, signed off against it
# (plan, Spare cells, ECO stage).
eco-proofs:
	@status=0; \
	$(MAKE) slice-eco-variant || status=1; \
	signoff run signoff/sgm_slice_eco.toml --out build/signoff/sgm_slice-eco || status=1; \
	if [ $$status != 0 ]; then echo "make eco-proofs: a step above failed"; fi; \
	exit $$status

# Every hand-off view of both levels from the routed databases (GDS, LEF, Liberty and SPEF at three corners,
# netlist, each mode's SDC), then a check that each is there and loads.
views: slice-gds slice-views top-final top-views
	@status=0; \
	scripts/check_views.sh sgm_slice $(SLICE_VIEWS) $(SLICE)/6_final.gds "sgm_slice.sdc sgm_slice_shift.sdc" || status=1; \
	scripts/check_views.sh sgm_top $(TOP_VIEWS_DIR) $(TOP)/6_final.gds "sgm_top_func.sdc sgm_top_shift.sdc" \
	  $(SLICE_VIEWS) || status=1; \
	exit $$status

# The release: every level to GDS with sign-off and the own checks, every hand-off view, then sign-off's release
# bars at both levels side by side. Every step runs before the target fails.
release:
	@status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) views || status=1; \
	signoff run signoff/sgm_slice.toml --release --out build/signoff-release/sgm_slice \
	  > build/release_sgm_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/sgm_top.toml --release --out build/signoff-release/sgm_top \
	  > build/release_sgm_top.log 2>&1 & top=$$!; \
	wait $$slice || status=1; \
	wait $$top || status=1; \
	tail -n 1 build/release_sgm_slice.log build/release_sgm_top.log; \
	if [ $$status != 0 ]; then echo "make release: a step above failed"; fi; \
	exit $$status

# The views check on a bad copy of the top's views (after make views)
views-faults:
	tests/faults/views_model_pin.sh

# The strict antenna deck on the routed top with the slices and SRAMs merged (what sign-off cannot see at the
# slice edge and inside an SRAM); part of make signoff, and on its own here.
antenna-strict: $(TOP)/6_final.gds
	scripts/antenna_strict.sh $< sgm_top build/antenna_strict

# layout pictures of both routed levels (built beforehand) under runs/pictures, committed with this target as
# their generator
pictures:
	for level in sgm_slice sgm_top; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DB=build/$$level/6_final.odb PICTURE_WIDTH=560 \
	    PICTURE_PNG=runs/pictures/$${level}_routed.png openroad -no_init -exit scripts/layout_picture.tcl \
	    > build/$$level/logs/picture.log 2>&1 || exit 1; \
	done

# The top's pin places on the routed top (PIN_RUN names the run), and the table of the pins that moved since
# Release 1.0 (run M5) for the integration notes, committed with this target as their generator
PIN_RUN ?= new
pin-moves: $(TOP)/6_final.odb
	PIN_DB=$< PIN_CSV=runs/pins/$(PIN_RUN)_sgm_top.csv openroad -no_init -exit scripts/pin_places.tcl \
	  > build/pin_places.log 2>&1
	python3 scripts/pin_moves.py runs/pins/m5_sgm_top.csv runs/pins/$(PIN_RUN)_sgm_top.csv --old-name M5 \
	  --new-name $(shell echo $(PIN_RUN) | tr a-z A-Z) --out doc/top_pin_moves.rst

# the test command of CI
# CI places the top on the slice's early abstract and model (SLICE_EARLY=1), since it routes neither level.
check:
	$(MAKE) SLICE_EARLY=1 ci-check

ci-check: model-test vectors-check function-slice function-top ci-flow early-slice early-top floorplan-check floorplan-check-faults ci-own
