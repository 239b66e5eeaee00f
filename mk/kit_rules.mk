# KIT RULES THAT SIGNOFF DOES NOT READ
# signoff's drc runs the kit's main deck, and its extra rules where [decks]
# extra_rules is set, but reads no cut inside a pad and runs none of the
# deck's recommended rules; its antenna check reads the technology LEF, so
# it sees no macro's own wire and counts a driver that only a higher metal
# joins. Two own checks on a finished GDS (KIT_RULES_GDS, the round's by
# default):
#
# - kit-rules: the kit's main deck, recommended rules on, on the whole die
#   for the cut tables (Via1 to TopVia2) and TopMetal2; and TM2.bR, a
#   recommended rule, by scripts/own/tm2_wide_space.py, since the deck's own
#   TM2.bR finds no pair (it takes the separation between TopMetal2 and its
#   own wide part, which overlap: none on release 1.0.3's GDS, where the
#   space check finds 33). The pad table is left out: its recommended Pad.fR
#   marks the kit's bond pad against its own I/O cell, which signoff notes.
# - antenna-strict: a copy of the kit's antenna deck, made here by sed from
#   the kit's file, that counts a diode only from the metal that joins it
#   and drops the deck's one flag for a diode anywhere on the net. A ratio
#   up to 220 against the limit of 200 stands; the copy measures what the
#   kit's deck does not, and that margin follows the ratio's spread between
#   the two decks' counts. It takes over half an hour on the die.
#
# Each writes its markers by rule and a PASS or FAIL line. kit-rules-faults
# runs both on the base's GDS (release 1.0.3's layout), which has the faults
# that the checks are for, and fails unless each check fails there.
KIT_RULES_GDS ?= $(BUILD)/zionsville_restart/final/final.gds
KIT_RULES_TOP ?= zionsville
KIT_RULES_DIR ?= $(BUILD)/kit_rules/$(basename $(notdir $(patsubst %/final/final.gds,%,$(KIT_RULES_GDS))))
KIT_RULES_CPUS ?= 10-14
KIT_RULES_THREADS ?= 5
KIT_RULES_TABLES := via1 vian topvia1 topvia2 topmetal2
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_ANTENNA_LIMIT := 220

.PHONY: kit-rules antenna-strict kit-rules-faults

kit-rules:
	@test -r $(KIT_RULES_GDS) || { echo "kit_rules FAIL: cannot read $(KIT_RULES_GDS)"; exit 1; }
	rm -rf $(KIT_RULES_DIR)/tables && mkdir -p $(KIT_RULES_DIR)/tables
	taskset -c $(KIT_RULES_CPUS) python3 $(KIT_DRC)/run_drc.py --path $(abspath $(KIT_RULES_GDS)) --topcell $(KIT_RULES_TOP) \
	    --run_dir $(abspath $(KIT_RULES_DIR))/tables $(addprefix --table ,$(KIT_RULES_TABLES)) --mp $(words $(KIT_RULES_TABLES)) \
	    > $(KIT_RULES_DIR)/tables.log 2>&1 || grep -q "Violations were detected in the layout" $(KIT_RULES_DIR)/tables.log \
	    || { tail -5 $(KIT_RULES_DIR)/tables.log; echo "kit_rules FAIL: the deck stopped"; exit 1; }
	@found=$$(ls $(KIT_RULES_DIR)/tables/*_full.lyrdb 2>/dev/null | wc -l); \
	test $$found = 1 || { echo "kit_rules FAIL: the deck wrote $$found merged reports, not one"; exit 1; }; \
	for table in $(KIT_RULES_TABLES); do \
	    grep -q "Starting .*$$table\|tables selected: .*$$table" $(KIT_RULES_DIR)/tables/*.log $(KIT_RULES_DIR)/tables.log \
	        || { echo "kit_rules FAIL: no run of table $$table in the logs"; exit 1; }; \
	done; \
	grep -q "RECOMMENDED enabled: true" $(KIT_RULES_DIR)/tables/*.log \
	    || { echo "kit_rules FAIL: the recommended rules did not run"; exit 1; }
	@status=0; \
	python3 scripts/own/lyrdb_markers.py --name kit_rules $(KIT_RULES_DIR)/tables/*_full.lyrdb || status=1; \
	taskset -c $(KIT_RULES_CPUS) $(PYTHON_EXE) scripts/own/tm2_wide_space.py --gds $(KIT_RULES_GDS) --top $(KIT_RULES_TOP) || status=1; \
	exit $$status

antenna-strict:
	@test -r $(KIT_RULES_GDS) || { echo "antenna_strict FAIL: cannot read $(KIT_RULES_GDS)"; exit 1; }
	mkdir -p $(KIT_RULES_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_DRC)/rule_decks/antenna.drc > $(KIT_RULES_DIR)/strict.drc
	@test $$(grep -c '"d" => diode, var =>' $(KIT_RULES_DIR)/strict.drc) = 1 \
	    && test $$(grep -c "area(d) > 0.16 ? 0 : area(#{var})" $(KIT_RULES_DIR)/strict.drc) = 1 \
	    && ! grep -q "area(d) > 0.16 ? 1 : 0" $(KIT_RULES_DIR)/strict.drc \
	    || { echo "antenna_strict FAIL: the kit's antenna deck did not take the edit"; exit 1; }
	rm -f $(KIT_RULES_DIR)/antenna.lyrdb
	taskset -c $(KIT_RULES_CPUS) klayout -b -r $(KIT_RULES_DIR)/strict.drc -rd input=$(abspath $(KIT_RULES_GDS)) \
	    -rd topcell=$(KIT_RULES_TOP) -rd report=$(abspath $(KIT_RULES_DIR))/antenna.lyrdb -rd log=$(abspath $(KIT_RULES_DIR))/antenna_deck.log \
	    -rd threads=$(KIT_RULES_THREADS) > $(KIT_RULES_DIR)/antenna.log 2>&1 \
	    || { tail -5 $(KIT_RULES_DIR)/antenna.log; echo "antenna_strict FAIL: the deck stopped"; exit 1; }
	python3 scripts/own/lyrdb_markers.py --name antenna_strict --ratio-limit $(KIT_ANTENNA_LIMIT) $(KIT_RULES_DIR)/antenna.lyrdb

KIT_RULES_BAD_GDS ?= $(BUILD)/zionsville/final/final.gds

kit-rules-faults:
	@mkdir -p $(BUILD)/kit_rules
	@status=0; \
	for check in kit-rules antenna-strict; do \
	    if $(MAKE) --no-print-directory $$check KIT_RULES_GDS=$(KIT_RULES_BAD_GDS) KIT_RULES_DIR=$(BUILD)/kit_rules/faults \
	        > $(BUILD)/kit_rules/faults_$$check.log 2>&1; then \
	        echo "$$check: not caught on $(KIT_RULES_BAD_GDS)"; status=1; \
	    else echo "$$check:"; grep -E ' FAIL|: .*marker' $(BUILD)/kit_rules/faults_$$check.log | head -6; fi; \
	done; exit $$status
