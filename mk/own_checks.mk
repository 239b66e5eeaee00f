# OWN CHECKS
# The targets that signoff does not measure: reset X, scan shift, supply EM,
# IR at 1.25 times the workload's power, clock insertion, skew and trunk width.
# Each prints a PASS or FAIL line and fails the target on FAIL.

OWN_DIR := $(BUILD)/own_checks
OWN_CASES := tests/cases/own_checks
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_CELLS := $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(OWN_KIT)/sg13g2_io/verilog/sg13g2_io.v tests/reset_x/layout_cells.v
OWN_SRAMS := $(addprefix $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v \
	1024x64_c2_bm_bist.v 256x32_c2_bm_bist.v)
OWN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_IVERILOG := iverilog -g2012 -DFUNCTIONAL
OWN_DEFINES ?=

# Icarus says "sorry" for every ifnone path in the kit's cell models; they
# are timing only and ignored, so the lines go to the log.
define own_compile
	mkdir -p $(dir $(1))
	$(OWN_IVERILOG) $(OWN_DEFINES) -o $(1) -s $(2) $(3) > $(1).log 2>&1 || { grep -v 'sorry: ifnone' $(1).log | head -20; exit 1; }
endef

.PHONY: own-checks own-checks-selftest reset-x scan-shift em-check ir-check supply-checks supply-reports clock-check \
	own-checks-database

own-checks: reset-x scan-shift supply-checks clock-check

# RESET X
# On the RTL by default, or on NETLIST=path with the kit's cell models.
# Every mode's static pins are run: func, shift, capture and bist. Shift
# judges tx_d after RESET_X_FLUSH cycles of known bits on vid_g, which must be
# at least the longest chain. The RTL has no chains, so there tx_d is judged
# on the RTL's own behaviour. RESET_X_DIR and RESET_X_RTL let the self-test
# run a mutated copy of the RTL in a folder of its own.
RESET_X_MODES ?= func shift capture bist
RESET_X_FLUSH ?= 2048
RESET_X_DIR ?= $(OWN_DIR)/reset_x
RESET_X_RTL ?= $(OWN_RTL)
NETLIST ?=

reset-x:
	$(call own_compile,$(RESET_X_DIR)/sim.vvp,reset_x_tb,tests/reset_x/reset_x_tb.v \
		$(if $(NETLIST),$(NETLIST),$(RESET_X_RTL)) $(OWN_SRAMS) $(OWN_CELLS))
	@echo "reset_x: $(if $(NETLIST),netlist $(NETLIST),RTL $(if $(filter-out $(OWN_RTL),$(RESET_X_RTL)),of design.json but $(filter-out $(OWN_RTL),$(RESET_X_RTL)),of design.json))"
	@status=0; for mode in $(RESET_X_MODES); do \
		vvp -n $(RESET_X_DIR)/sim.vvp +mode=$$mode +flush_cycles=$(RESET_X_FLUSH) > $(RESET_X_DIR)/$$mode.log 2>&1 || status=1; \
		grep '^reset_x' $(RESET_X_DIR)/$$mode.log || { echo "reset_x FAIL $$mode: no verdict"; status=1; }; \
	done; exit $$status

# The shift rule on a stitched stand-in, which must pass as it stands and
# fail with tx_en straight from its register or with a flush shorter than
# its chains. The self-test below runs it first. Capture alone must then
# fail on the RTL mutant below and on the stand-in top whose tx_d[0] leaves
# reset at 1.
OWN_RESET_X_CHAINS = $(MAKE) --no-print-directory reset-x NETLIST=$(OWN_CASES)/reset_x_chains.v

.PHONY: reset-x-selftest
own-checks-selftest: reset-x-selftest

reset-x-selftest:
	mkdir -p $(OWN_DIR)/selftest
	@surprises=0; $(OWN_EXPECT); \
	expect pass reset_x_chains $(OWN_RESET_X_CHAINS); \
	expect fail reset_x_ungated $(OWN_RESET_X_CHAINS) OWN_DEFINES=-DRESET_X_UNGATED; \
	expect fail reset_x_short_flush $(OWN_RESET_X_CHAINS) RESET_X_FLUSH=16; \
	rm -rf $(RESET_X_MUTANT) && mkdir -p $(RESET_X_MUTANT) && cp $(OWN_RTL) $(RESET_X_MUTANT)/ && \
		sed -i 's/assign rst_core_n = test_mode ? rst_n_pad : core_sync_n;/assign rst_core_n = test_mode ? 1'"'"'b1 : core_sync_n;/' \
		$(RESET_X_MUTANT)/clock_reset.v; \
	if [ ! -f $(RESET_X_MUTANT)/clock_reset.v ] || cmp -s rtl/clock_reset.v $(RESET_X_MUTANT)/clock_reset.v; then \
		echo "WRONG: the capture mutant did not apply"; surprises=$$((surprises + 1)); fi; \
	expect fail reset_x_capture_unreset $(MAKE) --no-print-directory reset-x RESET_X_MODES=capture \
		RESET_X_DIR=$(RESET_X_MUTANT) RESET_X_RTL="$(addprefix $(RESET_X_MUTANT)/,$(notdir $(OWN_RTL)))"; \
	expect fail reset_x_capture_busy $(MAKE) --no-print-directory reset-x RESET_X_MODES=capture \
		NETLIST=$(OWN_CASES)/reset_x_top.v OWN_DEFINES=-DRESET_X_BUSY; \
	for name in reset_x_capture_unreset reset_x_capture_busy; do \
		grep -q '^reset_x FAIL capture: ' $(OWN_DIR)/selftest/$$name.log || { echo "WRONG: $$name has no capture verdict"; surprises=$$((surprises + 1)); }; \
	done; \
	echo "reset X self-test: $$surprises surprises"; test $$surprises -eq 0

# RESET X IN CI
# The four-state check on the RTL of release 1.0.3 (design.json) and on the
# ECO's (eco/restart/design.json). The benches run in Verilator, which has
# two states and starts every register at 0, so an output register that has
# lost its reset reads 0 there and passes; here it reads X until the first
# clock after reset. The ECO's RTL with tests/cases/mutants/
# core_bist_done_unreset.sed (bist_done's output register without its reset
# value) must fail func and bist; in shift and capture the test-mode gate
# holds bist_done at 0, so those two pass.
RESET_X_CI_DIR := $(OWN_DIR)/reset_x_ci
RESET_X_RESTART_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/restart/design.json"))["files"]))')
RESET_X_CI_MUTANT := eco/restart/rtl/zionsville_core.v
RESET_X_CI_EDIT := tests/cases/mutants/core_bist_done_unreset.sed

.PHONY: ci-reset-x
ci-reset-x:
	@mkdir -p $(OWN_DIR)/selftest $(RESET_X_CI_DIR)/mutant
	@$(MAKE) --no-print-directory reset-x RESET_X_DIR=$(RESET_X_CI_DIR)/base > $(RESET_X_CI_DIR)/base.log 2>&1; \
	base=$$?; grep '^reset_x' $(RESET_X_CI_DIR)/base.log; \
	$(MAKE) --no-print-directory reset-x RESET_X_DIR=$(RESET_X_CI_DIR)/restart RESET_X_RTL="$(RESET_X_RESTART_RTL)" \
		> $(RESET_X_CI_DIR)/restart.log 2>&1; \
	restart=$$?; grep '^reset_x' $(RESET_X_CI_DIR)/restart.log; \
	sed -f $(RESET_X_CI_EDIT) $(RESET_X_CI_MUTANT) > $(RESET_X_CI_DIR)/mutant/$(notdir $(RESET_X_CI_MUTANT)); \
	surprises=0; $(OWN_EXPECT); \
	if cmp -s $(RESET_X_CI_MUTANT) $(RESET_X_CI_DIR)/mutant/$(notdir $(RESET_X_CI_MUTANT)); then \
		echo "WRONG: $(RESET_X_CI_EDIT) did not apply"; surprises=$$((surprises + 1)); fi; \
	expect fail reset_x_bist_done_unreset $(MAKE) --no-print-directory reset-x RESET_X_DIR=$(RESET_X_CI_DIR)/mutant \
		RESET_X_RTL="$(subst $(RESET_X_CI_MUTANT),$(RESET_X_CI_DIR)/mutant/$(notdir $(RESET_X_CI_MUTANT)),$(RESET_X_RESTART_RTL))"; \
	for mode in func bist; do \
		grep -q "^reset_x FAIL $$mode: " $(OWN_DIR)/selftest/reset_x_bist_done_unreset.log \
			&& grep -q "^reset_x $$mode: outputs unknown at some sample: bist_done$$" $(OWN_DIR)/selftest/reset_x_bist_done_unreset.log \
			|| { echo "WRONG: the unreset bist_done register is not caught in $$mode"; surprises=$$((surprises + 1)); }; \
	done; \
	if [ $$base -eq 0 ] && [ $$restart -eq 0 ] && [ $$surprises -eq 0 ]; then echo "ci-reset-x PASS"; \
	else echo "ci-reset-x FAIL: release 1.0.3 RTL rc $$base, ECO RTL rc $$restart, $$surprises surprises"; exit 1; fi

