# HAND-OFF VIEWS
# Written from the final database, one OpenROAD session for each corner and
# mode, so that no view sees the constraints or parasitics of another.
# HANDOFF_PARASITICS=placement times the Liberty views on placement estimates
# instead of the SPEF, for trials on an unrouted database.
HANDOFF_ODB ?= $(FLOW_DIR)/final/final.odb
HANDOFF_GDS ?= $(FLOW_DIR)/final/final.gds
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_PARASITICS ?= spef
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPT := flow/zionsville/handoff.tcl $(FLOW_LIB)

HANDOFF_LAYOUT := $(HANDOFF_DIR)/zionsville.gds
HANDOFF_LEF := $(HANDOFF_DIR)/zionsville.lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/zionsville.v $(HANDOFF_DIR)/zionsville_pg.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/zionsville_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/zionsville_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(FLOW_MODES),$(HANDOFF_DIR)/zionsville_$(mode).sdc)

HANDOFF_VIEWS := $(HANDOFF_LAYOUT) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)

.PHONY: handoff handoff-views handoff-check handoff-check-faults handoff-stamps pinout
handoff: handoff-check
	@ls -l $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)

# STAMPS
# The database is hashed once, and every view's stamp hashes that hash with
# its own inputs.
HANDOFF_STAMP_DATABASE := $(HANDOFF_WORK)/database.sha256
HANDOFF_STAMPS_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_$(corner).sha256)
HANDOFF_STAMPS_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty_$(corner).sha256)
HANDOFF_STAMPS_SDC := $(foreach mode,$(FLOW_MODES),$(HANDOFF_WORK)/sdc_$(mode).sha256)

handoff-stamps:

$(HANDOFF_STAMP_DATABASE): $(HANDOFF_ODB) handoff-stamps
	$(call stamp,$(HANDOFF_ODB))
$(HANDOFF_WORK)/gds.sha256: $(HANDOFF_GDS) handoff-stamps
	$(call stamp,$(HANDOFF_GDS))
$(HANDOFF_WORK)/lef.sha256 $(HANDOFF_WORK)/netlist.sha256: $(HANDOFF_STAMP_DATABASE) $(HANDOFF_SCRIPT) handoff-stamps
	$(call stamp,$(filter-out handoff-stamps,$^))
$(HANDOFF_STAMPS_SPEF): $(HANDOFF_WORK)/spef_%.sha256: $(HANDOFF_STAMP_DATABASE) $(HANDOFF_SCRIPT) \
        $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules handoff-stamps
	$(call stamp,$(filter-out handoff-stamps,$^))
$(HANDOFF_STAMPS_LIBERTY): $(HANDOFF_WORK)/liberty_%.sha256: $(HANDOFF_STAMP_DATABASE) $(HANDOFF_SCRIPT) flow/zionsville/func.sdc \
        $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/zionsville_%.spef) handoff-stamps
	$(call stamp,$(filter-out handoff-stamps,$^),echo parasitics $(HANDOFF_PARASITICS))
$(HANDOFF_STAMPS_SDC): $(HANDOFF_WORK)/sdc_%.sha256: $(HANDOFF_STAMP_DATABASE) $(HANDOFF_SCRIPT) \
        $(addprefix flow/zionsville/,$(addsuffix .sdc,$(FLOW_MODES))) handoff-stamps
	$(call stamp,$(filter-out handoff-stamps,$^))

# VIEWS
# $(1) names the view and $(2) sets its corner or mode.
define handoff_view
	@echo "handoff $(notdir $@): log in $(HANDOFF_WORK)/$(notdir $@).log"
	@start=$$(date +%s); \
	HANDOFF_VIEW=$(1) $(2) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	    $(OPENROAD) flow/zionsville/handoff.tcl > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/$(notdir $@).log | tail -5; exit 1; }; \
	echo "handoff $(notdir $@): $$(( $$(date +%s) - start )) s"
endef

# The GDS is the final stage's, with seal ring and fill.
$(HANDOFF_LAYOUT): $(HANDOFF_WORK)/gds.sha256
	cp $(HANDOFF_GDS) $@.tmp
	mv $@.tmp $@

$(HANDOFF_LEF): $(HANDOFF_WORK)/lef.sha256
	$(call handoff_view,lef)
