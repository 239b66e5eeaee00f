source [file dirname [info script]]/setup.tcl

# One session for each test mode, since a mode's clocks and constants
# replace the others'. The functional mode was repaired with the tree.
set mode $::env(FLOW_MODE)
set stage hold_$mode
load_stage $::env(FLOW_FROM)
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
estimate_parasitics -placement

# REPAIR
# Shift mode brings the reset bound through the test bypass and the scan
# paths between clock domains, which the test muxes clock from one pad, and
# BIST mode the test data into the SRAMs.
# Buffers and margins as in the tree stage.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_timing -setup -skip_last_gasp
log_step repair_setup
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.1
log_step repair_hold
detailed_placement
check_placement -verbose

global_connect
check_supplies
write_metrics $stage [core_utilisation]
save_stage $stage
