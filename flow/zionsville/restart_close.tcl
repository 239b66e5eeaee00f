source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

# The hold stage routes the die again after the last setup repair, and on
# that route sign-off found 48 setup misses at slow (worst -1.75 ns, in the
# tile coder). This stage repairs setup, slew and capacitance at slow on the
# hold stage's own wires, as the base's post-route stage does, and routes
# once more.
set kit_corners slow
set build_dir $::env(RESTART_DIR)
load_stage hold
set block [ord::get_db_block]
set dir [stage_dir close]
set_routing_layers -signal $signal_layers -clock $clock_layers

# NET NAMES
# A new net named after a bus register, such as session_value[9]_Q_restart,
# is written to SPEF with bare brackets, and sign-off then finds no
# parasitics for it. Such a net is renamed without them.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match *_restart $name] && [regexp {[][]} $name]} {
        $net rename [string map {[ _ ] _ \\ {}} $name]
        incr renamed
    }
}
puts "restart: $renamed nets renamed"

# PARASITICS
# In a session of their own (keep_extract), from the renamed nets.
keep_extract $dir/routed.spef
exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $dir/routed.spef > $dir/routed_slow.spef
if {[catch {exec grep -c {^\*C_UNIT 1.12 PF$} $dir/routed_slow.spef} units] || $units != 1} {
    error "restart: no capacitance unit to scale in routed.spef"
}
read_spef $dir/routed_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
report_worst_slack -max
report_tns
log_step parasitics

# REPAIR
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
report_worst_slack -max
report_tns

# NEW NETS ON PLACEMENT ESTIMATES
# The nets that the repairs above created have no extracted parasitics, so
# the resizer judged them on wire load models (EST-0027): on eco-09 a chain
# of three sg13g2_buf_1 fanout buffers from the repair, close and slew
# stages, placed together and driving 0.7 to 1.2 mm each, left -2.08 ns at
# slow after the last route. The resizer takes no mix of extracted and
# estimated parasitics (EST-0104), so once the repairs are done every net is
# estimated from placement and slew and capacitance are repaired again.
estimate_parasitics -placement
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
# From a global route of the whole die, as in the hold stage, with the clock
# nets held (restart_keep.tcl). Release 1.1 routed from incremental guides
# here; with the clock nets held from the start of that session, the
# placement check failed on 13,541 cells under their special wires, and
# with them held later the router would meet special nets that it had
# taken as its own. Pin access is left to the detailed route for that
# reason, as in the hold stage.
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
write_metrics close [concat [core_utilisation] [list close_cells_added $added cells_moved $moved \
    nets_renamed $renamed router_violations $violations antenna_rounds $rounds nets_rerouted $rerouted clock_nets_held $clock_held clock_nets_let_go [llength $keep_moved]]]
save_stage close
