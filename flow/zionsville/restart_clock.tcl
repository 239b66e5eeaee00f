source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

# CLOCK ARRIVALS AT SLOW
# With RESTART_CLOCK_ARRIVALS set (database, SPEF, output file), this script
# writes the slow-corner clock arrival of every clk_core sink, counted from
# the clock pad's pin as the project's clock check counts it, and exits.
# The stage runs it in a session of its own, since its own session holds
# the typ corner.
if {[info exists ::env(RESTART_CLOCK_ARRIVALS)]} {
    lassign $::env(RESTART_CLOCK_ARRIVALS) odb spef out
    set kit_corners slow
    read_db $odb
    read_kit_liberty $srams
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc_dir/func.sdc
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set sinks [all_registers -clock clk_core -clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
                if {[get_property $pin is_clock] && "clk_core" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
                    lappend sinks $pin
                }
            }
        }
    }
    set reference [get_property [get_pins pad_clk_core/pad] arrival_max_rise]
    set file [open $out w]
    foreach sink [lsort -unique $sinks] {
        if {[lmap clock [get_property $sink clocks] { get_full_name $clock }] ne [list clk_core]} {
            continue
        }
        set arrival [get_property $sink arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            puts $file "[get_full_name $sink] [format %.4f [expr {$arrival - $reference}]]"
        }
    }
    close $file
    exit
}

# CLOCK TRANSITION AT TYP
# Sign-off allows 150 ps of transition on a clock pin at typ. The round's
# whole-die routes move clock wires too: on eco-03, signoff-13 found one
# tile coder leaf at 194.7 ps (u_predictor.corner[6]/CLK), and no stage of
# the round judged clock transition. This stage, the last before final,
# judges every pin on a clock net at typ, on parasitics extracted from the
# slew stage's wires, and upsizes the buffer that drives each clock net with
# a pin over 145 ps. On release 1.0.3's final database this measure reads
# 136.4 ps at worst (clock_transmit_leaf_0), where sign-off read 134 ps. A
# net whose driver is already the largest buffer, or no buffer, is listed in
# the log and the metrics and left to sign-off's clocks check. Routing only
# the changed nets stops on this die with DRT-1010 on untouched SRAM and pad
# nets (as in records route-02 and eco-01, and in a trial of this stage), so
# after an upsize every signal wire is routed again from incremental guides,
# as in the close stage. With no pin over, the database is saved as the slew
# stage left it.
set kit_corners typ
set kit_liberty(typ) [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set kit_sram_corner(typ) typ_1p20V_25C
set build_dir $::env(RESTART_DIR)
load_stage slew
set db [ord::get_db]
set block [ord::get_db_block]
set dir [stage_dir clock]
set_routing_layers -signal $signal_layers -clock $clock_layers
# RESTART_CLOCK_LIMIT lowers the bar for a trial of the upsizing path on a
# database that already meets it; the round always runs at 0.145 ns.
set limit [expr {[info exists ::env(RESTART_CLOCK_LIMIT)] ? $::env(RESTART_CLOCK_LIMIT) : 0.145}]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

define_process_corner -ext_model_index 0 nominal
set ::clock_tree_built 1

proc extract_typ {dir} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $dir/typ.spef
    read_spef $dir/typ.spef
}

# Each clock net that reaches a register, clock gate or SRAM, with the worst
# transition at typ on those clock pins, in ns, as sign-off judges them (on
# release 1.0.3 the inputs of tree buffers see up to 259 ps here, and
# sign-off's worst clock pin was 134 ps). A clock net that the timer does not
# find is an error, never a skip.
proc clock_transitions {} {
    set worst [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "restart clock: clock net [$net getName] is not found by the timer"
        }
        set slew 0.0
        set sinks 0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock]} {
                continue
            }
            incr sinks
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
            }
        }
        if {$sinks} {
            dict set worst [$net getName] $slew
        }
    }
    return $worst
}

proc report_transitions {worst limit label} {
    set over {}
    set highest 0.0
    set highest_net ""
    dict for {name slew} $worst {
        if {$slew > $highest} {
            set highest $slew
            set highest_net $name
        }
        if {$slew > $limit} {
            lappend over $name
        }
    }
    puts [format "restart clock %s: %d clock nets with sinks, worst %.1f ps on %s, %d over %.0f ps" \
        $label [dict size $worst] [expr {$highest * 1000}] $highest_net [llength $over] [expr {$limit * 1000}]]
    return [list $over $highest]
}

# The first extraction runs in a session of its own (keep_extract), so that
# the wires this session keeps are the slew stage's as routed.
keep_extract $dir/typ.spef
read_spef $dir/typ.spef
read_sdc $sdc_dir/func.sdc
lassign [report_transitions [clock_transitions] $limit before] over_before before
set over_after $over_before
log_step judge

# SKEW AT SLOW
# On eco-09 and on eco-10's hold stage the latest sinks sat behind
# single-load balance buffers (clock_mixed_60, a sg13g2_buf_4 at 0.354 ns
# against 0.322 ns in release 1.0.3) whose input nets had gained coupling
# from the rerouted signal wires, and skew at slow was 0.614 and 0.601 ns.
# When skew at slow on the slew stage's wires is within 20 ps of the 0.6 ns
# limit or over it, the buffer that drives each sink later than the
# earliest sink plus 0.58 ns is upsized one step, if it is a buffer below
# sg13g2_buf_8 with at most two loads, as the transition upsizing does; the
# skew stage then judges the result.
set skew_aim 0.58
exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $dir/typ.spef > $dir/slow.spef
if {[catch {exec env [list RESTART_CLOCK_ARRIVALS=$build_dir/slew/slew.odb $dir/slow.spef $dir/arrivals_slow.txt] \
                 openroad -no_init -exit -threads 1 [file normalize [info script]] > $dir/arrivals_slow.log 2>@1} error]} {
    error "restart clock: no clock arrivals at slow, see $dir/arrivals_slow.log"
}
set arrivals {}
set file [open $dir/arrivals_slow.txt]
while {[gets $file line] >= 0} {
    lappend arrivals $line
}
close $file
if {![llength $arrivals]} {
    error "restart clock: no clock arrivals in $dir/arrivals_slow.txt"
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set skew_before [expr {$latest - $earliest}]
puts [format "restart clock: skew at slow %.3f ns, %s at %.3f ns to %s at %.3f ns" $skew_before \
          [lindex $arrivals 0 0] $earliest [lindex $arrivals end 0] $latest]
set skew_nets {}
if {$skew_before > $skew_aim} {
    foreach entry $arrivals {
        lassign $entry name arrival
        if {$arrival <= $earliest + $skew_aim} {
            continue
        }
        set pin [sta::sta_to_db_pin [get_pins $name]]
        set net [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} && $loads <= 2} {
            if {[$net getName] ni $skew_nets} {
                lappend skew_nets [$net getName]
                puts [format "restart clock: %s at %.3f ns, %s (%s, %d loads) to be upsized" $name $arrival \
                          [$driver getName] $master $loads]
            }
        } else {
            puts [format "restart clock: %s at %.3f ns is driven by %s (%d loads), not upsized" $name $arrival \
                      [expr {$master eq "" ? "no cell" : $master}] $loads]
        }
    }
}
foreach name $skew_nets {
    if {$name ni $over_before} {
        lappend over_before $name
    }
}
log_step skew

# Nets whose driver this stage can upsize, and those it cannot.
set upsized {}
set rerouted 0
set kept {}
set over {}
foreach name $over_before {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set index [expr {$driver eq "" ? -1 : [lsearch -exact $sizes [[$driver getMaster] getName]]}]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        puts "restart clock: $name is driven by [expr {$driver eq "" ? "no cell" : [[$driver getMaster] getName]}], not upsized"
        lappend kept $name
    } else {
        lappend over $name
    }
}
if {[llength $over]} {
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    remove_fillers
    foreach name $over {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "restart clock: clock net $name has no driving cell"
        }
        set master [[$driver getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            error "restart clock: clock net $name is driven by $master, which this stage cannot upsize"
        }
        $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        puts "restart clock: [$driver getName] $master to [lindex $sizes [expr {$index + 1}]] for $name"
        lappend upsized $driver
    }

    # Only the upsized buffers move to legal sites.
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $upsized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
    log_step legalize

    # From a global route of the whole die with the clock nets held, as in
    # the close stage, with pin access left to the detailed route.
    # Every other clock net keeps its route (restart_keep.tcl); the nets on
    # both sides of an upsized buffer are routed again.
    set released {}
    foreach name $over {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                    lappend released [[$pin getNet] getName]
                }
            }
        }
    }
    keep_clock_begin $released $dir/clock_held.txt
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
    keep_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 4} {
        repair_antennas sg13g2_antennanp
        keep_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
        incr rounds
    }
    keep_clock_end $dir/clock_held.txt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_antennas -report_file $dir/antennas.txt
    check_supplies
    log_step route

    # The change list, for the frozen table: an upsized leaf is a change to
    # the clock tree.
    set record [open $dir/changes.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            puts $record "added $name [[$inst getMaster] getName]"
            continue
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts $record "clock_leaf $name [dict get $masters $name] [[$inst getMaster] getName]"
        } elseif {[dict get $places $name] ne [$inst getLocation]} {
            puts $record "moved $name"
        }
    }
    close $record

    # Extraction drops the router's patches, so the database is saved first.
    save_stage clock
    extract_typ $dir
    lassign [report_transitions [clock_transitions] $limit after] over_after after
} else {
    # Extraction dropped the router's patches from this session's copy, so
    # the slew stage's file itself is the stage's database.
    close [open $dir/changes.txt w]
    file copy -force $build_dir/slew/slew.odb $dir/clock.odb.tmp
    file rename -force $dir/clock.odb.tmp $dir/clock.odb
    # A copy keeps its source's date, which make would take as older than
    # this stage's stamp.
    file mtime $dir/clock.odb [clock seconds]
    puts "saved $dir/clock.odb, a copy of the slew stage's database"
    set after $before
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
write_metrics clock [list skew_slow_before_ns [format %.3f $skew_before] buffers_for_skew [llength $skew_nets] \
    clock_transition_typ_before_ps [format %.1f [expr {$before * 1000}]] \
    clock_transition_typ_after_ps [format %.1f [expr {$after * 1000}]] clock_nets_over [llength $over_after] \
    buffers_upsized [llength $upsized] nets_not_upsized [llength $kept] nets_rerouted $rerouted router_violations $violations]
