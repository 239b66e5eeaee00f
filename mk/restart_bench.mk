# Release 1.1 testbench: eco/restart/tb ahead of tb, on the RTL of eco/restart/design.json

RESTART_BENCH_DESIGN      := eco/restart/design.json
RESTART_BASE_DESIGN       ?= design.json
RESTART_BENCH_DIR         := $(BUILD)/restart_bench
RESTART_BENCH_JOBS        ?= 4
RESTART_BENCH_SECONDS     ?= 40

restart_bench_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1) 2>/dev/null)
RESTART_BENCH_RTL         := $(call restart_bench_json,$(RESTART_BENCH_DESIGN),d["files"])
RESTART_BASE_RTL          := $(call restart_bench_json,$(RESTART_BASE_DESIGN),d["files"])
RESTART_BENCH_RUNS        := $(call restart_bench_json,$(RESTART_BENCH_DESIGN),a.partition("=")[2] for a in d["bench"]["plusargs"])
RESTART_BENCH_TB          := $(wildcard eco/restart/tb/*.sv eco/restart/tb/*.svh) $(wildcard tb/*.svh)
RESTART_BENCH_PROGRAM     := $(RESTART_BENCH_DIR)/obj/zionsville_tb
RESTART_BASE_PROGRAM      := $(RESTART_BENCH_DIR)/base/obj/zionsville_tb

# Runs beyond sign-off's twelve: bench.mk's extra runs, the soft video resets
# while a strip is coded, and each restart case alone. Every restart case also
# runs inside replay, reset_core or bist.
RESTART_CODING_CASES      := reset_coding reset_mixed
RESTART_BENCH_EXTRA_RUNS  := $(BENCH_EXTRA_RUNS) $(RESTART_CODING_CASES)
RESTART_BENCH_CASES       := restart_10000 restart_40000 bist_traffic restart_twice nack_across lost_across first_cycle session_write
RESTART_BASE_RECORD       := tests/cases/bench_restart/base_failures.txt

RESTART_BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	--top-module zionsville_tb -Ieco/restart/tb -Itb -j $(BENCH_JOBS) -O1

.PHONY: restart-bench restart-bench-extra restart-bench-base

# restart_runs PROGRAM FOLDER RUNS EXTRA-PLUSARGS runs each run in parallel and
# prints one line a run with its cpu seconds and verdict
restart_runs = mkdir -p $(2); \
	printf '%s\n' $(3) | xargs -P $(RESTART_BENCH_JOBS) -I RUN sh -c \
		'$(1) +verilator+seed+1 +test=RUN $(4) +period_ns=10 > $(2)/RUN.log 2>&1 < /dev/null'; \
	for run in $(3); do \
		verdict=$$(grep -v '^- \|^FIGURE ' $(2)/$$run.log | grep -v '^\s*$$' | tail -n 1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(2)/$$run.log); \
		first=$$(grep -m 1 'ERROR: ' $(2)/$$run.log | sed 's/^.*ERROR: //'); \
		printf '%-14s %7s s  %s\t%s\n' $$run "$${seconds:-?}" "$$verdict" "$$first"; \
	done

restart-bench: $(RESTART_BENCH_PROGRAM)
	@$(call restart_runs,$(RESTART_BENCH_PROGRAM),$(RESTART_BENCH_DIR),$(RESTART_BENCH_RUNS) $(RESTART_BENCH_EXTRA_RUNS),) \
		| tee $(RESTART_BENCH_DIR)/summary.txt; \
	total=$$(for run in $(RESTART_BENCH_RUNS); do sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(RESTART_BENCH_DIR)/$$run.log; done \
		| awk '{ s += $$1; n++ } END { printf "%.1f %d", s, n }'); \
	set -- $$total; \
	echo "sign-off runs: $$2 of $(words $(RESTART_BENCH_RUNS)), $$1 s of cpu together (limit $(RESTART_BENCH_SECONDS) s)"; \
	failed=$$(awk -F '\t' '$$1 !~ / BENCH PASS$$/' $(RESTART_BENCH_DIR)/summary.txt | awk '{ print $$1 }' | tr '\n' ' '); \
	[ -z "$$failed" ] || { echo "restart-bench FAIL: $$failed"; exit 1; }; \
	[ "$$2" = "$(words $(RESTART_BENCH_RUNS))" ] && [ $$(echo "$$1 < $(RESTART_BENCH_SECONDS)" | bc) = 1 ] \
		|| { echo "restart-bench FAIL: the sign-off runs take $$1 s or lack a cpu figure"; exit 1; }; \
	echo "restart-bench PASS"

restart-bench-extra: $(RESTART_BENCH_PROGRAM)
	@$(call restart_runs,$(RESTART_BENCH_PROGRAM),$(RESTART_BENCH_DIR)/extra,$(RESTART_BENCH_EXTRA_RUNS),) \
		| tee $(RESTART_BENCH_DIR)/extra/summary.txt; \
	failed=$$(awk -F '\t' '$$1 !~ / BENCH PASS$$/' $(RESTART_BENCH_DIR)/extra/summary.txt | awk '{ print $$1 }' | tr '\n' ' '); \
	[ -z "$$failed" ] || { echo "restart-bench-extra FAIL: $$failed"; exit 1; }; \
	echo "restart-bench-extra PASS"

# PROOF OF FAILURE ON RELEASE 1.0.3
# Each restart case runs alone on the ECO's RTL, where it must pass, and on
# the RTL of design.json with the receiver rule of release 1.0.3, where it
# must end in BENCH FAIL with an error naming the fault the case is about.
# tests/cases/bench_restart/faults.txt gives that error's text for each case.
# The record holds the first error and the fault's error of each failure.
# RESTART_BASE_DESIGN=eco/restart/design.json is a bad input, on which the
# target must fail.
RESTART_BASE_FAULTS := tests/cases/bench_restart/faults.txt

restart-bench-base: $(RESTART_BENCH_PROGRAM) $(RESTART_BASE_PROGRAM) $(RESTART_BASE_FAULTS)
	@$(call restart_runs,$(RESTART_BENCH_PROGRAM),$(RESTART_BENCH_DIR)/cases,$(RESTART_BENCH_CASES),) \
		> $(RESTART_BENCH_DIR)/cases/summary.txt; \
	$(call restart_runs,$(RESTART_BASE_PROGRAM),$(RESTART_BENCH_DIR)/base,$(RESTART_BENCH_CASES),+rule=1.0.3) \
		> $(RESTART_BENCH_DIR)/base/summary.txt; \
	$(call restart_runs,$(RESTART_BASE_PROGRAM),$(RESTART_BENCH_DIR)/base_sessions,$(RESTART_BENCH_CASES),) \
		> $(RESTART_BENCH_DIR)/base_sessions/summary.txt; \
	{ echo "# Generated by make restart-bench-base. Each restart case runs on release 1.1 (eco/restart/design.json)"; \
	  echo "# and on the RTL of $(RESTART_BASE_DESIGN) with the receiver rule of release 1.0.3 (+rule=1.0.3)."; \
	  echo "# The base is also run with the release 1.1 receiver, which cannot work there, for its first error alone."; \
	  echo "# case, outcome, verdict on 1.1, verdict on the base, first error on the base, the error naming the case's fault,"; \
	  echo "# first error on the base with the release 1.1 receiver"; \
	  for run in $(RESTART_BENCH_CASES); do \
		pattern=$$(awk -v r=$$run '$$1 == r { sub(/^[^ ]+ /, ""); print; exit }' $(RESTART_BASE_FAULTS)); \
		eco=$$(awk -v r=$$run '$$1 == r' $(RESTART_BENCH_DIR)/cases/summary.txt | cut -f 1 | sed 's/^[^ ]* *[0-9.?]* s  //'); \
		base=$$(awk -v r=$$run '$$1 == r' $(RESTART_BENCH_DIR)/base/summary.txt); \
		verdict=$$(echo "$$base" | cut -f 1 | sed 's/^[^ ]* *[0-9.?]* s  //'); \
		fault=; [ -n "$$pattern" ] && fault=$$(grep -m 1 -F -- "$$pattern" $(RESTART_BENCH_DIR)/base/$$run.log | sed 's/^.*ERROR: //'); \
		case "$$eco:$$verdict" in "BENCH PASS:BENCH FAIL"*) result=PASS ;; *) result=MISS ;; esac; \
		[ -n "$$fault" ] || result=MISS; \
		printf '%s %s | 1.1: %s | base: %s | first: %s | fault: %s | with the 1.1 receiver: %s\n' $$run $$result "$$eco" "$$verdict" \
			"$$(echo "$$base" | cut -f 2)" "$${fault:-none}" \
			"$$(awk -v r=$$run '$$1 == r' $(RESTART_BENCH_DIR)/base_sessions/summary.txt | cut -f 2)"; \
	  done; } > $(RESTART_BENCH_DIR)/base_failures.txt; \
	cat $(RESTART_BENCH_DIR)/base_failures.txt; \
	if grep -q '^[a-z_0-9]* MISS' $(RESTART_BENCH_DIR)/base_failures.txt; then echo "restart-bench-base FAIL"; exit 1; fi; \
	mkdir -p $(dir $(RESTART_BASE_RECORD)); cp $(RESTART_BENCH_DIR)/base_failures.txt $(RESTART_BASE_RECORD); \
	echo "restart-bench-base PASS: $(words $(RESTART_BENCH_CASES)) cases pass on 1.1 and fail on the base, recorded in $(RESTART_BASE_RECORD)"

# PROOF OF FAILURE BEFORE THE STRIP WRITER'S MEND
# The soft video reset cases run on the ECO's RTL with release 1.1's strip
# writer (rtl/strip_writer.v) in place of the mended one, where each must end
# in BENCH FAIL with a tile of strip 0 of frame 1 wrong or not sent.
# RESTART_UNMENDED_PROGRAM=build/restart_bench/obj/zionsville_tb, the mended
# build, is a bad input, on which the target must fail.
RESTART_UNMENDED_RTL     := $(patsubst eco/restart/rtl/strip_writer.v,rtl/strip_writer.v,$(RESTART_BENCH_RTL))
RESTART_UNMENDED_PROGRAM := $(RESTART_BENCH_DIR)/unmended/obj/zionsville_tb

.PHONY: restart-bench-unmended
restart-bench-unmended: $(RESTART_UNMENDED_PROGRAM)
	@$(call restart_runs,$(RESTART_UNMENDED_PROGRAM),$(RESTART_BENCH_DIR)/unmended,$(RESTART_CODING_CASES),) \
		| tee $(RESTART_BENCH_DIR)/unmended/summary.txt; \
	for run in $(RESTART_CODING_CASES); do \
		grep -q "^$$run .*BENCH FAIL" $(RESTART_BENCH_DIR)/unmended/summary.txt \
			|| { echo "restart-bench-unmended FAIL: $$run does not fail on the unmended strip writer"; exit 1; }; \
		grep -q "ERROR: .*of frame 1" $(RESTART_BENCH_DIR)/unmended/$$run.log \
			|| { echo "restart-bench-unmended FAIL: $$run fails, but not on a tile of frame 1"; exit 1; }; \
	done; \
	echo "restart-bench-unmended PASS: $(RESTART_CODING_CASES) fail on the unmended strip writer"

$(RESTART_UNMENDED_PROGRAM): $(RESTART_BENCH_DESIGN) $(RESTART_UNMENDED_RTL) $(RESTART_BENCH_TB) $(BENCH_MODELS)
	@test "$(RESTART_UNMENDED_RTL)" != "$(RESTART_BENCH_RTL)" || { echo "restart-bench-unmended: no mended strip writer in $(RESTART_BENCH_DESIGN)"; exit 1; }
	mkdir -p $(RESTART_BENCH_DIR)/unmended
	$(RESTART_BENCH_VERILATOR) --Mdir $(RESTART_BENCH_DIR)/unmended/obj -o zionsville_tb \
		$(BENCH_MODELS) $(RESTART_UNMENDED_RTL) eco/restart/tb/zionsville_tb.sv > $(RESTART_BENCH_DIR)/unmended/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(RESTART_BENCH_DIR)/unmended/build.log; exit 1; }

$(RESTART_BENCH_PROGRAM): $(RESTART_BENCH_DESIGN) $(RESTART_BENCH_RTL) $(RESTART_BENCH_TB) $(BENCH_MODELS)
	@test -n "$(RESTART_BENCH_RTL)" || { echo "restart-bench: no file list in $(RESTART_BENCH_DESIGN)"; exit 1; }
	mkdir -p $(RESTART_BENCH_DIR)
	$(RESTART_BENCH_VERILATOR) --Mdir $(RESTART_BENCH_DIR)/obj -o zionsville_tb \
		$(BENCH_MODELS) $(RESTART_BENCH_RTL) eco/restart/tb/zionsville_tb.sv > $(RESTART_BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(RESTART_BENCH_DIR)/build.log; exit 1; }

$(RESTART_BASE_PROGRAM): $(RESTART_BASE_DESIGN) $(RESTART_BASE_RTL) $(RESTART_BENCH_TB) $(BENCH_MODELS)
	@test -n "$(RESTART_BASE_RTL)" || { echo "restart-bench-base: no file list in $(RESTART_BASE_DESIGN)"; exit 1; }
	mkdir -p $(RESTART_BENCH_DIR)/base
	$(RESTART_BENCH_VERILATOR) --Mdir $(RESTART_BENCH_DIR)/base/obj -o zionsville_tb \
		$(BENCH_MODELS) $(RESTART_BASE_RTL) eco/restart/tb/zionsville_tb.sv > $(RESTART_BENCH_DIR)/base/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(RESTART_BENCH_DIR)/base/build.log; exit 1; }

# BIST ON THE ECO NETLIST
# make bist-gates's three probe runs on a netlist of the round (default: its
# final netlist), built with the restart bench. The base bench sends NACKs
# carrying session 0, which the ECO chip drops as the specification's
# Sessions section says, and then waits for their answers until its watchdog
# ends the run: on eco-07's netlist every macro's BIST passed and both bist
# runs failed that way.
RESTART_BIST_GATES_DIR     := $(BUILD)/restart_bist_gates
RESTART_BIST_GATES_PROGRAM := $(RESTART_BIST_GATES_DIR)/obj/zionsville_tb
RESTART_BIST_NETLIST       ?= $(RESTART_DIR)/final/final.v

.PHONY: restart-bist-gates
restart-bist-gates: $(RESTART_BIST_GATES_PROGRAM)
	@rm -f $(RESTART_BIST_GATES_DIR)/missed; $(call bist_shell,$(RESTART_BIST_GATES_PROGRAM),$(RESTART_BIST_GATES_DIR)); \
	echo "netlist $(abspath $(RESTART_BIST_NETLIST))"; \
	run_case bist.seed1 pass '^BIST probe aux_fifo ' +test=bist +verilator+rand+reset+2 +verilator+seed+1; \
	run_case bist.ones pass '^BIST probe aux_fifo ' +test=bist +verilator+rand+reset+1; \
	set -- $$(echo $(BIST_GATES_FAULT) | tr : ' '); \
	run_case bist_fault.$$1 pass '^BIST_FAIL\..* 1 failed' +test=bist_fault +verilator+rand+reset+2 +verilator+seed+2 \
		+fault_macro=$$1 +fault_address=$$2 +fault_bit=$$3 +fault_value=$$4; \
	if [ -s $(RESTART_BIST_GATES_DIR)/missed ]; then echo "restart-bist-gates FAIL: $$(tr '\n' ' ' < $(RESTART_BIST_GATES_DIR)/missed)"; exit 1; fi; \
	echo "restart-bist-gates PASS"

$(RESTART_BIST_GATES_PROGRAM): $(BIST_GATES_DIR)/cells.v $(RESTART_BENCH_TB) $(BENCH_MODELS) $(RESTART_BIST_NETLIST)
	mkdir -p $(RESTART_BIST_GATES_DIR)
	$(RESTART_BENCH_VERILATOR) -DBIST_PROBE -DBIST_GATES --Mdir $(RESTART_BIST_GATES_DIR)/obj -o zionsville_tb \
		$(BENCH_MODELS) $(BIST_GATES_DIR)/cells.v $(abspath $(RESTART_BIST_NETLIST)) eco/restart/tb/zionsville_tb.sv \
		> $(RESTART_BIST_GATES_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(RESTART_BIST_GATES_DIR)/build.log; exit 1; }
