# Top-level testbench: every run of design.json's bench, on the RTL, in Verilator

BENCH_DIR   := $(BUILD)/bench
BENCH_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tests/models/kit_cells.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
BENCH_RTL   := $(wildcard rtl/*.v)
BENCH_TB    := tb/zionsville_tb.sv $(wildcard tb/*.svh)
BENCH_RUNS  := workload registers replay aux rate refresh errors bist reset_core reset_video reset_link stalls early_frame short_lines \
	reset_drop link_queue
BENCH_PROGRAM := $(BENCH_DIR)/obj/zionsville_tb

# Sign-off's bench takes twelve runs, the first twelve here. The strip bank,
# video reset and link reset runs come after them and are run by CI through
# bench-extra.
BENCH_EXTRA_RUNS := early_frame short_lines reset_drop link_queue

.PHONY: bench bench-build bench-extra bench-extra-selftest
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_PROGRAM) +verilator+seed+1 +test=$$run +period_ns=10 > $(BENCH_DIR)/$$run.log 2>&1; \
		verdict=$$(grep -v '^- \|^FIGURE ' $(BENCH_DIR)/$$run.log | grep -v '^\s*$$' | tail -n 1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$$run.log); \
		printf '%-12s %6s s  %s\n' $$run "$$seconds" "$$verdict"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

bench-build: $(BENCH_PROGRAM)

bench-extra: $(BENCH_PROGRAM)
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(BENCH_EXTRA_RUNS)"

BENCH_JOBS ?= 4
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	--top-module zionsville_tb -Itb -j $(BENCH_JOBS) -O1

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj -o zionsville_tb \
		$(BENCH_MODELS) $(BENCH_RTL) tb/zionsville_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# LATE RUNS ON MUTANTS
# Each line of tests/cases/bench/mutants.txt names a mutant, the run that
# must fail on it, an RTL file and a sed expression. The bench is built on a
# copy of rtl/ with that file changed, one build a mutant, and the run must
# end in BENCH FAIL. A mutant whose expression changes nothing, a failed
# build, a run without verdict (a time-out of 900 s included) and an empty
# list count as misses. BENCH_MUTANT_LIST=tests/cases/bench/mutant_no_change.txt
# is a bad list, on which the target must fail.
BENCH_MUTANT_DIR  := $(BUILD)/bench_mutants
BENCH_MUTANT_LIST := tests/cases/bench/mutants.txt

bench-extra-selftest: $(BENCH_MUTANT_LIST) $(BENCH_TB) $(BENCH_MODELS)
	@rm -f $(BENCH_MUTANT_DIR)/missed; mkdir -p $(BENCH_MUTANT_DIR); \
	[ -s $(BENCH_MUTANT_LIST) ] || { echo "bench-extra-selftest FAIL: $(BENCH_MUTANT_LIST) names no mutant"; exit 1; }; \
	while read -r name run file expression; do \
		dir=$(BENCH_MUTANT_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
		cp $(BENCH_RTL) $$dir/rtl/; \
		sed -i "$$expression" $$dir/$$file; \
		if cmp -s $$file $$dir/$$file; then \
			printf '%-26s %-12s MISS: the expression changes nothing\n' $$name $$run; echo $$name >> $(BENCH_MUTANT_DIR)/missed; continue; \
		fi; \
		if ! $(BENCH_VERILATOR) --Mdir $$dir/obj -o zionsville_tb $(BENCH_MODELS) $$dir/rtl/*.v tb/zionsville_tb.sv \
			> $$dir/build.log 2>&1 < /dev/null; then \
			printf '%-26s %-12s MISS: build failed\n' $$name $$run; echo $$name >> $(BENCH_MUTANT_DIR)/missed; continue; \
		fi; \
		timeout 900 $$dir/obj/zionsville_tb +verilator+seed+1 +test=$$run +period_ns=10 > $$dir/$$run.log 2>&1 < /dev/null; \
		verdict=$$(grep -v '^- \|^FIGURE ' $$dir/$$run.log | grep -v '^\s*$$' | tail -n 1); \
		first=$$(grep -m 1 'ERROR: ' $$dir/$$run.log | sed 's/^.*ERROR: //'); \
		case "$$verdict" in \
			"BENCH FAIL"*) printf '%-26s %-12s PASS: %s; first error: %s\n' $$name $$run "$$verdict" "$$first" ;; \
			*) printf '%-26s %-12s MISS: %s\n' $$name $$run "$${verdict:-no verdict}"; echo $$name >> $(BENCH_MUTANT_DIR)/missed ;; \
		esac; \
	done < $(BENCH_MUTANT_LIST); \
	if [ -s $(BENCH_MUTANT_DIR)/missed ]; then echo "bench-extra-selftest FAIL: $$(tr '\n' ' ' < $(BENCH_MUTANT_DIR)/missed)"; exit 1; fi; \
	echo "bench-extra-selftest PASS"

# BIST PROBE
# Built with BIST_PROBE, the bench counts each macro's BIST accesses on its
# pins and can plant a stuck cell in one macro's model. It reaches inside the
# design, which the sign-off bench must not, so it is a separate build.
# bist-fault runs it on the RTL and bist-gates on NETLIST=path.
BIST_DIR     := $(BUILD)/bench_bist
BIST_PROGRAM := $(BIST_DIR)/obj/zionsville_tb
BIST_TIMEOUT ?= 900

# Macro, word, bit and stuck value of each planted fault
BIST_FAULTS := 0:341:37:1 1:0:0:0 2:1023:63:1 3:512:8:0 4:77:55:1 5:900:16:0 \
	6:3:31:1 7:640:40:0 8:1000:1:1 9:128:62:0 10:255:12:1 11:200:30:0

# run_case NAME pass|fail LINE PLUSARGS... runs program $(1) with its logs in
# $(2). The verdict must be the expected one and the log must hold LINE. A
# crash, a time-out or a log without verdict is a miss either way.
bist_shell = run_case() { \
	name=$$1; expect=$$2; line=$$3; shift 3; \
	timeout $(BIST_TIMEOUT) $(1) +period_ns=10 "$$@" > $(2)/$$name.log 2>&1; \
	verdict=$$(grep -v '^- \|^FIGURE ' $(2)/$$name.log | grep -v '^\s*$$' | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(2)/$$name.log); \
	case "$$expect:$$verdict" in \
		"pass:BENCH PASS"|"fail:BENCH FAIL"*) \
			if grep -q -- "$$line" $(2)/$$name.log; then result=PASS; else result="MISS: no line '$$line'"; fi ;; \
		*) result="MISS: expected a $$expect" ;; \
	esac; \
	printf '%-18s %8s s  %-40s %s\n' "$$name" "$${seconds:-?}" "$$verdict" "$$result"; \
	[ "$$result" = PASS ] || echo $$name >> $(2)/missed; \
}

.PHONY: bist-fault bist-gates

bist-fault: $(BIST_PROGRAM)
	@rm -f $(BIST_DIR)/missed; $(call bist_shell,$(BIST_PROGRAM),$(BIST_DIR)); \
	run_case bist pass '^BIST probe aux_fifo ' +verilator+seed+1 +test=bist; \
	for fault in $(BIST_FAULTS); do \
		set -- $$(echo $$fault | tr : ' '); \
		run_case bist_fault.$$1 pass '^BIST_FAIL\..* 1 failed' +verilator+seed+1 +test=bist_fault \
			+fault_macro=$$1 +fault_address=$$2 +fault_bit=$$3 +fault_value=$$4; \
	done; \
	run_case bist.fault_4 fail 'BIST_FAIL flags strip_b_green as failed' +verilator+seed+1 +test=bist +fault_macro=4; \
	run_case bist.idle_10 fail 'rtx_1 saw 0 BIST reads' +verilator+seed+1 +test=bist +idle_macro=10; \
	run_case bist_fault.none fail 'needs +fault_macro' +verilator+seed+1 +test=bist_fault; \
	if [ -s $(BIST_DIR)/missed ]; then echo "bist-fault FAIL: $$(tr '\n' ' ' < $(BIST_DIR)/missed)"; exit 1; fi; \
	echo "bist-fault PASS"

$(BIST_PROGRAM): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	mkdir -p $(BIST_DIR)
	$(BENCH_VERILATOR) -DBIST_PROBE --Mdir $(BIST_DIR)/obj -o zionsville_tb \
		$(BENCH_MODELS) $(BENCH_RTL) tb/zionsville_tb.sv > $(BIST_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BIST_DIR)/build.log; exit 1; }

# GATE LEVEL
# The probe on NETLIST=path. Standard cells are modelled from the kit's
# typical Liberty without delays. The cells that tests/models/kit_cells.v
# models for the RTL keep those models, and the pad ring's physical cells are
# empty modules.
BIST_GATES_DIR      := $(BUILD)/bench_bist_gates
BIST_GATES_PROGRAM  := $(BIST_GATES_DIR)/obj/zionsville_tb
BIST_GATES_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BIST_GATES_PHYSICAL := sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 \
	sg13g2_Filler4000 sg13g2_Filler10000
BIST_GATES_FAULT    ?= 9:128:62:0

bist-gates: $(BIST_GATES_PROGRAM)
	@rm -f $(BIST_GATES_DIR)/missed; $(call bist_shell,$(BIST_GATES_PROGRAM),$(BIST_GATES_DIR)); \
	echo "netlist $$(cat $(BIST_GATES_DIR)/netlist.path)"; \
	run_case bist.seed1 pass '^BIST probe aux_fifo ' +test=bist +verilator+rand+reset+2 +verilator+seed+1; \
	run_case bist.ones pass '^BIST probe aux_fifo ' +test=bist +verilator+rand+reset+1; \
	set -- $$(echo $(BIST_GATES_FAULT) | tr : ' '); \
	run_case bist_fault.$$1 pass '^BIST_FAIL\..* 1 failed' +test=bist_fault +verilator+rand+reset+2 +verilator+seed+2 \
		+fault_macro=$$1 +fault_address=$$2 +fault_bit=$$3 +fault_value=$$4; \
	if [ -s $(BIST_GATES_DIR)/missed ]; then echo "bist-gates FAIL: $$(tr '\n' ' ' < $(BIST_GATES_DIR)/missed)"; exit 1; fi; \
	echo "bist-gates PASS"

# Rewritten only when NETLIST names another file, so that a new path rebuilds
$(BIST_GATES_DIR)/netlist.path: FORCE
	@test -n "$(NETLIST)" || { echo "bist-gates FAIL: give NETLIST=<netlist>"; exit 1; }
	@test -r "$(NETLIST)" || { echo "bist-gates FAIL: cannot read $(NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(abspath $(NETLIST))" | cmp -s - $@ || echo "$(abspath $(NETLIST))" > $@

$(BIST_GATES_DIR)/cells.v: $(BIST_GATES_LIBERTY) tests/models/kit_cells.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "read_liberty -ignore_miss_func $(BIST_GATES_LIBERTY); \
		delete $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/models/kit_cells.v | tr '\n' ' '); \
		write_verilog -noattr $@.tmp"
	for cell in $(BIST_GATES_PHYSICAL); do echo "module $$cell (); endmodule"; done >> $@.tmp
	echo "module bondpad_70x70 (input wire pad); endmodule" >> $@.tmp
	mv $@.tmp $@

$(BIST_GATES_PROGRAM): $(BIST_GATES_DIR)/netlist.path $(BIST_GATES_DIR)/cells.v $(BENCH_TB) $(BENCH_MODELS) $(NETLIST)
	$(BENCH_VERILATOR) -DBIST_PROBE -DBIST_GATES --Mdir $(BIST_GATES_DIR)/obj -o zionsville_tb \
		$(BENCH_MODELS) $(BIST_GATES_DIR)/cells.v $$(cat $(BIST_GATES_DIR)/netlist.path) tb/zionsville_tb.sv \
		> $(BIST_GATES_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(BIST_GATES_DIR)/build.log; exit 1; }

.PHONY: FORCE
FORCE:
