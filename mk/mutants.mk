# SURVIVING MUTANTS (outside CI)
# mutant-evidence settles the six mutants that survive sign-off's bench and
# prints one verdict per mutant. Each line of tests/cases/mutants/proofs.txt
# is a mutant, a check, its expected outcome, a harness of formal/mutants,
# its sby tasks (comma-separated, - for none), the RTL file edited and the
# sed script of tests/cases/mutants that edits it. The edited copy sits beside
# the original in the check's folder with _mutant added to its module name.
# A pass needs sby's PASS on every task and a fail needs its FAIL; a time-out,
# an error, an undecided proof or an edit that changes nothing is a miss.
# mbist.v:66 changes only what a faulty macro shows, so it is run on the
# bench's BIST probe build with a stuck cell planted.

SURVIVOR_DIR          := $(BUILD)/mutants
SURVIVOR_PROOFS       := tests/cases/mutants/proofs.txt
SURVIVOR_PROOF_LIMIT  ?= 300
SURVIVOR_BUILD_LIMIT  ?= 900
SURVIVOR_BIST_DIR     := $(SURVIVOR_DIR)/mbist_write
SURVIVOR_BIST_PROGRAM := $(SURVIVOR_BIST_DIR)/obj/zionsville_tb
SURVIVOR_BIST_EDIT    := tests/cases/mutants/mbist_write.sed
SURVIVOR_BIST_FAULT   := 9:128:62:0

# Called through a variable of its own so that make -n only prints the recipe
SURVIVOR_MAKE = $(MAKE) --no-print-directory