$(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/netlist.sha256
	$(call handoff_view,netlist)
$(HANDOFF_SPEF): $(HANDOFF_DIR)/zionsville_%.spef: $(HANDOFF_WORK)/spef_%.sha256
	$(call handoff_view,spef,HANDOFF_CORNER=$*)
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/zionsville_%.lib: $(HANDOFF_WORK)/liberty_%.sha256
	$(call handoff_view,liberty,HANDOFF_CORNER=$*)
$(HANDOFF_SDC): $(HANDOFF_DIR)/zionsville_%.sdc: $(HANDOFF_WORK)/sdc_%.sha256
	$(call handoff_view,sdc,HANDOFF_MODE=$*)

# READ-BACK
# Each view is read once in a fresh session, as its user's tool would read it,
# and prints a PASS or FAIL line. A session that ends without PASS fails.
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_CHECK = $(OPENROAD) scripts/handoff_check.tcl
HANDOFF_GDS_CHECK = taskset -c $(FLOW_CPUS) $(PYTHON_EXE) scripts/handoff_gds_check.py --gds $(1) --lef $(2)
HANDOFF_NETLIST_CHECK = env HANDOFF_CHECK=$(1) HANDOFF_NETLIST=$(2) HANDOFF_LEF=$(3) $(HANDOFF_CHECK)
HANDOFF_LIBERTY_CHECK = env HANDOFF_CHECK=liberty HANDOFF_CORNER=$(1) HANDOFF_LIBERTY=$(2) HANDOFF_LEF=$(3) $(HANDOFF_CHECK)
HANDOFF_SDC_CHECK = env HANDOFF_CHECK=sdc HANDOFF_NETLIST=$(1) HANDOFF_SDC=$(2) $(HANDOFF_CHECK)
HANDOFF_SPEF_CHECK = env HANDOFF_CHECK=spef HANDOFF_NETLIST=$(1) HANDOFF_SPEF=$(2) $(HANDOFF_CHECK)
HANDOFF_PINOUT = env PINOUT_ODB=$(1) PINOUT_OUT=$(2) $(OPENROAD) scripts/pinout.tcl

# read_back NAME COMMAND: runs COMMAND with its log in NAME.log and sets
# result (PASS or FAIL), verdict and seconds.
HANDOFF_READ_BACK = read_back() { name=$$1; shift; start=$$(date +%s); log=$(HANDOFF_CHECKS)/$$name.log; \
	"$$@" > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^(PASS|FAIL) ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]; then result=PASS; else result=FAIL; \
	    [ "$${verdict%% *}" = FAIL ] || verdict="FAIL $$name: exit $$status, last verdict '$$verdict'"; fi; }

handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS); failed=0; $(HANDOFF_READ_BACK); \
	check() { read_back "$$@"; echo "$$verdict ($$seconds s)"; \
	    if [ $$result = FAIL ]; then grep -A5 '^FAIL' $$log | tail -n +2; echo "       log: $$log"; failed=1; fi; }; \
	check gds $(call HANDOFF_GDS_CHECK,$(HANDOFF_LAYOUT),$(HANDOFF_LEF)); \
	check netlist $(call HANDOFF_NETLIST_CHECK,netlist,$(HANDOFF_DIR)/zionsville.v,$(HANDOFF_LEF)); \
	check netlist_pg $(call HANDOFF_NETLIST_CHECK,netlist_pg,$(HANDOFF_DIR)/zionsville_pg.v,$(HANDOFF_LEF)); \
	for corner in $(HANDOFF_CORNERS); do \
	    check liberty_$$corner $(call HANDOFF_LIBERTY_CHECK,$$corner,$(HANDOFF_DIR)/zionsville_$$corner.lib,$(HANDOFF_LEF)); \
	    check spef_$$corner $(call HANDOFF_SPEF_CHECK,$(HANDOFF_DIR)/zionsville.v,$(HANDOFF_DIR)/zionsville_$$corner.spef); \
	done; \
	for mode in $(FLOW_MODES); do \
	    check sdc_$$mode $(call HANDOFF_SDC_CHECK,$(HANDOFF_DIR)/zionsville.v,$(HANDOFF_DIR)/zionsville_$$mode.sdc); \
	done; \
	exit $$failed