# Capture mutant: in test mode the core domain's reset no longer comes from
# rst_n, so capture starts with the transmit registers unknown.
RESET_X_MUTANT = $(OWN_DIR)/reset_x_capture_mutant

# SCAN SHIFT
# NETLIST must be a stitched netlist. The kit's flops and lockup latch are
# renamed to the delayed models of tests/scan_shift/shift_cells.v in a copy.
SCAN_MAX_LENGTH ?= 2048
SCAN_PATTERN_BITS ?= 256
OWN_SEQUENTIAL := sdfrbpq|sdfrbp|dfrbpq|dfrbp|dllrq

scan-shift:
	@test -n "$(NETLIST)" || { echo "scan_shift FAIL: give NETLIST=<stitched netlist>"; exit 1; }
	@test -r "$(NETLIST)" || { echo "scan_shift FAIL: cannot read $(NETLIST)"; exit 1; }
	mkdir -p $(OWN_DIR)/scan_shift
	sed -E 's/\bsg13g2_($(OWN_SEQUENTIAL))_[0-9]+\b/shift_model_\1/g' $(NETLIST) > $(OWN_DIR)/scan_shift/netlist.v
	@! grep -Eo '\bsg13g2_(sdf|df|dl)[a-z]*_[0-9]+\b' $(OWN_DIR)/scan_shift/netlist.v | sort -u | sed 's/^/scan_shift FAIL: no delayed model for /' | grep .
	$(call own_compile,$(OWN_DIR)/scan_shift/sim.vvp,scan_shift_tb,tests/scan_shift/scan_shift_tb.v \
		tests/scan_shift/shift_cells.v $(OWN_DIR)/scan_shift/netlist.v $(OWN_SRAMS) $(OWN_CELLS))
	@vvp -n $(OWN_DIR)/scan_shift/sim.vvp +max_length=$(SCAN_MAX_LENGTH) +pattern_bits=$(SCAN_PATTERN_BITS) \
		> $(OWN_DIR)/scan_shift/run.log 2>&1; status=$$?; \
	grep '^scan_shift' $(OWN_DIR)/scan_shift/run.log || { echo "scan_shift FAIL: no verdict"; status=1; }; exit $$status

# SUPPLY EM AND IR
# From a signoff run of the final database: its ir folder and report.json.
# WORKLOAD names the run in the verdicts: peak for the main configuration,
# bist for the power and ir run of zionsville_bist.toml. With
# SUPPLY_REPORT_DIR set, each check also writes its report there.
SIGNOFF_OUT ?= $(BUILD)/signoff/zionsville
SIGNOFF_BIST_OUT ?= $(BUILD)/signoff/zionsville-bist
FINAL_ODB ?= $(BUILD)/zionsville/final/final.odb
WORKLOAD ?= peak
SUPPLY_REPORT_DIR ?=
SUPPLY_REPORTS ?= $(BUILD)/supply_reports

