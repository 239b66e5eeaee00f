source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

# Hold is judged at the fast corner alone, on the route stage's extraction
# scaled as signoff scales it there. A net that the repair stage made has no
# wire yet and counts its pins alone, which makes its delay shorter, so the
# repair errs towards more hold delay.
set kit_corners fast
set build_dir $::env(RESTART_DIR)
load_stage repair
set block [ord::get_db_block]
set dir [stage_dir hold]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/} $build_dir/repair/routed.spef > $dir/routed_fast.spef
if {[catch {exec grep -c {^\*C_UNIT 0.88 PF$} $dir/routed_fast.spef} units] || $units != 1} {
    error "restart: no capacitance unit to scale in routed.spef"
}
read_spef $dir/routed_fast.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
report_worst_slack -min
log_step parasitics

# REPAIR
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
report_worst_slack -min
log_step repair

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set blockages [keep_blockages_begin]
detailed_placement
keep_blockages_end $blockages
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set record [open $dir/changes.txt w]
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        puts $record "added $name [[$inst getMaster] getName]"
        incr added
        continue
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
        puts $record "moved $name"
        incr moved
    }
}
close $record
puts "restart: hold repair added $added cells and moved $moved"
log_step legalize

# ROUTE AGAIN
# A global route of the whole die, as in the patch stage, since the repairs
# of two sessions changed the nets. Clock nets keep their routes
# (restart_keep.tcl). Pin access is left to the detailed route. A
# pin_access call here would load the router's view of the die before the
# nets are held, and detailed_route reuses that view: on eco-11 the router
# then took the held nets as its own, moved them round the trunk's base
# markers and laid signal wires across the kept wires (222 shorts).
set clock_held [keep_clock_begin {} $dir/clock_held.txt]
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
log_step global_route
keep_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
log_step detailed_route
set rounds 0
while {[check_antennas] && $rounds < 4} {
    repair_antennas sg13g2_antennanp
    keep_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
set clock_released [keep_clock_end $dir/clock_held.txt]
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
write_metrics hold [concat [core_utilisation] [list hold_cells_added $added cells_moved $moved \
    router_violations $violations antenna_rounds $rounds nets_rerouted $rerouted clock_nets_held $clock_held clock_nets_let_go [llength $keep_moved]]]
save_stage hold