# prove MUTANT CHECK EXPECT HARNESS TASKS FILE EDIT
survivor_shell = prove() { \
	mutant=$$1; check=$$2; expect=$$3; harness=$$4; tasks=$$5; file=$$6; edit=$$7; \
	dir=$(SURVIVOR_DIR)/$$check; rm -rf $$dir; mkdir -p $$dir; \
	cp rtl/*.v formal/mutants/$$harness.* $$dir/; cp formal/mutants/*.ys $$dir/ 2>/dev/null; \
	result=; \
	if [ "$$file" != - ]; then \
		stem=$${file%.v}; \
		sed "s/^module $$stem\b/module $${stem}_mutant/" rtl/$$file > $$dir/$${stem}_renamed.v; \
		sed -f tests/cases/mutants/$$edit $$dir/$${stem}_renamed.v > $$dir/$${stem}_mutant.v; \
		cmp -s $$dir/$${stem}_renamed.v $$dir/$${stem}_mutant.v && result="MISS: $$edit changes nothing"; \
	fi; \
	start=$$(date +%s); outcomes=; \
	for task in $$(echo $$tasks | tr , ' '); do \
		[ -n "$$result" ] && break; \
		[ "$$task" = - ] && task=; \
		( cd $$dir && timeout $(SURVIVOR_PROOF_LIMIT) sby -f $$harness.sby $$task ) > $$dir/sby$${task:+_$$task}.log 2>&1 < /dev/null; \
		outcome=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$dir/sby$${task:+_$$task}.log | tail -n 1); \
		outcome=$${outcome:-NO_VERDICT}; outcomes="$$outcomes $${task:-$$harness}:$$outcome"; \
		case "$$expect:$$outcome" in \
			pass:PASS|fail:FAIL) ;; \
			*) result="MISS: $${task:-$$harness} ended $$outcome" ;; \
		esac; \
	done; \
	printf '%-22s %-36s %-4s %5s s  %s\n' $$mutant $$check $$expect $$(( $$(date +%s) - start )) \
		"$${result:-PASS:$$outcomes}"; \
	[ -z "$$result" ] || echo "$$mutant $$check" >> $(SURVIVOR_DIR)/missed; \
}

.PHONY: mutant-evidence

mutant-evidence:
	@rm -rf $(SURVIVOR_DIR)/missed; mkdir -p $(SURVIVOR_DIR); $(survivor_shell); \
	[ -s $(SURVIVOR_PROOFS) ] || echo "- proofs $(SURVIVOR_PROOFS) is empty" >> $(SURVIVOR_DIR)/missed; \
	while read -r mutant check expect harness tasks file edit; do \
		prove $$mutant $$check $$expect $$harness $$tasks $$file $$edit; \
	done < $(SURVIVOR_PROOFS); \
	\
	mkdir -p $(SURVIVOR_BIST_DIR)/unmutated $(SURVIVOR_BIST_DIR)/mutant; \
	rm -f $(SURVIVOR_BIST_DIR)/unmutated/missed $(SURVIVOR_BIST_DIR)/mutant/missed; \
	set -- $$(echo $(SURVIVOR_BIST_FAULT) | tr : ' '); \
	fault="+fault_macro=$$1 +fault_address=$$2 +fault_bit=$$3 +fault_value=$$4"; \
	if timeout $(SURVIVOR_BUILD_LIMIT) $(SURVIVOR_MAKE) $(BIST_PROGRAM) > $(SURVIVOR_BIST_DIR)/unmutated/build.log 2>&1; then \
		$(call bist_shell,$(BIST_PROGRAM),$(SURVIVOR_BIST_DIR)/unmutated); \
		run_case bist_fault.$$1 pass '^BIST_FAIL\..* 1 failed' +verilator+seed+1 +test=bist_fault $$fault; \
	else echo "bist_fault.$$1 on the RTL: build failed"; echo build >> $(SURVIVOR_BIST_DIR)/unmutated/missed; fi; \
	if $(SURVIVOR_MAKE) $(SURVIVOR_BIST_PROGRAM) > $(SURVIVOR_BIST_DIR)/mutant/build.log 2>&1; then \
		$(call bist_shell,$(SURVIVOR_BIST_PROGRAM),$(SURVIVOR_BIST_DIR)/mutant); \
		run_case mbist_write.bist_fault.$$1 fail 'bist_fail is low with a stuck cell' +verilator+seed+1 +test=bist_fault $$fault; \
	else echo "bist_fault.$$1 on mbist_write: build failed"; echo build >> $(SURVIVOR_BIST_DIR)/mutant/missed; fi; \
	if [ -s $(SURVIVOR_BIST_DIR)/unmutated/missed ] || [ -s $(SURVIVOR_BIST_DIR)/mutant/missed ]; then \
		echo "mbist.v:66 mbist_write" >> $(SURVIVOR_DIR)/missed; fi; \
	\
	echo; status=0; \
	for mutant in $$(awk '{ print $$1 }' $(SURVIVOR_PROOFS) | uniq) mbist.v:66; do \
		missed=$$(awk -v m=$$mutant '$$1 == m { print $$2 }' $(SURVIVOR_DIR)/missed 2>/dev/null | tr '\n' ' '); \
		if [ -z "$$missed" ]; then printf 'mutant-evidence %-22s SETTLED\n' $$mutant; \
		else printf 'mutant-evidence %-22s NOT SETTLED: %s\n' $$mutant "$$missed"; status=1; fi; \
	done; \
	if grep -q '^- ' $(SURVIVOR_DIR)/missed 2>/dev/null; then grep '^- ' $(SURVIVOR_DIR)/missed; status=1; fi; \
	exit $$status

# The BIST probe build of $(BIST_PROGRAM) with mbist.v edited
$(SURVIVOR_BIST_PROGRAM): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(SURVIVOR_BIST_EDIT)
	rm -rf $(SURVIVOR_BIST_DIR)/rtl; mkdir -p $(SURVIVOR_BIST_DIR)/rtl
	cp $(BENCH_RTL) $(SURVIVOR_BIST_DIR)/rtl/
	sed -i -f $(SURVIVOR_BIST_EDIT) $(SURVIVOR_BIST_DIR)/rtl/mbist.v
	! cmp -s rtl/mbist.v $(SURVIVOR_BIST_DIR)/rtl/mbist.v || { echo "$(SURVIVOR_BIST_EDIT) changes nothing"; exit 1; }
	timeout $(SURVIVOR_BUILD_LIMIT) $(BENCH_VERILATOR) -DBIST_PROBE --Mdir $(SURVIVOR_BIST_DIR)/obj -o zionsville_tb \
		$(BENCH_MODELS) $(SURVIVOR_BIST_DIR)/rtl/*.v tb/zionsville_tb.sv > $(SURVIVOR_BIST_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(SURVIVOR_BIST_DIR)/build.log; exit 1; }
