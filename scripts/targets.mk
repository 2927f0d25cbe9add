# Flat timing, clock, hold buffer and IR drop targets that the sign-off run does not measure, and their fault cases

SHELL        := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_DIR      := build/own_timing
SIGNOFF_RUNS ?= build/signoff

# inputs
# Left empty, the checks read the routed levels and the sign-off runs' exports. Set to a database of each level,
# they read netlists, placement parasitics and IR estimates written from those two instead.
OWN_SLICE_DB ?=
OWN_TOP_DB   ?=

ifneq ($(OWN_SLICE_DB)$(OWN_TOP_DB),)
ifeq ($(OWN_SLICE_DB),)
$(error OWN_TOP_DB needs OWN_SLICE_DB)
endif
ifeq ($(OWN_TOP_DB),)
$(error OWN_SLICE_DB needs OWN_TOP_DB)
endif
OWN_STAGE    := $(OWN_DIR)/stages/$(subst /,_,$(basename $(OWN_SLICE_DB)))+$(subst /,_,$(basename $(OWN_TOP_DB)))
FLAT_SLICE   := $(OWN_STAGE)/views/sgm_slice
FLAT_TOP     := $(OWN_STAGE)/views/sgm_top
HOLD_SLICE   := $(OWN_SLICE_DB)
HOLD_TOP     := $(OWN_TOP_DB)
IR_SLICE     := $(OWN_STAGE)/ir/sgm_slice
IR_TOP       := $(OWN_STAGE)/ir/sgm_top
FLAT_INPUTS  := $(FLAT_SLICE)/layout/final.v $(FLAT_TOP)/layout/final.v
IR_INPUTS    := $(IR_SLICE)/power.txt $(IR_TOP)/power.txt
OWN_RESULTS  := $(OWN_STAGE)
else
FLAT_SLICE   := $(SIGNOFF_RUNS)/sgm_slice
FLAT_TOP     := $(SIGNOFF_RUNS)/sgm_top
HOLD_SLICE   := build/sgm_slice/6_final.odb
HOLD_TOP     := build/sgm_top/6_final.odb
IR_SLICE     := $(SIGNOFF_RUNS)/sgm_slice/report.json
IR_TOP       := $(SIGNOFF_RUNS)/sgm_top/report.json
FLAT_INPUTS  :=
IR_INPUTS    :=
OWN_RESULTS  := $(OWN_DIR)/signoff
endif

.PHONY: flat-timing flat-sessions clock-targets hold-area ir-sum target-checks target-check-faults

