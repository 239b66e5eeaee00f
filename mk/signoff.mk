# SIGN-OFF
# make signoff: every stage from the checkout to the GDS, the signoff command
# in full and, beside it, its power and ir checks on the BIST workload, then
# the project's own scripts on the final database and netlist. Each part runs
# even when an earlier one fails, and the target fails when any of them did.
SIGNOFF_CPUS ?= 0-13
SIGNOFF_BIST_CONFIG := signoff/zionsville_bist.toml
FINAL_NETLIST := $(FLOW_DIR)/final/final.v

.PHONY: signoff signoff-run signoff-bist signoff-own final-netlist routed-picture

signoff:
	$(MAKE) --no-print-directory final gds final-netlist
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k -O signoff-run signoff-bist || status=1; \
	$(MAKE) --no-print-directory -k signoff-own || status=1; \
	exit $$status

signoff-run:
	taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS)

# SIGNOFF_FLAGS go to the full run alone, because a record of two checks
# would be partial.
signoff-bist:
	taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_BIST_CONFIG) --only power,ir --out $(SIGNOFF_BIST_OUT) -j 8

# The scan check needs the stitched netlist of the final database.
final-netlist: $(FINAL_NETLIST)
$(FINAL_NETLIST): $(FLOW_DIR)/final/final.odb scripts/write_netlist.tcl
	FLOW_NETLIST_DB=$< FLOW_NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; exit 1; }

signoff-own: final-netlist
	@status=0; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory -k supply-reports clock-check || status=1; \
	FLOW_CHECK_DB=$(FLOW_DIR)/final/final.odb $(FLOW_CHECK) || status=1; \
	$(MAKE) --no-print-directory io-timing || status=1; \
	exit $$status

# LAYOUT PICTURE
# The final GDS with the platform's layer colours, fill and seal ring included.
routed-picture: $(FLOW_DIR)/final/final.gds scripts/layout_render.py
	$(PYTHON_EXE) scripts/layout_render.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp runs/routed.png 800

# I/O TIMING
# The worst setup and hold slack of each port group, for the integration
# notes, from signoff's timing sessions of func and shift at each corner.
IO_TIMING := $(BUILD)/io_timing.txt

.PHONY: io-timing
io-timing:
	@mkdir -p $(BUILD); rm -f $(IO_TIMING); status=0; \
	for mode in func shift; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		sta=$(SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tcl; \
		IO_STA=$$sta $(OPENROAD) scripts/io_timing.tcl > $(BUILD)/io_timing.$$mode.$$corner.log 2>&1 || status=1; \
		grep '^io_timing' $(BUILD)/io_timing.$$mode.$$corner.log >> $(IO_TIMING) || { echo "io_timing: nothing from $$sta"; status=1; }; \
	done; done; cat $(IO_TIMING); exit $$status
