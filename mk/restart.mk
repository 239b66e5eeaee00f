# RESTART ECO ROUND
# The sequence-restart RTL is synthesized with the block's own script, its
# register difference against the base netlist is proved, and the changed
# cones are copied into the base's final database, routed, repaired and
# finished. Each stage is redone only when the content of an input changes.
RESTART_DESIGN ?= eco/restart/design.json
RESTART_DIR ?= $(BUILD)/zionsville_restart
RESTART_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESTART_DESIGN) 2>/dev/null)
RESTART_LIB := flow/zionsville/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) \
    flow/zionsville/restart_keep.tcl flow/zionsville/restart_extract.tcl
RESTART_SCAN := flow/zionsville/scan.tcl
RESTART_RUN = RESTART_DIR=$(RESTART_DIR) $(OPENROAD)

# mk/synth.mk is read after this file, so its folders are named here again.
RESTART_BASE_SYNTH := $(BUILD)/zionsville/synth
RESTART_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESTART_SYNTH_LIBS := $(RESTART_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(RESTART_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(RESTART_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(RESTART_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: restart restart-synth restart-diff restart-patch restart-route restart-repair restart-hold restart-close \
    restart-slew restart-clock restart-timing-eco restart-rules restart-skew restart-final restart-gds restart-netlist restart-floorplan-check restart-stamps

restart: restart-gds restart-netlist
restart-synth: $(RESTART_DIR)/synth/synth.v
restart-diff: $(RESTART_DIR)/diff/estimate.txt
	@cat $<
restart-patch: $(RESTART_DIR)/patch/patch.odb
	@cat $(RESTART_DIR)/patch/metrics.txt
restart-route: $(RESTART_DIR)/route/route.odb
	@cat $(RESTART_DIR)/route/metrics.txt
restart-repair: $(RESTART_DIR)/repair/repair.odb
	@cat $(RESTART_DIR)/repair/metrics.txt
restart-hold: $(RESTART_DIR)/hold/hold.odb
	@cat $(RESTART_DIR)/hold/metrics.txt
restart-close: $(RESTART_DIR)/close/close.odb
	@cat $(RESTART_DIR)/close/metrics.txt
restart-slew: $(RESTART_DIR)/slew/slew.odb
	@cat $(RESTART_DIR)/slew/metrics.txt
restart-clock: $(RESTART_DIR)/clock/clock.odb
	@cat $(RESTART_DIR)/clock/metrics.txt
restart-timing-eco: $(RESTART_DIR)/timing_eco/timing_eco.odb
	@cat $(RESTART_DIR)/timing_eco/metrics.txt
restart-rules: $(RESTART_DIR)/rules/rules.odb
	@cat $(RESTART_DIR)/rules/metrics.txt
restart-skew: $(RESTART_DIR)/skew/verdict.txt
	@cat $(RESTART_DIR)/skew/metrics.txt
restart-final: $(RESTART_DIR)/final/final.odb
restart-gds: $(RESTART_DIR)/final/final.gds
restart-netlist: $(RESTART_DIR)/final/final.v

restart-stamps:

# SYNTHESIS
# The same script and settings as the base synthesis, on the file list of
# the ECO's design.json.
RESTART_SYNTH_INPUTS = $(RESTART_DESIGN) $(RESTART_RTL) flow/zionsville/synth.tcl $(RESTART_SYNTH_LIBS)

$(RESTART_DIR)/synth/inputs.sha256: restart-stamps
	@test -n "$(RESTART_RTL)" || { echo "restart: no file list in $(RESTART_DESIGN)"; exit 1; }
	$(call stamp,$(RESTART_SYNTH_INPUTS),yosys -V; echo "$(RESTART_RTL)")

$(RESTART_DIR)/synth/synth.v: $(RESTART_DIR)/synth/inputs.sha256
	@echo "restart synth: log in $(@D)/yosys.log"
	@start=$$(date +%s); \
	SYNTH_TOP=zionsville SYNTH_OUT=$(@D) SYNTH_RTL="$(RESTART_RTL)" \
	    taskset -c $(FLOW_CPUS) yosys -q -l $(@D)/yosys.log -c flow/zionsville/synth.tcl > /dev/null 2>&1 \
	    || { grep -m 5 ERROR $(@D)/yosys.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" > $(@D)/metrics.txt

# REGISTER DIFFERENCE AND ESTIMATE
# Every register, macro and pad input of the two netlists is compared by
# proof over the combinational logic between registers. The estimate is
# written before any layout stage runs.
RESTART_DIFF_INPUTS = $(RESTART_BASE_SYNTH)/synth.v $(RESTART_DIR)/synth/synth.v scripts/restart/netlist_diff.py \
    $(firstword $(RESTART_SYNTH_LIBS))

$(RESTART_DIR)/diff/inputs.sha256: $(RESTART_DIFF_INPUTS) restart-stamps
	$(call stamp,$(RESTART_DIFF_INPUTS),yosys -V)

$(RESTART_DIR)/diff/estimate.txt: $(RESTART_DIR)/diff/inputs.sha256
	@echo "restart diff: log in $(@D)/diff.log"
	@start=$$(date +%s); \
	taskset -c $(FLOW_CPUS) python3 scripts/restart/netlist_diff.py \
	    --base $(RESTART_BASE_SYNTH)/synth.json --eco $(RESTART_DIR)/synth/synth.json \
	    --liberty $(firstword $(RESTART_SYNTH_LIBS)) \
	    --out $(@D) > $(@D)/diff.log 2>&1 \
	    || { tail -5 $(@D)/diff.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/metrics.txt

# LAYOUT STAGES
# The patch starts from the base's final database, made by the base's own
# targets, so a clean checkout builds the base first.
RESTART_PATCH_INPUTS = $(FLOW_DIR)/final/final.odb $(RESTART_DIR)/diff/estimate.txt \
    flow/zionsville/restart_patch.tcl $(RESTART_SCAN) $(RESTART_LIB)
RESTART_ROUTE_INPUTS = $(RESTART_DIR)/patch/patch.odb flow/zionsville/restart_route.tcl $(RESTART_LIB)
RESTART_REPAIR_INPUTS = $(RESTART_DIR)/route/route.odb $(RESTART_DIR)/patch/patch.odb \
    flow/zionsville/restart_repair.tcl flow/zionsville/func.sdc $(RESTART_LIB)
RESTART_HOLD_INPUTS = $(RESTART_DIR)/repair/repair.odb flow/zionsville/restart_hold.tcl flow/zionsville/func.sdc $(RESTART_LIB)
RESTART_CLOSE_INPUTS = $(RESTART_DIR)/hold/hold.odb flow/zionsville/restart_close.tcl flow/zionsville/func.sdc $(RESTART_LIB)
RESTART_SLEW_INPUTS = $(RESTART_DIR)/close/close.odb flow/zionsville/restart_slew.tcl flow/zionsville/func.sdc $(RESTART_LIB)
RESTART_CLOCK_INPUTS = $(RESTART_DIR)/slew/slew.odb flow/zionsville/restart_clock.tcl flow/zionsville/func.sdc $(RESTART_LIB)
RESTART_TIMING_ECO_INPUTS = $(RESTART_DIR)/clock/clock.odb flow/zionsville/restart_timing_eco.tcl flow/zionsville/restart_hold_nets.tcl \
    flow/zionsville/func.sdc $(RESTART_LIB)
# The kit rules stage reads the blocks of cuts in the pad-ring cells'
# layouts, written from the kit's GDS.
RESTART_PAD_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
RESTART_PAD_CUTS := $(RESTART_DIR)/rules/pad_cuts.txt
RESTART_RULES_INPUTS = $(RESTART_DIR)/timing_eco/timing_eco.odb $(RESTART_PAD_CUTS) flow/zionsville/restart_rules.tcl \
    flow/zionsville/restart_hold_nets.tcl $(RESTART_LIB)
RESTART_SKEW_INPUTS = $(RESTART_DIR)/rules/rules.odb $(FLOW_DIR)/final/final.odb flow/zionsville/restart_skew.tcl scripts/own/clock_check.tcl \
    flow/zionsville/func.sdc flow/zionsville/bist.sdc $(RESTART_LIB)
RESTART_FINAL_INPUTS = $(RESTART_DIR)/rules/rules.odb $(RESTART_DIR)/skew/verdict.txt flow/zionsville/restart_final.tcl $(RESTART_LIB)

$(RESTART_DIR)/patch/inputs.sha256: $(RESTART_PATCH_INPUTS) restart-stamps
	$(call stamp,$(RESTART_PATCH_INPUTS) $(RESTART_DIR)/diff/patch.tcl)
$(RESTART_DIR)/route/inputs.sha256: $(RESTART_ROUTE_INPUTS) restart-stamps
	$(call stamp,$(RESTART_ROUTE_INPUTS))
$(RESTART_DIR)/repair/inputs.sha256: $(RESTART_REPAIR_INPUTS) restart-stamps
	$(call stamp,$(RESTART_REPAIR_INPUTS))
$(RESTART_DIR)/hold/inputs.sha256: $(RESTART_HOLD_INPUTS) restart-stamps
	$(call stamp,$(RESTART_HOLD_INPUTS))
$(RESTART_DIR)/close/inputs.sha256: $(RESTART_CLOSE_INPUTS) restart-stamps
	$(call stamp,$(RESTART_CLOSE_INPUTS))
$(RESTART_DIR)/slew/inputs.sha256: $(RESTART_SLEW_INPUTS) restart-stamps
	$(call stamp,$(RESTART_SLEW_INPUTS))
$(RESTART_DIR)/clock/inputs.sha256: $(RESTART_CLOCK_INPUTS) restart-stamps
	$(call stamp,$(RESTART_CLOCK_INPUTS))
$(RESTART_DIR)/timing_eco/inputs.sha256: $(RESTART_TIMING_ECO_INPUTS) restart-stamps
	$(call stamp,$(RESTART_TIMING_ECO_INPUTS))
$(RESTART_DIR)/rules/pad_cuts.sha256: $(RESTART_PAD_GDS) scripts/restart/pad_cuts.py restart-stamps
	$(call stamp,$(RESTART_PAD_GDS) scripts/restart/pad_cuts.py,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')
$(RESTART_DIR)/rules/inputs.sha256: $(RESTART_RULES_INPUTS) restart-stamps
	$(call stamp,$(RESTART_RULES_INPUTS))
$(RESTART_DIR)/skew/inputs.sha256: $(RESTART_SKEW_INPUTS) restart-stamps
	$(call stamp,$(RESTART_SKEW_INPUTS))
$(RESTART_DIR)/final/inputs.sha256: $(RESTART_FINAL_INPUTS) restart-stamps
	$(call stamp,$(RESTART_FINAL_INPUTS))

# $(1), where given, is a setting for the stage's session.
define restart_stage
	@echo "restart $(notdir $(@D)): log in $(@D)/$(notdir $(@D)).log"
	@start=$$(date +%s); \
	$(1) $(RESTART_RUN) flow/zionsville/restart_$(notdir $(@D)).tcl > $(@D)/$(notdir $(@D)).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/$(notdir $(@D)).log | tail -5; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/metrics.txt
endef

$(RESTART_DIR)/patch/patch.odb: $(RESTART_DIR)/patch/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/route/route.odb: $(RESTART_DIR)/route/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/repair/repair.odb: $(RESTART_DIR)/repair/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/hold/hold.odb: $(RESTART_DIR)/hold/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/close/close.odb: $(RESTART_DIR)/close/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/slew/slew.odb: $(RESTART_DIR)/slew/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/clock/clock.odb: $(RESTART_DIR)/clock/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/timing_eco/timing_eco.odb: $(RESTART_DIR)/timing_eco/inputs.sha256
	$(restart_stage)
$(RESTART_PAD_CUTS): $(RESTART_DIR)/rules/pad_cuts.sha256
	$(PYTHON_EXE) scripts/restart/pad_cuts.py --gds $(RESTART_PAD_GDS) --out $@
$(RESTART_DIR)/rules/rules.odb: $(RESTART_DIR)/rules/inputs.sha256
	$(call restart_stage,RESTART_PAD_CUTS=$(RESTART_PAD_CUTS))
$(RESTART_DIR)/skew/verdict.txt: $(RESTART_DIR)/skew/inputs.sha256
	$(restart_stage)
$(RESTART_DIR)/final/final.odb: $(RESTART_DIR)/final/inputs.sha256
	$(restart_stage)

# SKEW STAGE FAULT CASE
# The skew stage judged on the round's own clock database with its limit
# lowered to 0.5 ns, below release 1.0.3's 0.557 ns at slow, must write a
# skew miss to its verdict, in a scratch folder of its own.
.PHONY: restart-skew-fault
restart-skew-fault: $(RESTART_DIR)/rules/rules.odb
	rm -rf $(RESTART_DIR)/skew_fault
	mkdir -p $(RESTART_DIR)/skew_fault/rules
	ln -s $(abspath $<) $(RESTART_DIR)/skew_fault/rules/rules.odb
	@RESTART_DIR=$(RESTART_DIR)/skew_fault RESTART_SKEW_LIMIT=0.5 $(OPENROAD) flow/zionsville/restart_skew.tcl \
	    > $(RESTART_DIR)/skew_fault/skew.log 2>&1 \
	    || { echo "restart-skew-fault FAIL: the skew stage stopped"; tail -3 $(RESTART_DIR)/skew_fault/skew.log; exit 1; }
	@grep "^restart skew func slow" $(RESTART_DIR)/skew_fault/skew.log
	@grep -q "^MISS func slow skew [0-9.]* ns over 0.500 ns$$" $(RESTART_DIR)/skew_fault/skew/verdict.txt \
	    || { echo "restart-skew-fault FAIL: no skew miss at slow in the verdict"; exit 1; }
	@echo "restart-skew-fault PASS: the skew stage writes a miss when skew at slow is over its limit"

# GDS AND NETLIST
# The GDS steps of mk/gds.mk, run again with the round's database and folders.
# The second make names this GDS as its GDS_OUT, so it takes gds.mk's rule.
ifneq ($(GDS_OUT),$(RESTART_DIR)/final/final.gds)
$(RESTART_DIR)/final/final.gds: $(RESTART_DIR)/final/final.odb
	$(MAKE) --no-print-directory gds GDS_ODB=$< GDS_OUT=$@ GDS_WORK=$(RESTART_DIR)/gds
endif

$(RESTART_DIR)/final/final.v: $(RESTART_DIR)/final/final.odb scripts/write_netlist.tcl
	FLOW_NETLIST_DB=$< FLOW_NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; exit 1; }

# Utilisation, keep-outs, pads, macros, the eight chains and the wire layers
restart-floorplan-check: $(RESTART_DIR)/final/final.odb
	FLOW_CHECK_DB=$< $(FLOW_CHECK)

# FROZEN TABLE
# Writes signoff/zionsville_restart_frozen.toml from the round's change
# lists; the file is committed with the round that made it.
.PHONY: restart-frozen
restart-frozen: $(RESTART_DIR)/rules/rules.odb scripts/restart/frozen_table.py
	python3 scripts/restart/frozen_table.py --patch $(RESTART_DIR)/patch/changes.txt \
	    --repair $(RESTART_DIR)/repair/changes.txt $(RESTART_DIR)/hold/changes.txt $(RESTART_DIR)/close/changes.txt \
	    $(RESTART_DIR)/slew/changes.txt $(RESTART_DIR)/clock/changes.txt $(RESTART_DIR)/timing_eco/changes.txt \
	    $(RESTART_DIR)/rules/changes.txt --out signoff/zionsville_restart_frozen.toml

# PICTURES
# The routed GDS of the release, and its cells with the patch in red.
.PHONY: restart-pictures
restart-pictures: $(RESTART_DIR)/final/final.gds $(RESTART_DIR)/final/final.odb
	$(PYTHON_EXE) scripts/layout_render.py $(RESTART_DIR)/final/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp runs/routed.png 800
	PATCH_DB=$(RESTART_DIR)/final/final.odb PATCH_BOXES=$(RESTART_DIR)/final/patch_boxes.txt \
	    PATCH_CHANGES="$(RESTART_DIR)/patch/changes.txt $(RESTART_DIR)/repair/changes.txt $(RESTART_DIR)/hold/changes.txt $(RESTART_DIR)/close/changes.txt $(RESTART_DIR)/slew/changes.txt $(RESTART_DIR)/clock/changes.txt $(RESTART_DIR)/timing_eco/changes.txt $(RESTART_DIR)/rules/changes.txt" \
	    $(OPENROAD) scripts/restart/patch_boxes.tcl
	$(PYTHON_EXE) scripts/restart/patch_picture.py $(RESTART_DIR)/final/patch_boxes.txt runs/patch-1.1.2.png
