source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

# Setup and slew are judged at the slow corner alone, as in the base's
# post-route stage: with both corners loaded the generated clocks mix their
# latencies (tx_d hold read -4.4 ns at route). Hold is the next stage's, at
# fast alone.
set kit_corners slow
set build_dir $::env(RESTART_DIR)
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]
set dir [stage_dir repair]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# From the routed wires with the kit's extraction rules, scaled as signoff
# scales them: 1.12 times the capacitance at slow and 0.88 at fast. The
# extraction runs in a session of its own, which leaves this session's
# wires (and the clock wires that the next stages keep) as routed.
keep_extract $dir/routed.spef
foreach {corner scale} {slow 1.12} {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $dir/routed.spef > $dir/routed_$corner.spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $dir/routed_$corner.spef} units] || $units != 1} {
        error "restart: no capacitance unit to scale in routed.spef"
    }
    read_spef $dir/routed_$corner.spef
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
set blockages [keep_blockages_begin]
detailed_placement
keep_blockages_end $blockages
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

write_metrics repair [concat [core_utilisation] [list repair_cells_added $added cells_resized $resized cells_moved $moved]]
save_stage repair
