source [file dirname [info script]]/setup.tcl

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)

# The slow corner alone. With both corners loaded, the generated and
# forwarded clocks mix their latencies, and clk_tx_out read 4 ns worse than
# it is after the tree.
set kit_corners slow
load_stage $stage
set report_dir [stage_dir $stage/timing]

# Clocks propagate once the tree is built.
set ::clock_tree_built [expr {$stage ne "place"}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

# CONSTRAINTS
# Every name in the SDC must match an object.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_dir/$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
    error $message
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_log]

estimate_parasitics -placement

# Endpoints without a constraint or registers without a clock stop CI. The
# rest of check_setup is listed for reading, since signoff judges it.
with_output_to_variable unconstrained_log {
    check_setup -verbose -unconstrained_endpoints -no_clock
}
with_output_to_variable setup_log {
    check_setup -verbose
}

# SLACK BY PATH GROUP
set file [open $report_dir/$mode.txt w]
puts $file "mode $mode, stage $stage, slow corner, placement parasitics, $clocks"
puts $file ""
puts $file [format "%-16s %10s %10s %8s" group wns_ns tns_ns failing]
# A path found earlier is freed by the next search, so each slack is read
# before the next one starts.
foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1 -corner slow]
    if {![llength $worst]} {
        continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -corner slow]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $file [format "%-16s %10.3f %10.3f %8d" $group $wns $tns [llength $failing]]
}
puts $file ""
foreach corner $kit_corners {
    set worst [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -corner $corner]
    if {[llength $worst]} {
        puts $file [format "hold_wns_%s_ns %.3f" $corner [get_property [lindex $worst 0] slack]]
    }
}
puts $file "unmatched_constraints [llength $unmatched]"
# A forwarded clock's own output port is no data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set unconstrained {}
foreach line [regexp -all -inline -line {^  \S.*$} $unconstrained_log] {
    if {[string trim $line] ni $clock_sources} {
        lappend unconstrained [string trim $line]
    }
}
puts $file "unconstrained_endpoints [llength $unconstrained]"
puts $file ""
puts $file [join [concat $unmatched $unconstrained] "\n"]
puts $file $setup_log
close $file

with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}
set file [open $report_dir/$mode.paths.txt w]
puts $file $paths
close $file
puts "timing: $report_dir/$mode.txt"
