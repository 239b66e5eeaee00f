source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl

# DATA TRANSITION AND SETUP AT SLOW, ON THE LAST WIRES
# On eco-05 sign-off found restart_12/A0 and restart_29/A0 at 3.17 ns of
# transition at slow, against Liberty's 2.507 ns: the close stage's detailed
# route took the net of restart_259 (an o21ai_1) 918 um round an SRAM, after
# that stage's repair had judged the net on the hold stage's wires. This
# stage, after the close stage and before the clock stage, judges transition
# and capacitance at slow on parasitics extracted from the close stage's
# wires, scaled as in the close stage. With no pin over and no setup miss,
# the close stage's file itself is the stage's database. Otherwise each such
# net gets a strong buffer at its driver, repair_design mends the rest within
# its margins, setup is repaired by resizing (below), every signal wire is
# routed again from a global route with the clock nets held, as in the close
# stage, and pins and setup are judged once more on the new wires.
#
# Setup is judged here too. On eco-11 sign-off (signoff-15) found -1.58 ns
# at slow through a chain of three sg13g2_buf_1 fanout buffers that the
# repair, close and slew stages had added, each judged on placement
# estimates, where the nets are short; routed, they drive 0.7 to 1.2 mm. On
# that round's slew database this stage's timer read -1.96 ns on the
# extracted wires, and repair_timing restricted to resizing, on those same
# wires, took it to +0.10 ns with 30 resizes. Resizing adds no net, so every
# net keeps extracted parasitics; new buffers would be judged on estimates
# again. Resizing in a session that has not yet inserted a buffer stopped
# with a segmentation fault in the global router's database callback
# (swapMaster): in a trial on eco-11's slew database without repair_design
# before it, and in a second round of the timing ECO stage, where
# repair_design inserted none. Here each round's repair_design has
# inserted buffers before the resizing in every run so far; the timing ECO
# stage opens the global router's incremental mode instead.
set kit_corners slow
set build_dir $::env(RESTART_DIR)
load_stage close
set block [ord::get_db_block]
set dir [stage_dir slew]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

# Extraction in a session of its own (keep_extract), so that the wires this
# session keeps stay as routed, scaled to slow.
proc extract_slow {dir} {
    keep_extract $dir/routed.spef
    exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $dir/routed.spef > $dir/routed_slow.spef
    if {[catch {exec grep -c {^\*C_UNIT 1.12 PF$} $dir/routed_slow.spef} units] || $units != 1} {
        error "restart slew: no capacitance unit to scale in routed.spef"
    }
    read_spef $dir/routed_slow.spef
}

# Pins over Liberty's transition limit and over its capacitance limit, read
# from the timer's violator report. The board-facing pad pins are left out:
# their limits stand below any board load, sign-off does not judge their
# slew, and no repair here reaches them. Every line of the report is read,
# or the stage stops.
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "restart slew: no instance $name"
}

proc electrical_violations {dir label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set report [open $dir/violators_$label.txt w]
    puts -nonewline $report $text
    close $report
    set core {}
    set pads 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line in {"max slew" "max capacitance"} || [string match "Pin *" $line]
                || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name pin]} {
            error "restart slew: line not read in violators_$label.txt: $line"
        }
        set inst [find_inst $name]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            incr pads
            continue
        }
        lappend core [list $inst $pin]
    }
    puts "restart slew $label: [llength $core] violations on core pins, $pads on board-facing pad pins, at slow"
    return $core
}

extract_slow $dir
read_sdc $sdc_dir/func.sdc
set before [electrical_violations $dir before]
set after $before
set setup_before [sta::worst_slack -max]
set setup_after $setup_before
puts "restart slew before: worst setup slack [format %.3f $setup_before] ns at slow"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 3
log_step judge

# The nets that repair_design makes are judged on wire load models (no
# wire), so it takes sg13g2_buf_1 for them. In this stage's first run on
# eco-12, the first round's repair_design added 19 of them, and setup on
# the new wires went from +0.012 ns, as the resizer had judged it, to
# -1.070 ns. So new buffers are at least sg13g2_buf_4 here, and never delay
# cells, as in the base's post-route stage (signoff-05). This stage repairs
# no hold.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}

