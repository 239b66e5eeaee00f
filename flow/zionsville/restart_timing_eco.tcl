source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

# TIMING ECO ON THE ROUTED DATABASE
# The slew stage repairs setup and data transition on its own extracted
# wires, but each of its rounds routes every signal wire of the die again,
# and that route makes new misses: in eco-12 the three rounds read -1.149,
# -0.282 and -0.768 ns of setup at slow after their routes, each from a net
# that the route had made long (the third from _184696_, an sg13g2_nand3_1
# whose one load got 0.189 pF of wire), although each round's resizing had
# taken the worst slack to -0.035, +0.119 and -0.017 ns on the wires before
# it. This stage, after the clock stage and before the skew stage, judges
# setup, transition and capacitance at slow on parasitics extracted from
# the clock stage's wires, scaled as in the slew stage, and mends what it
# finds without routing the die again:
#
# - a core pin over its limit gets a strong buffer at its net's driver,
#   and repair_design at no margin mends the rest, with
#   new buffers at least sg13g2_buf_4 and no delay cells, as in the slew
#   stage;
# - repair_timing resizes cells on the missing paths to a margin of 0.1 ns,
#   flip-flops and cells on clock nets excepted;
# - the new and resized cells are legalized with every other cell locked;
# - every routed signal net that touches no changed cell, and whose wire
#   lies over none on Metal1 or Metal2, is held with its wire as the clock
#   nets are held (restart_keep.tcl), so that the global and detailed
#   routes route the changed nets alone;
# - each held net is released with its wire unchanged, byte for byte, and
#   the stage stops if one is not;
# - the wires are extracted again and judged, and what is still over is
#   listed as a miss in the log and the metrics.
#
# With nothing to mend, the clock stage's file itself is the stage's
# database.
set kit_corners slow
set build_dir $::env(RESTART_DIR)
load_stage clock
set block [ord::get_db_block]
set dir [stage_dir timing_eco]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

proc eco_extract {dir} {
    keep_extract $dir/routed.spef
    exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $dir/routed.spef > $dir/routed_slow.spef
    if {[catch {exec grep -c {^\*C_UNIT 1.12 PF$} $dir/routed_slow.spef} units] || $units != 1} {
        error "restart timing eco: no capacitance unit to scale in routed.spef"
    }
    read_spef $dir/routed_slow.spef
}

proc eco_find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "restart timing eco: no instance $name"
}

# Core pins over Liberty's transition or capacitance limit, read from the
# timer's violator report as in the slew stage: the board-facing pad pins
# are left out, and every line is read or the stage stops.
proc eco_violations {dir label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set report [open $dir/violators_$label.txt w]
    puts -nonewline $report $text
    close $report
    set core {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line in {"max slew" "max capacitance"} || [string match "Pin *" $line]
                || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name pin]} {
            error "restart timing eco: line not read in violators_$label.txt: $line"
        }
        set inst [eco_find_inst $name]
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            lappend core "[$inst getName]/$pin"
        }
    }
    return $core
}

proc eco_judge {dir label} {
    set core [eco_violations $dir $label]
    set slack [sta::worst_slack -max]
    puts "restart timing eco $label: worst setup slack [format %.3f $slack] ns at slow,\
          [llength $core] core pins over their transition or capacitance limit"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {cap slew fanout} -digits 3
    return [list $slack $core]
}

# HELD SIGNAL NETS
# eco_bins, eco_crosses, eco_hold_begin, eco_hold_end and eco_detailed_route
# are in restart_hold_nets.tcl.
source [file dirname [info script]]/restart_hold_nets.tcl

# JUDGE
eco_extract $dir
read_sdc $sdc_dir/func.sdc
lassign [eco_judge $dir before] setup_before core_before
set setup_after $setup_before
set core_after $core_before
log_step judge