# $(call sta_sessions,SCRIPT,FOLDER,MODE:CORNER ...): one sta session each, side by side, then their items.
# A session that stops without a FAIL line of its own gets one here.
define sta_sessions
	@mkdir -p $(2)
	@for session in $(3); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  ( PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_DIR=$(FLAT_TOP) \
	    FLAT_SLICE_DIR=$(FLAT_SLICE) FLAT_OUT=$(2)/$${mode}_$$corner \
	    sta -no_init -exit $(1) > $(2)/$${mode}_$$corner.log 2>&1; echo $$? > $(2)/$${mode}_$$corner.status ) & \
	done; wait
	@status=0; \
	for session in $(3); do \
	  log=$(2)/$${session%:*}_$${session#*:}.log; \
	  grep -E '^(PASS|FAIL) |^flat timing ' $$log; \
	  grep -A12 '^corner clock part' $$log; \
	  if [ "$$(cat $${log%.log}.status)" != 0 ]; then \
	    status=1; \
	    grep -q '^FAIL ' $$log || echo "FAIL run/$$session stopped $$log"; \
	  fi; \
	done; \
	exit $$status
endef

# flat timing across both levels, each mode at the slow and the fast corner, then the groups' table of the four
FLAT_SESSIONS := func:slow func:fast shift:slow shift:fast
flat-timing: $(FLAT_INPUTS)
	@status=0; \
	$(MAKE) --no-print-directory flat-sessions || status=1; \
	python3 scripts/flat_table.py $(OWN_RESULTS)/flat --sessions $(FLAT_SESSIONS) > $(OWN_RESULTS)/flat/table.rst \
	  || status=1; \
	cat $(OWN_RESULTS)/flat/table.rst; \
	exit $$status

flat-sessions: $(FLAT_INPUTS)
	$(call sta_sessions,scripts/flat_timing.tcl,$(OWN_RESULTS)/flat,$(FLAT_SESSIONS))

# insertion delay and skew of every flop and SRAM clock pin, flat, at both corners
clock-targets: $(FLAT_INPUTS)
	$(call sta_sessions,scripts/clock_targets.tcl,$(OWN_RESULTS)/clock,func:slow func:fast)

hold-area:
	@mkdir -p $(OWN_RESULTS)
	@HOLD_SLICE_DB=$(HOLD_SLICE) HOLD_TOP_DB=$(HOLD_TOP) \
	  openroad -no_init -exit scripts/hold_area.tcl > $(OWN_RESULTS)/hold_area.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(OWN_RESULTS)/hold_area.log; \
	grep -A3 '^level ' $(OWN_RESULTS)/hold_area.log; \
	if [ $$status != 0 ] && ! grep -q '^FAIL ' $(OWN_RESULTS)/hold_area.log; then \
	  echo "FAIL run/hold_area stopped $(OWN_RESULTS)/hold_area.log"; \
	fi; \
	exit $$status

ir-sum: $(IR_INPUTS)
	python3 scripts/ir_sum.py --level sgm_slice=$(IR_SLICE) --level sgm_top=$(IR_TOP)

target-checks: flat-timing clock-targets hold-area ir-sum

# views and IR estimates of stage databases
$(FLAT_SLICE)/layout/final.v: $(OWN_SLICE_DB) scripts/level_views.tcl
	@mkdir -p $(OWN_STAGE)
	VIEW_DB=$< VIEW_DIR=$(FLAT_SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads 4 -no_init -exit -log $(OWN_STAGE)/views_sgm_slice.log scripts/level_views.tcl > /dev/null

$(FLAT_TOP)/layout/final.v: $(OWN_TOP_DB) scripts/level_views.tcl
	@mkdir -p $(OWN_STAGE)
	VIEW_DB=$< VIEW_DIR=$(FLAT_TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads 4 -no_init -exit -log $(OWN_STAGE)/views_sgm_top.log scripts/level_views.tcl > /dev/null

$(IR_SLICE)/power.txt: $(OWN_SLICE_DB) scripts/ir_estimate.tcl
	@mkdir -p $(OWN_STAGE)
	IR_DB=$< IR_OUT=$(IR_SLICE) IR_SDC=constraints/sgm_slice_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads 4 -no_init -exit -log $(OWN_STAGE)/ir_sgm_slice.log scripts/ir_estimate.tcl > /dev/null

# Each slice placement draws the slice's own estimate at the top.
$(IR_TOP)/power.txt: $(OWN_TOP_DB) $(IR_SLICE)/power.txt scripts/ir_estimate.tcl
	@mkdir -p $(OWN_STAGE)
	IR_DB=$< IR_OUT=$(IR_TOP) IR_SDC=constraints/sgm_top_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  IR_BLOCK_POWER="sgm_slice $$(cut -d' ' -f2 $(IR_SLICE)/power.txt)" \
	  openroad -threads 4 -no_init -exit -log $(OWN_STAGE)/ir_sgm_top.log scripts/ir_estimate.tcl > /dev/null

# Each check on its good inputs and on one bad copy of them: the top's parasitics with the chain from u_slice0 to
# u_slice1 loaded 500 times, the top's netlist with six delay cells in u_slice1's clock, the slice's database
# repaired for hold with a 0.6 ns margin, the slice's IR result with a 2% drop on VDD, and a missing input each.
target-check-faults: $(FLAT_INPUTS) $(IR_INPUTS)
	python3 scripts/target_faults.py demonstrate --out $(OWN_RESULTS)/faults --platform $(PLATFORM_DIR) \
	  --flat-top $(FLAT_TOP) --flat-slice $(FLAT_SLICE) --hold-slice $(HOLD_SLICE) --hold-top $(HOLD_TOP) \
	  --ir-slice $(IR_SLICE) --ir-top $(IR_TOP)