# ROUNDS
# Each round buffers, repairs and routes again, and judges the new wires.
# The wires of a round can break another net: on eco-09 the one round then
# allowed left restart_259's net at 2.90 ns after buffering another, and on
# eco-10 two rounds at a 15% margin left two nets at 0.37 and 0.38 pF against
# 0.30 pF, each made longer by the round's own reroute. So up to three
# rounds run, the later ones with a 30% margin, which leaves room for a
# reroute's detours. A round runs while a core pin is over its limit or the
# worst setup slack is negative; setup is resized to a margin of 0.1 ns,
# which leaves room for the same detours. Pins still over and a setup miss
# after the third round are listed as a miss in the metrics and the log, and
# the stage keeps its database, so that sign-off judges them on the finished
# layout.
set added 0
set moved 0
set rerouted 0
set rounds 0
set buffered 0
set slew_rounds 0
set resized 0
while {([llength $after] || $setup_after < 0) && $slew_rounds < 3} {
    incr slew_rounds
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    remove_fillers

    # Each net with a core pin over gets a sg13g2_buf_8 at its driver, since
    # repair_design judges its new nets on estimates: on eco-06 it left
    # restart_259's net at 2.90 ns, whose route runs 918 um round an SRAM
    # where the estimate saw 310 um. repair_design then mends the rest.
    set nets [dict create]
    foreach entry $after {
        lassign $entry inst pin
        set net [[$inst findITerm $pin] getNet]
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
            puts "restart slew: $name has no standard-cell driver, left to repair_design"
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] restart_slew_buffer_$buffered]
        set input [odb::dbNet_create $block restart_slew_buffer_${buffered}_in]
        $driver disconnect
        $driver connect $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "restart slew: [$buffer getName] drives $name for [[$driver getInst] getName]"
        incr buffered
    }
    global_connect
    set margin [expr {$slew_rounds == 1 ? 15 : 30}]
    repair_design -slew_margin $margin -cap_margin $margin
    log_step repair
    if {$setup_after < 0} {
        # No flip-flop is resized: a larger one is legalized elsewhere, its
        # clock pin leaves the held clock wire, and the clock net must be
        # routed again as a signal net. In this stage's second run on
        # eco-12, round 3 resized u_tile_coder.word_index_2[0], and the
        # detailed route stopped with DRT-0218 on its clock net
        # (clock_balance_17_net).
        set kept_flops {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend kept_flops $inst
            }
        }
        repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_pin_swap \
            -skip_buffer_removal
        foreach inst $kept_flops {
            $inst setDoNotTouch 0
        }
        puts "restart slew round $slew_rounds: worst setup slack [format %.3f [sta::worst_slack -max]] ns at slow after resizing"
        log_step setup
    }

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
    set record [open $dir/changes.txt [expr {$slew_rounds == 1 ? "w" : "a"}]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            puts $record "added $name [[$inst getMaster] getName]"
            incr added
            continue
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts $record "resized $name [dict get $masters $name] [[$inst getMaster] getName]"
            incr resized
        }
        if {[dict get $places $name] ne [$inst getLocation]} {
            puts $record "moved $name"
            incr moved
        }
    }
    close $record
    log_step legalize

    # ROUTE AGAIN
    # From a global route of the whole die with the clock nets held, as in
    # the close stage, with pin access left to the detailed route.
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
    keep_clock_end $dir/clock_held.txt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_antennas -report_file $dir/antennas.txt
    check_supplies
    log_step antennas

    extract_slow $dir
    set after [electrical_violations $dir after_$slew_rounds]
    set setup_after [sta::worst_slack -max]
    puts "restart slew after round $slew_rounds: worst setup slack [format %.3f $setup_after] ns at slow"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {cap slew fanout} -digits 3
}
if {$slew_rounds} {
    save_stage slew
} else {
    # No pin over and no setup miss: the close stage's file itself is the
    # stage's database.
    close [open $dir/changes.txt w]
    file copy -force $build_dir/close/close.odb $dir/slew.odb.tmp
    file rename -force $dir/slew.odb.tmp $dir/slew.odb
    # A copy keeps its source's date, which make would take as older than
    # this stage's stamp.
    file mtime $dir/slew.odb [clock seconds]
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
write_metrics slew [list core_violations_before [llength $before] core_violations_after [llength $after] \
    buffers_at_drivers $buffered slew_cells_added $added cells_resized $resized \
    setup_slack_before [format %.3f $setup_before] setup_slack_after [format %.3f $setup_after] \
    cells_moved $moved nets_rerouted $rerouted antenna_rounds $rounds router_violations $violations slew_rounds $slew_rounds]
foreach entry $after {
    lassign $entry inst pin
    puts "restart slew: MISS [$inst getName]/$pin still over its transition or capacitance limit after $slew_rounds rounds"
}
if {$setup_after < 0} {
    puts "restart slew: MISS worst setup slack [format %.3f $setup_after] ns at slow after $slew_rounds rounds"
}