# ROUNDS
# Each round mends what the last judgement found, routes the changed nets
# alone and judges again. A core pin over its limit
# gets an sg13g2_buf_8 at its net's driver, as in the slew stage: in
# eco-12 four of the five such pins sat on two nets of one load whose pins
# lie 204 and 231 um apart and whose wires run 792 and 975 um, 586 and 719 um
# of it on Metal5, and repair_design at no margin left them over.
# repair_design then mends the rest at no margin. Cells on the
# missing setup paths are resized to a margin of 0.1 ns; flip-flops and
# cells on clock nets are left as they are, since a resized flip-flop is
# legalized off its held clock wire.
set added 0
set resized 0
set moved 0
set routed 0
set held 0
set rounds 0
set buffered 0
set eco_rounds 0
close [open $dir/changes.txt w]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
# One round runs. A second round in the same session stopped in both
# trials on eco-12: without the incremental mode below, with the
# segmentation fault described there; with it, the detailed route stopped
# with DRT-0218 (guide not connected) on nets of the 280 that the second
# global route took, about 200 of which had lost their wires, none of them
# named by the round. The loop is kept for a later mend of that.
set eco_round_limit 1
while {($setup_after < 0 || [llength $core_after]) && $eco_rounds < $eco_round_limit} {
    incr eco_rounds
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    remove_fillers

    set nets [dict create]
    foreach pin $core_after {
        regexp {^(.+)/([^/]+)$} $pin -> name term
        set net [[[eco_find_inst $name] findITerm $term] getNet]
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
                || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
            puts "restart timing eco: $name has no standard-cell driver"
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] restart_eco_buffer_$buffered]
        set input [odb::dbNet_create $block restart_eco_buffer_${buffered}_in]
        $driver disconnect
        $driver connect $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "restart timing eco: [$buffer getName] drives $name for [[$driver getInst] getName]"
        incr buffered
    }
    global_connect
    # The repairs run inside the global router's incremental mode. Outside
    # it, resizing stopped with a segmentation fault in the global router's
    # database callback (swapMaster, GlobalRouter::addDirtyNet) in a second
    # round, where repair_design had inserted no buffer before it; with the
    # mode open, a trial on the clock stage's database resized without it.
    global_route -start_incremental
    repair_design -slew_margin 0 -cap_margin 0
    if {[sta::worst_slack -max] < 0} {
        set kept {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} {
                continue
            }
            set clocked [[$inst getMaster] isSequential]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            if {$clocked} {
                $inst setDoNotTouch 1
                lappend kept $inst
            }
        }
        repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_pin_swap \
            -skip_buffer_removal
        foreach inst $kept {
            $inst setDoNotTouch 0
        }
    }
    puts "restart timing eco round $eco_rounds: worst setup slack [format %.3f [sta::worst_slack -max]] ns at slow after the repair"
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
    # The incremental mode is closed once the cells stand where they stay.
    # Closed before the legalization, it left guides that the detailed
    # route found unconnected (DRT-0218) on nets of moved cells; the guides
    # of every net routed again are cleared below in any case.
    global_route -end_incremental

    # The changed cells and their nets; eco_hold_begin adds the nets whose
    # wires lie over a changed cell.
    set record [open $dir/changes.txt a]
    set changed_boxes {}
    set released [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set change 0
        if {![dict exists $masters $name]} {
            puts $record "added $name [[$inst getMaster] getName]"
            incr added
            set change 1
        } else {
            if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
                puts $record "resized $name [dict get $masters $name] [[$inst getMaster] getName]"
                incr resized
                set change 1
            }
            if {[dict get $places $name] ne [$inst getLocation]} {
                puts $record "moved $name"
                incr moved
                set change 1
            }
        }
        if {!$change} {
            continue
        }
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] ne "SIGNAL"} {
                error "restart timing eco: changed cell $name is on [$net getSigType] net [$net getName]"
            }
            dict set released [$net getName] 1
        }
    }
    close $record
    puts "restart timing eco round $eco_rounds: [dict size $released] nets on changed cells"
    log_step legalize

    # ROUTE THE CHANGED NETS
    set clock_held [keep_clock_begin {} $dir/clock_held.txt]
    if {[llength $::keep_moved]} {
        error "restart timing eco: clock nets let go, which this stage does not route: $::keep_moved"
    }
    set held [eco_hold_begin released [eco_bins $changed_boxes] $dir/signal_held.txt]
    dict for {name -} $released {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        incr routed
    }
    global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
    log_step global_route
    eco_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    log_step detailed_route
    set antenna_round 0
    while {[check_antennas] && $antenna_round < 3} {
        repair_antennas sg13g2_antennanp
        eco_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
        incr antenna_round
        incr rounds
    }
    eco_hold_end $dir/signal_held.txt
    keep_clock_end $dir/clock_held.txt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_antennas -report_file $dir/antennas.txt
    check_supplies
    log_step antennas

    eco_extract $dir
    lassign [eco_judge $dir after_$eco_rounds] setup_after core_after
}
if {$eco_rounds} {
    save_stage timing_eco
} else {
    file copy -force $build_dir/clock/clock.odb $dir/timing_eco.odb.tmp
    file rename -force $dir/timing_eco.odb.tmp $dir/timing_eco.odb
    # A copy keeps its source's date, which make would take as older than
    # this stage's stamp.
    file mtime $dir/timing_eco.odb [clock seconds]
    puts "saved $dir/timing_eco.odb, a copy of the clock stage's database"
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
write_metrics timing_eco [list setup_slack_before [format %.3f $setup_before] setup_slack_after [format %.3f $setup_after] \
    core_violations_before [llength $core_before] core_violations_after [llength $core_after] \
    buffers_at_drivers $buffered cells_added $added cells_resized $resized cells_moved $moved \
    nets_routed $routed nets_held $held antenna_rounds $rounds router_violations $violations eco_rounds $eco_rounds]
foreach pin $core_after {
    puts "restart timing eco: MISS $pin still over its transition or capacitance limit"
}
if {$setup_after < 0} {
    puts "restart timing eco: MISS worst setup slack [format %.3f $setup_after] ns at slow after $eco_rounds rounds"
}
