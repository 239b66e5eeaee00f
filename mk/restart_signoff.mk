# SIGN-OFF OF THE SEQUENCE-RESTART ECO
# make signoff-restart: the base to its GDS, the ECO round on its final
# database, the signoff command on zionsville-restart in full and on its
# BIST workload, then the project's own checks on the ECO database, netlist
# and GDS (the kit's rules that signoff does not read, mk/kit_rules.mk). Each part runs even when an earlier one fails. The own checks
# write to folders of their own, so the base's results stay as they are.
RESTART_CONFIG := signoff/zionsville_restart.toml
RESTART_BIST_CONFIG := signoff/zionsville_restart_bist.toml
RESTART_SIGNOFF_OUT := $(BUILD)/signoff/zionsville-restart
RESTART_BIST_OUT := $(BUILD)/signoff/zionsville-restart-bist
RESTART_NETLIST := $(RESTART_DIR)/final/final.v
RESTART_OWN = OWN_DIR=$(BUILD)/own_checks_restart FINAL_ODB=$(RESTART_DIR)/final/final.odb \
    SIGNOFF_OUT=$(RESTART_SIGNOFF_OUT) SIGNOFF_BIST_OUT=$(RESTART_BIST_OUT) \
    SUPPLY_REPORTS=$(BUILD)/supply_reports_restart IO_TIMING=$(BUILD)/io_timing_restart.txt

.PHONY: signoff-restart signoff-restart-run signoff-restart-bist signoff-restart-own

signoff-restart:
	$(MAKE) --no-print-directory restart
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k -O signoff-restart-run signoff-restart-bist || status=1; \
	$(MAKE) --no-print-directory -k signoff-restart-own || status=1; \
	exit $$status

signoff-restart-run:
	taskset -c $(SIGNOFF_CPUS) signoff run $(RESTART_CONFIG) --out $(RESTART_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS)

signoff-restart-bist:
	taskset -c $(SIGNOFF_CPUS) signoff run $(RESTART_BIST_CONFIG) --only power,ir --out $(RESTART_BIST_OUT) -j 8

signoff-restart-own:
	@status=0; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(RESTART_NETLIST) $(RESTART_OWN) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(RESTART_NETLIST) $(RESTART_OWN) || status=1; \
	$(MAKE) --no-print-directory -k supply-reports clock-check $(RESTART_OWN) || status=1; \
	FLOW_CHECK_DB=$(RESTART_DIR)/final/final.odb $(FLOW_CHECK) || status=1; \
	$(MAKE) --no-print-directory io-timing $(RESTART_OWN) || status=1; \
	$(MAKE) --no-print-directory kit-rules KIT_RULES_GDS=$(RESTART_DIR)/final/final.gds || status=1; \
	$(MAKE) --no-print-directory antenna-strict KIT_RULES_GDS=$(RESTART_DIR)/final/final.gds || status=1; \
	exit $$status
