source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

set build_dir $::env(RESTART_DIR)
load_stage patch
set block [ord::get_db_block]
set dir [stage_dir route]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
    error "restart: the patch database holds no global routes"
}

# DETAILED ROUTE
keep_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
log_step detailed_route
write_db $dir/routed.odb

# ANTENNAS
# The reroute can break antenna rules on long new nets; each round takes
# diodes and routes again, with the fill out.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    keep_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
# The clock nets that the patch stage held get their own wires back.
set clock_released [keep_clock_end $build_dir/patch/clock_held.txt]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $dir/antennas.txt
check_supplies
log_step antennas

set violations 0
if {[file exists $dir/drc.rpt]} {
    set report [open $dir/drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
write_metrics route [concat [core_utilisation] [list router_violations $violations antenna_rounds $rounds clock_nets_kept $clock_released]]
save_stage route