# FAULTS
# Each read-back and the pinout must fail on a spoiled copy of its view: a
# GDS cut short, a LEF pin moved 35 um and one left out, a cell of each
# netlist renamed, a Liberty file cut short, an SDC naming a port that does
# not exist, a SPEF without its first net, and two pads swapped.
handoff-check-faults: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF_FAULTS); missed=0; $(HANDOFF_READ_BACK); \
	fault() { read_back fault_$$1 "$${@:2}"; \
	    if [ $$result = FAIL ]; then echo "$$1: caught, $$verdict"; grep -A2 '^FAIL' $$log | tail -n +2; \
	    else echo "$$1: NOT CAUGHT, $$verdict"; missed=1; fi; }; \
	head -c 3000000 $(HANDOFF_LAYOUT) > $(HANDOFF_FAULTS)/cut.gds; \
	awk '!moved && $$1 == "RECT" {$$3 += 35; $$5 += 35; moved = 1} {print}' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/pin_moved.lef; \
	awk '/^  PIN / && !seen {skip = 1; seen = 1} !skip {print} skip && /^  END / {skip = 0}' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/pin_missing.lef; \
	sed -E '0,/^( +)sg13g2_([a-z0-9_]+) /s//\1sg13g2_\2_renamed /' $(HANDOFF_DIR)/zionsville.v > $(HANDOFF_FAULTS)/cell_renamed.v; \
	sed -E '0,/^( +)sg13g2_([a-z0-9_]+) /s//\1sg13g2_\2_renamed /' $(HANDOFF_DIR)/zionsville_pg.v > $(HANDOFF_FAULTS)/cell_renamed_pg.v; \
	head -c 20000 $(HANDOFF_DIR)/zionsville_slow.lib > $(HANDOFF_FAULTS)/cut.lib; \
	{ cat $(HANDOFF_DIR)/zionsville_func.sdc; echo 'set_input_delay -clock clk_core 1.0 [get_ports vid_alpha]'; } > $(HANDOFF_FAULTS)/unknown_port.sdc; \
	awk '/^\*D_NET/ && !seen {skip = 1; seen = 1} !skip {print} skip && /^\*END/ {skip = 0}' $(HANDOFF_DIR)/zionsville_slow.spef > $(HANDOFF_FAULTS)/net_missing.spef; \
	PINOUT_ODB=$(HANDOFF_ODB) PINOUT_FAULT_ODB=$(HANDOFF_FAULTS)/pads_swapped.odb \
	    $(OPENROAD) tests/cases/handoff/pads_swapped.tcl > $(HANDOFF_FAULTS)/pads_swapped.log 2>&1 \
	    || { echo "pinout_pads: no spoiled database, log in $(HANDOFF_FAULTS)/pads_swapped.log"; exit 1; }; \
	fault gds_cut $(call HANDOFF_GDS_CHECK,$(HANDOFF_FAULTS)/cut.gds,$(HANDOFF_LEF)); \
	fault lef_pin_moved $(call HANDOFF_GDS_CHECK,$(HANDOFF_LAYOUT),$(HANDOFF_FAULTS)/pin_moved.lef); \
	fault lef_pin_missing $(call HANDOFF_NETLIST_CHECK,netlist,$(HANDOFF_DIR)/zionsville.v,$(HANDOFF_FAULTS)/pin_missing.lef); \
	fault netlist_cell $(call HANDOFF_NETLIST_CHECK,netlist,$(HANDOFF_FAULTS)/cell_renamed.v,$(HANDOFF_LEF)); \
	fault netlist_pg_cell $(call HANDOFF_NETLIST_CHECK,netlist_pg,$(HANDOFF_FAULTS)/cell_renamed_pg.v,$(HANDOFF_LEF)); \
	fault liberty_cut $(call HANDOFF_LIBERTY_CHECK,slow,$(HANDOFF_FAULTS)/cut.lib,$(HANDOFF_LEF)); \
	fault sdc_port $(call HANDOFF_SDC_CHECK,$(HANDOFF_DIR)/zionsville.v,$(HANDOFF_FAULTS)/unknown_port.sdc); \
	fault spef_net $(call HANDOFF_SPEF_CHECK,$(HANDOFF_DIR)/zionsville.v,$(HANDOFF_FAULTS)/net_missing.spef); \
	fault pinout_pads $(call HANDOFF_PINOUT,$(HANDOFF_FAULTS)/pads_swapped.odb,$(HANDOFF_FAULTS)/pinout.rst); \
	rm -f $(HANDOFF_FAULTS)/pads_swapped.odb; \
	exit $$missed

# PINOUT
# doc/pinout.rst is generated from the final database and committed.
PINOUT_ODB ?= $(HANDOFF_ODB)
PINOUT_OUT ?= doc/pinout.rst

pinout: $(PINOUT_ODB)
	@mkdir -p $(HANDOFF_WORK)
	@$(call HANDOFF_PINOUT,$(PINOUT_ODB),$(PINOUT_OUT)) > $(HANDOFF_WORK)/pinout.log 2>&1; status=$$?; \
	grep -A20 -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/pinout.log; \
	[ $$status -eq 0 ] && grep -q '^PASS ' $(HANDOFF_WORK)/pinout.log || { echo "pinout: failed, log in $(HANDOFF_WORK)/pinout.log"; exit 1; }
