source [file dirname [info script]]/setup.tcl

set build_dir $::env(RESTART_DIR)
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]
set dir [stage_dir repair]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# From the routed wires with the kit's extraction rules, scaled as signoff
# scales them: 1.12 times the capacitance at slow and 0.88 at fast.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $dir/routed.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $dir/routed.spef > $dir/routed_$corner.spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $dir/routed_$corner.spef} units] || $units != 1} {
        error "restart: no capacitance unit to scale in routed.spef"
    }
    read_spef -corner $corner $dir/routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
log_step parasitics

# REPAIR
# Only cells are added or resized. The base cells that repair leaves alone
# stay locked in the legalization after it.
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
log_step repair

set changes [open $build_dir/patch/changes.txt]
set touched [dict create]
while {[gets $changes line] >= 0} {
    if {[lindex $line 0] in {added clock_leaf}} {
        dict set touched [lindex $line 1] 1
    }
}
close $changes
set locked {}
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[dict exists $touched $name]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set record [open $dir/changes.txt w]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        puts $record "added $name [[$inst getMaster] getName]"
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $record "resized $name [dict get $masters $name] [[$inst getMaster] getName]"
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
        puts $record "moved $name"
        incr moved
    }
}
close $record
puts "restart: repair added $added cells, resized $resized and moved $moved"
log_step legalize

# ROUTE AGAIN
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
log_step global_route
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
log_step detailed_route
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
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
write_metrics repair [concat [core_utilisation] [list repair_cells_added $added cells_resized $resized cells_moved $moved \
    router_violations $violations antenna_rounds $rounds nets_rerouted $rerouted]]
save_stage repair
