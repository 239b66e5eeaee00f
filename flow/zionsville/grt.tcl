source [file dirname [info script]]/setup.tcl

load_stage $::env(FLOW_FROM)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set dir [stage_dir grt]

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps a third of its
# tracks free. Metal5 also carries the power straps, which the router
# already sees as blockages.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
file delete -force $dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
log_step global_route

# TIMING AT GLOBAL ROUTE
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# None here. Each repeater that repair_design or repair_timing inserts asks
# the global router for its nets again, and where the routes overflow the
# router's maze passes made that take over half an hour without an end in
# sight (the second pass's runs, 31 and 903 overflows). The ECO stage
# repairs setup, hold, transition and capacitance on the routed and
# extracted database instead.
log_step repair

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas
log_step antennas

# FILL CELLS
# Plain fill only, because the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
log_step fill

# OVERFLOW
# Detailed routing starts only from a global route without overflow. The
# router writes its congestion report only when overflow is left.
set overflow 0
if {[file exists $dir/congestion.rpt]} {
    set report [open $dir/congestion.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: (Horizontal|Vertical) congestion} $line]} {
            incr overflow
        }
    }
    close $report
}
write_metrics grt [concat [core_utilisation] [list overflow_gcells $overflow]]
save_stage grt
if {$overflow} {
    error "global route: $overflow congested gcells, see $dir/congestion_repair.rpt"
}