em-check:
	@test -r "$(FINAL_ODB)" || { echo "em_check FAIL ($(WORKLOAD)): cannot read $(FINAL_ODB)"; exit 1; }
	mkdir -p $(OWN_DIR)/em
	SUPPLY_ODB=$(FINAL_ODB) SUPPLY_OUT=$(OWN_DIR)/em/supply.txt \
		openroad -no_init -exit -threads 1 scripts/own/supply_geometry.tcl > $(OWN_DIR)/em/supply.log 2>&1 \
		|| { tail -5 $(OWN_DIR)/em/supply.log; echo "em_check FAIL ($(WORKLOAD)): no supply shapes from $(FINAL_ODB)"; exit 1; }
	python3 scripts/own/em_check.py $(SIGNOFF_OUT)/ir --geometry $(OWN_DIR)/em/supply.txt --workload $(WORKLOAD) \
		$(if $(SUPPLY_REPORT_DIR),--report $(SUPPLY_REPORT_DIR)/em_$(WORKLOAD).rst)

ir-check:
	python3 scripts/own/ir_check.py $(SIGNOFF_OUT)/report.json --workload $(WORKLOAD) \
		$(if $(SUPPLY_REPORT_DIR),--report $(SUPPLY_REPORT_DIR)/ir_$(WORKLOAD).rst --pads $(SUPPLY_REPORT_DIR)/pads.txt)

# Both workloads, one after the other, as they share the geometry file. A
# missing BIST run fails its checks like any other unreadable input.
supply-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k em-check ir-check WORKLOAD=peak SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k em-check ir-check WORKLOAD=bist SIGNOFF_OUT=$(SIGNOFF_BIST_OUT) || status=1; \
	exit $$status

