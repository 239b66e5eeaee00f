# PLACE AND ROUTE
# Each stage starts from the previous stage's database and is redone only
# when the content of one of its inputs changes.
FLOW_DIR := $(BUILD)/zionsville
FLOW_CPUS ?= 0-13
FLOW_MODES := func shift bist
FLOW_LEAN ?= 0
export FLOW_LEAN
OPENROAD := taskset -c $(FLOW_CPUS) openroad -no_init -exit -threads $(THREADS)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/zionsville/setup.tcl

FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/synth.v flow/zionsville/floorplan.tcl flow/zionsville/scan.tcl $(FLOW_LIB)
PDN_INPUTS := $(FLOW_DIR)/floorplan/floorplan.odb flow/zionsville/pdn.tcl $(FLOW_LIB)
PLACE_INPUTS := $(FLOW_DIR)/pdn/pdn.odb flow/zionsville/place.tcl flow/zionsville/scan.tcl flow/zionsville/func.sdc $(FLOW_LIB)
CTS_INPUTS := $(FLOW_DIR)/place/place.odb flow/zionsville/cts.tcl flow/zionsville/func.sdc $(FLOW_LIB)
HOLD_SHIFT_INPUTS := $(FLOW_DIR)/cts/cts.odb flow/zionsville/hold.tcl flow/zionsville/shift.sdc $(FLOW_LIB)
HOLD_BIST_INPUTS := $(FLOW_DIR)/hold_shift/hold_shift.odb flow/zionsville/hold.tcl flow/zionsville/bist.sdc flow/zionsville/func.sdc $(FLOW_LIB)
GRT_INPUTS := $(FLOW_DIR)/hold_bist/hold_bist.odb flow/zionsville/grt.tcl flow/zionsville/func.sdc $(FLOW_LIB)
DRT_INPUTS := $(FLOW_DIR)/grt/grt.odb flow/zionsville/drt.tcl $(FLOW_LIB)
ECO_INPUTS := $(FLOW_DIR)/drt/drt.odb flow/zionsville/eco.tcl flow/zionsville/func.sdc $(FLOW_LIB)
POST_ROUTE_INPUTS := $(FLOW_DIR)/eco/eco.odb flow/zionsville/post_route.tcl flow/zionsville/func.sdc $(FLOW_LIB)
FINAL_INPUTS := $(FLOW_DIR)/post_route/post_route.odb flow/zionsville/final.tcl $(FLOW_LIB)
TIMING_INPUTS := $(FLOW_DIR)/place/place.odb flow/zionsville/timing.tcl $(addprefix flow/zionsville/,$(addsuffix .sdc,$(FLOW_MODES))) $(FLOW_LIB)

.PHONY: floorplan pdn place place-timing cts cts-timing hold hold-timing grt drt eco post_route final ci-flow flow-early flow-check flow-check-faults layout-picture flow-stamps

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
pdn: $(FLOW_DIR)/pdn/pdn.odb
place: $(FLOW_DIR)/place/place.odb place-timing
place-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/place/timing/$(mode).txt)
	@for mode in $(FLOW_MODES); do sed -n '3,/^$$/p' $(FLOW_DIR)/place/timing/$$mode.txt | sed "s/^/$$mode  /"; done
	@cat $(FLOW_DIR)/place/metrics.txt

cts: $(FLOW_DIR)/cts/cts.odb cts-timing
cts-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/cts/timing/$(mode).txt)
	@for mode in $(FLOW_MODES); do sed -n '3,/^$$/p' $(FLOW_DIR)/cts/timing/$$mode.txt | sed "s/^/$$mode  /"; done
	@cat $(FLOW_DIR)/cts/metrics.txt

hold: $(FLOW_DIR)/hold_bist/hold_bist.odb hold-timing
hold-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/hold_bist/timing/$(mode).txt)
	@for mode in $(FLOW_MODES); do sed -n '3,/^$$/p' $(FLOW_DIR)/hold_bist/timing/$$mode.txt | sed "s/^/$$mode  /"; done
grt: $(FLOW_DIR)/grt/grt.odb
drt: $(FLOW_DIR)/drt/drt.odb
eco: $(FLOW_DIR)/eco/eco.odb
post_route: $(FLOW_DIR)/post_route/post_route.odb
final: $(FLOW_DIR)/final/final.odb

