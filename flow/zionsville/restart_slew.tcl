source [file dirname [info script]]/setup.tcl

# DATA TRANSITION AT SLOW, ON THE LAST WIRES
# On eco-05 sign-off found restart_12/A0 and restart_29/A0 at 3.17 ns of
# transition at slow, against Liberty's 2.507 ns: the close stage's detailed
# route took the net of restart_259 (an o21ai_1) 918 um round an SRAM, after
# that stage's repair had judged the net on the hold stage's wires. This
# stage, after the close stage and before the clock stage, judges transition
# and capacitance at slow on parasitics extracted from the close stage's
# wires, scaled as in the close stage. With no pin over, the close stage's
# file itself is the stage's database. Otherwise
# repair_design buffers the nets within its margins and every signal wire is
# routed again from incremental guides, as in the close stage, and the
# figures are judged once more on the new wires.
set kit_corners slow
set build_dir $::env(RESTART_DIR)
load_stage close
set block [ord::get_db_block]
set dir [stage_dir slew]
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 nominal
set ::clock_tree_built 1

proc extract_slow {dir} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $dir/routed.spef
    exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $dir/routed.spef > $dir/routed_slow.spef
    if {[catch {exec grep -c {^\*C_UNIT 1.12 PF$} $dir/routed_slow.spef} units] || $units != 1} {
        error "restart slew: no capacitance unit to scale in routed.spef"
    }
    read_spef $dir/routed_slow.spef
}

# Pins over Liberty's transition limit and nets over its capacitance limit,
# as the timer counts them.
proc electrical_violations {label} {
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts "restart slew $label: $slew transition and $cap capacitance violations at slow"
    report_check_types -max_slew -max_capacitance -violators
    return [list $slew $cap]
}

extract_slow $dir
read_sdc $sdc_dir/func.sdc
lassign [electrical_violations before] slew_before cap_before
set slew_after $slew_before
set cap_after $cap_before
log_step judge

set added 0
set moved 0
set rerouted 0
set rounds 0
if {$slew_before || $cap_before} {
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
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
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set record [open $dir/changes.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            puts $record "added $name [[$inst getMaster] getName]"
            incr added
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
    while {[check_antennas] && $rounds < 4} {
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

    # Extraction drops the router's patches, so the database is saved first.
    save_stage slew
    extract_slow $dir
    lassign [electrical_violations after] slew_after cap_after
} else {
    # Extraction dropped the router's patches from this session's copy, so
    # the close stage's file itself is the stage's database.
    close [open $dir/changes.txt w]
    file copy -force $build_dir/close/close.odb $dir/slew.odb.tmp
    file rename -force $dir/slew.odb.tmp $dir/slew.odb
    puts "saved $dir/slew.odb, a copy of the close stage's database"
}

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
write_metrics slew [list slew_violations_before $slew_before cap_violations_before $cap_before \
    slew_violations_after $slew_after cap_violations_after $cap_after slew_cells_added $added \
    cells_moved $moved nets_rerouted $rerouted antenna_rounds $rounds router_violations $violations]