# The same checks, each writing ir_WORKLOAD.rst and em_WORKLOAD.rst into
# SUPPLY_REPORTS beside the pads they name. Without the pads the IR checks
# fail, and the EM reports are still written.
supply-reports:
	mkdir -p $(SUPPLY_REPORTS)
	rm -f $(SUPPLY_REPORTS)/*.rst $(SUPPLY_REPORTS)/pads.txt
	@status=0; \
	SUPPLY_ODB=$(FINAL_ODB) SUPPLY_OUT=$(SUPPLY_REPORTS)/pads.txt \
		openroad -no_init -exit -threads 1 scripts/own/supply_pads.tcl > $(SUPPLY_REPORTS)/pads.log 2>&1 \
		|| { tail -5 $(SUPPLY_REPORTS)/pads.log; echo "supply_pads FAIL: no supply pads from $(FINAL_ODB)"; \
		rm -f $(SUPPLY_REPORTS)/pads.txt; status=1; }; \
	$(MAKE) --no-print-directory supply-checks SUPPLY_REPORT_DIR=$(SUPPLY_REPORTS) || status=1; \
	exit $$status

# CLOCK TREE
# One session for each mode and corner, with signoff's parasitics of that
# corner when a signoff run has written them. The trunk is walked once.
CLOCK_MODES ?= func bist
CLOCK_SDC_DIR ?= flow/zionsville
CLOCK_CORNERS := slow typ fast
CLOCK_SPEF_slow ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_typ ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
CLOCK_SPEF_fast ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

clock-check:
	mkdir -p $(OWN_DIR)/clock
	@status=0; parts="timing trunk"; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		case $$corner in slow) spef=$(CLOCK_SPEF_slow);; typ) spef=$(CLOCK_SPEF_typ);; fast) spef=$(CLOCK_SPEF_fast);; esac; \
		[ -r "$$spef" ] || spef=; \
		CLOCK_ODB=$(FINAL_ODB) CLOCK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_CORNER=$$corner CLOCK_PARTS="$$parts" CLOCK_SPEF=$$spef \
			openroad -no_init -exit -threads 1 scripts/own/clock_check.tcl > $(OWN_DIR)/clock/$$mode.$$corner.log 2>&1 || status=1; \
		echo "== $$mode $$corner"; \
		grep '^clock_check' $(OWN_DIR)/clock/$$mode.$$corner.log || { echo "clock_check FAIL: no verdict"; status=1; }; \
		parts=timing; \
	done; done; exit $$status

# SELF-TEST
# Every check on its good and bad inputs: a good input must pass and a bad one
# must fail, with its FAIL line shown.
OWN_TREE := $(OWN_DIR)/clock_tree
OWN_TREE_BUILD := CLOCK_TREE_OUT=$(OWN_TREE) THREADS=4 openroad -no_init -exit -threads 4 scripts/own/clock_tree_database.tcl

# A small routed database with a clock pad, a trunk, a gated group, an SRAM
# and a power grid, to run the clock and EM checks on.
own-checks-database: $(OWN_TREE)/routed.odb $(OWN_TREE)/routed_narrow.odb

$(OWN_TREE)/placed.odb: scripts/own/clock_tree_database.tcl
	mkdir -p $(@D)
	CLOCK_TREE_STAGE=place $(OWN_TREE_BUILD) > $(@D)/place.log 2>&1 || { tail -5 $(@D)/place.log; exit 1; }

$(OWN_TREE)/routed.odb: $(OWN_TREE)/placed.odb
	CLOCK_TREE_STAGE=route CLOCK_TREE_RULE=trunk $(OWN_TREE_BUILD) > $(@D)/route.log 2>&1 || { tail -5 $(@D)/route.log; exit 1; }

$(OWN_TREE)/routed_narrow.odb: $(OWN_TREE)/placed.odb
	CLOCK_TREE_STAGE=route CLOCK_TREE_RULE=none $(OWN_TREE_BUILD) > $(@D)/route_narrow.log 2>&1 || { tail -5 $(@D)/route_narrow.log; exit 1; }

# expect pass|fail NAME COMMAND: runs COMMAND, shows its verdict, and counts a surprise
OWN_EXPECT = expect() { want=$$1; name=$$2; shift 2; "$$@" > $(OWN_DIR)/selftest/$$name.log 2>&1; got=$$?; \
	verdict=$$(grep -m 1 -E '^[a-z_]+ FAIL' $(OWN_DIR)/selftest/$$name.log || grep -E '^[a-z_]+ PASS' $(OWN_DIR)/selftest/$$name.log | tail -n 1); \
	if { [ $$want = pass ] && [ $$got -eq 0 ]; } || { [ $$want = fail ] && [ $$got -ne 0 ]; }; then \
		printf 'as expected (%s) %-22s %s\n' $$want $$name "$$verdict"; \
	else printf 'WRONG (expected %s) %-22s %s\n' $$want $$name "$$verdict"; surprises=$$((surprises + 1)); fi; }

OWN_CLOCK := $(MAKE) --no-print-directory clock-check CLOCK_SDC_DIR=$(OWN_CASES) SIGNOFF_OUT=$(OWN_TREE)/signoff
OWN_RESET_X := $(MAKE) --no-print-directory reset-x NETLIST=$(OWN_CASES)/reset_x_top.v

own-checks-selftest: own-checks-database
	mkdir -p $(OWN_DIR)/selftest
	@surprises=0; $(OWN_EXPECT); \
	expect pass ir_pass python3 scripts/own/ir_check.py $(OWN_CASES)/ir_pass.json; \
	expect fail ir_over python3 scripts/own/ir_check.py $(OWN_CASES)/ir_over.json; \
	expect fail ir_missing_rail python3 scripts/own/ir_check.py $(OWN_CASES)/ir_missing_rail.json; \
	expect fail ir_not_run python3 scripts/own/ir_check.py $(OWN_CASES)/ir_not_run.json; \
	expect fail ir_unreadable python3 scripts/own/ir_check.py $(OWN_CASES)/ir_unreadable.json; \
	expect fail ir_no_report python3 scripts/own/ir_check.py $(OWN_CASES)/absent.json; \
	for case in pass over unreadable missing_net unknown_layer; do \
		want=fail; [ $$case = pass ] && want=pass; \
		expect $$want em_$$case python3 scripts/own/em_check.py $(OWN_CASES)/em/$$case --geometry $(OWN_CASES)/em/geometry.txt; \
	done; \
	expect fail em_no_geometry python3 scripts/own/em_check.py $(OWN_CASES)/em/pass --geometry $(OWN_CASES)/em/absent.txt; \
	expect pass em_routed $(MAKE) --no-print-directory em-check FINAL_ODB=$(OWN_TREE)/routed.odb SIGNOFF_OUT=$(OWN_TREE)/signoff; \
	expect fail em_no_bist_run $(MAKE) --no-print-directory em-check FINAL_ODB=$(OWN_TREE)/routed.odb \
		SIGNOFF_OUT=$(OWN_TREE)/absent WORKLOAD=bist; \
	expect fail ir_no_bist_run $(MAKE) --no-print-directory ir-check SIGNOFF_OUT=$(OWN_TREE)/absent WORKLOAD=bist; \
	expect pass em_report python3 scripts/own/em_check.py $(OWN_CASES)/em/pass --geometry $(OWN_CASES)/em/geometry.txt \
		--workload peak --report $(OWN_DIR)/selftest/em_report.rst; \
	expect fail em_report_over python3 scripts/own/em_check.py $(OWN_CASES)/em/over --geometry $(OWN_CASES)/em/geometry.txt \
		--workload peak --report $(OWN_DIR)/selftest/em_report_over.rst; \
	expect pass ir_report python3 scripts/own/ir_check.py $(OWN_CASES)/ir_pass.json --workload peak \
		--pads $(OWN_CASES)/pads.txt --report $(OWN_DIR)/selftest/ir_report.rst; \
	expect fail ir_report_no_pads python3 scripts/own/ir_check.py $(OWN_CASES)/ir_pass.json --workload peak \
		--pads $(OWN_CASES)/absent.txt --report $(OWN_DIR)/selftest/ir_report_no_pads.rst; \
	expect fail ir_report_bad_pads python3 scripts/own/ir_check.py $(OWN_CASES)/ir_pass.json --workload peak \
		--pads $(OWN_CASES)/pads_unreadable.txt --report $(OWN_DIR)/selftest/ir_report_bad_pads.rst; \
	expect pass pads_routed env SUPPLY_ODB=$(OWN_TREE)/routed.odb SUPPLY_OUT=$(OWN_DIR)/selftest/pads.txt \
		openroad -no_init -exit -threads 1 scripts/own/supply_pads.tcl; \
	expect fail pads_no_database env SUPPLY_ODB=$(OWN_TREE)/absent.odb SUPPLY_OUT=$(OWN_DIR)/selftest/pads_absent.txt \
		openroad -no_init -exit -threads 1 scripts/own/supply_pads.tcl; \
	expect pass clock_routed $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/routed.odb CLOCK_MODES=clock_tree \
		CLOCK_SPEF_slow=$(OWN_TREE)/routed.spef CLOCK_SPEF_typ=$(OWN_TREE)/routed.spef CLOCK_SPEF_fast=$(OWN_TREE)/routed.spef; \
	expect fail clock_narrow_trunk $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/routed_narrow.odb CLOCK_MODES=clock_tree; \
	expect fail clock_unrouted $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/placed.odb CLOCK_MODES=clock_tree; \
	expect fail clock_late $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/routed.odb CLOCK_MODES=clock_tree_late; \
	expect fail clock_skewed $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/routed.odb CLOCK_MODES=clock_tree_skewed; \
	expect fail clock_no_database $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/absent.odb CLOCK_MODES=clock_tree; \
	expect fail clock_no_sdc $(OWN_CLOCK) FINAL_ODB=$(OWN_TREE)/routed.odb CLOCK_MODES=absent; \
	expect pass reset_x_good $(OWN_RESET_X); \
	expect fail reset_x_unreset $(OWN_RESET_X) OWN_DEFINES=-DRESET_X_UNRESET; \
	expect fail reset_x_busy $(OWN_RESET_X) OWN_DEFINES=-DRESET_X_BUSY; \
	expect pass scan_good $(MAKE) --no-print-directory scan-shift NETLIST=$(OWN_CASES)/scan_chains.v SCAN_MAX_LENGTH=64; \
	expect fail scan_broken $(MAKE) --no-print-directory scan-shift NETLIST=$(OWN_CASES)/scan_chains.v SCAN_MAX_LENGTH=64 \
		OWN_DEFINES=-DSCAN_BROKEN; \
	expect fail scan_takes_d $(MAKE) --no-print-directory scan-shift NETLIST=$(OWN_CASES)/scan_chains.v SCAN_MAX_LENGTH=64 \
		OWN_DEFINES=-DSCAN_TAKES_D; \
	expect fail scan_unstitched $(MAKE) --no-print-directory scan-shift NETLIST=$(OWN_CASES)/reset_x_top.v SCAN_MAX_LENGTH=64; \
	expect fail scan_no_netlist $(MAKE) --no-print-directory scan-shift NETLIST=; \
	echo "own checks self-test: $$surprises surprises"; test $$surprises -eq 0