# SRAM TIMING
# Read and write slack at each macro, with the clock arrival at its clock pin
# and at its read path's capture register. SRAM_STA names the sta.tcl of one
# of a sign-off run's timing sessions; without it the database of SRAM_STAGE
# is judged at slow with placement parasitics.
SRAM_STAGE ?= cts
SRAM_STA ?=
.PHONY: sram-timing
sram-timing:
	SRAM_STA=$(SRAM_STA) FLOW_STAGE=$(SRAM_STAGE) $(OPENROAD) scripts/sram_timing.tcl

# A stamp holds the hashes of a stage's inputs, the tool's version and the
# thread count, and is rewritten only when they change. Placement and routing
# results depend on the thread count, so a change of THREADS redoes them.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); openroad -version 2>/dev/null | head -1; echo threads $(THREADS); $(if $(2),$(2);) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) flow-stamps
	$(call stamp,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/pdn/inputs.sha256: $(PDN_INPUTS) flow-stamps
	$(call stamp,$(PDN_INPUTS))
$(FLOW_DIR)/place/inputs.sha256: $(PLACE_INPUTS) flow-stamps
	$(call stamp,$(PLACE_INPUTS),echo lean $(FLOW_LEAN))
$(FLOW_DIR)/place/timing/inputs.sha256: $(TIMING_INPUTS) flow-stamps
	$(call stamp,$(TIMING_INPUTS))
$(FLOW_DIR)/cts/inputs.sha256: $(CTS_INPUTS) flow-stamps
	$(call stamp,$(CTS_INPUTS))
$(FLOW_DIR)/hold_shift/inputs.sha256: $(HOLD_SHIFT_INPUTS) flow-stamps
	$(call stamp,$(HOLD_SHIFT_INPUTS))
$(FLOW_DIR)/hold_bist/inputs.sha256: $(HOLD_BIST_INPUTS) flow-stamps
	$(call stamp,$(HOLD_BIST_INPUTS))
$(FLOW_DIR)/grt/inputs.sha256: $(GRT_INPUTS) flow-stamps
	$(call stamp,$(GRT_INPUTS))
$(FLOW_DIR)/drt/inputs.sha256: $(DRT_INPUTS) flow-stamps
	$(call stamp,$(DRT_INPUTS))
$(FLOW_DIR)/eco/inputs.sha256: $(ECO_INPUTS) flow-stamps
	$(call stamp,$(ECO_INPUTS))
$(FLOW_DIR)/post_route/inputs.sha256: $(POST_ROUTE_INPUTS) flow-stamps
	$(call stamp,$(POST_ROUTE_INPUTS))
$(FLOW_DIR)/final/inputs.sha256: $(FINAL_INPUTS) flow-stamps
	$(call stamp,$(FINAL_INPUTS))
$(FLOW_DIR)/hold_bist/timing/inputs.sha256: $(subst place/place.odb,hold_bist/hold_bist.odb,$(TIMING_INPUTS)) flow-stamps
	$(call stamp,$(subst place/place.odb,hold_bist/hold_bist.odb,$(TIMING_INPUTS)))
$(FLOW_DIR)/cts/timing/inputs.sha256: $(subst place/place.odb,cts/cts.odb,$(TIMING_INPUTS)) flow-stamps
	$(call stamp,$(subst place/place.odb,cts/cts.odb,$(TIMING_INPUTS)))

flow-stamps:

define run_stage
	@echo "$(notdir $(@D)): log in $(@D)/$(notdir $(@D)).log"
	@start=$$(date +%s); \
	$(OPENROAD) flow/zionsville/$(notdir $(@D)).tcl > $(@D)/$(notdir $(@D)).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/$(notdir $(@D)).log | tail -5; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/metrics.txt
endef

# A stage whose script serves several stages, with its settings
define run_script
	@echo "$(notdir $(@D)): log in $(@D)/$(notdir $(@D)).log"
	@start=$$(date +%s); \
	$(2) $(OPENROAD) flow/zionsville/$(1).tcl > $(@D)/$(notdir $(@D)).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/$(notdir $(@D)).log | tail -5; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/metrics.txt
endef

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha256
	$(run_stage)
$(FLOW_DIR)/pdn/pdn.odb: $(FLOW_DIR)/pdn/inputs.sha256
	$(run_stage)
$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.sha256
	$(run_stage)

$(FLOW_DIR)/cts/cts.odb: $(FLOW_DIR)/cts/inputs.sha256
	$(run_stage)
$(FLOW_DIR)/hold_shift/hold_shift.odb: $(FLOW_DIR)/hold_shift/inputs.sha256
	$(call run_script,hold,FLOW_MODE=shift FLOW_FROM=cts)
$(FLOW_DIR)/hold_bist/hold_bist.odb: $(FLOW_DIR)/hold_bist/inputs.sha256
	$(call run_script,hold,FLOW_MODE=bist FLOW_FROM=hold_shift)
$(FLOW_DIR)/grt/grt.odb: $(FLOW_DIR)/grt/inputs.sha256
	$(call run_script,grt,FLOW_FROM=hold_bist)
$(FLOW_DIR)/drt/drt.odb: $(FLOW_DIR)/drt/inputs.sha256
	$(run_stage)
$(FLOW_DIR)/eco/eco.odb: $(FLOW_DIR)/eco/inputs.sha256
	$(run_stage)
$(FLOW_DIR)/post_route/post_route.odb: $(FLOW_DIR)/post_route/inputs.sha256
	$(run_stage)
$(FLOW_DIR)/final/final.odb: $(FLOW_DIR)/final/inputs.sha256
	$(run_stage)

# One timing session for each stage and mode
define timing_rule
$$(FLOW_DIR)/%/timing/$(1).txt: $$(FLOW_DIR)/%/timing/inputs.sha256
	@FLOW_STAGE=$$* FLOW_MODE=$(1) $$(OPENROAD) flow/zionsville/timing.tcl > $$(@D)/$(1).log 2>&1 \
	    || { grep -E 'ERROR|Error' $$(@D)/$(1).log | tail -5; exit 1; }
endef
$(foreach mode,$(FLOW_MODES),$(eval $(call timing_rule,$(mode))))

# CI
# Synthesis through placement, then the gates: every endpoint constrained,
# every constraint matching, legal macros and connected supplies (the last
# two stop the stage itself), signoff's early run and the floorplan check.
FLOW_EARLY = taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/place.odb --out $(FLOW_DIR)/early
FLOW_CHECK = $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: place-timing
	@fail=0; for mode in $(FLOW_MODES); do \
	    report=$(FLOW_DIR)/place/timing/$$mode.txt; \
	    for key in unmatched_constraints unconstrained_endpoints; do \
	        count=$$(awk -v key=$$key '$$1 == key {print $$2}' $$report); \
	        if [ "$$count" != 0 ]; then echo "ci-flow: $$mode has $$count $$key (see $$report)"; fail=1; fi; \
	    done; \
	done; \
	$(FLOW_EARLY) || fail=1; \
	$(FLOW_CHECK) || fail=1; \
	exit $$fail

flow-early: $(FLOW_DIR)/place/place.odb
	$(FLOW_EARLY)

flow-check: $(FLOW_DIR)/place/place.odb
	$(FLOW_CHECK)

# Each check of the floorplan script must fail on a database with its fault.
FLOW_FAULTS := utilisation keep-outs pads macros scan routing-layers wire-layers

flow-check-faults: $(FLOW_DIR)/place/place.odb
	@mkdir -p $(FLOW_DIR)/faults; fail=0; \
	for fault in $(FLOW_FAULTS); do \
	    FLOW_FAULT=$$fault $(OPENROAD) tests/cases/check_floorplan_faults.tcl > $(FLOW_DIR)/faults/$$fault.log 2>&1 || exit 1; \
	    if FLOW_CHECK_DB=$(FLOW_DIR)/faults/$$fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/faults/$$fault.check.txt 2>&1; then \
	        echo "$$fault: not caught"; fail=1; \
	    else \
	        echo "$$fault:"; grep -A3 '^FAIL' $(FLOW_DIR)/faults/$$fault.check.txt; \
	    fi; \
	done; exit $$fail

# LAYOUT PICTURE
layout-picture: $(FLOW_DIR)/place/place.odb
	FLOW_PICTURE_DB=$< FLOW_PICTURE_BOXES=$(FLOW_DIR)/place/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/place/boxes.txt runs/placed.png
