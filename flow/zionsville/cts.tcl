source [file dirname [info script]]/setup.tcl

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIE CELLS
# Synthesis leaves one tie cell for each constant, with loads across the
# whole die, so each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# SCAN ENABLE
# The resizer leaves a net that a pad drives, so scan_en reached its 7,997
# scan cells and clock gates from the pad. A buffer beside the pad gives
# repair_design a net to split. The mode constants stay off scan_en in this
# session, so the enable tree is sized and every scan path gets hold repair.
set scan_enable_net [core_net_of_port scan_en]
set scan_enable_pad [[pad_instance scan_en] findITerm p2c]
lassign [$scan_enable_pad getAvgXY] -> pad_x pad_y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [$scan_enable_net getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
    -buffer_name scan_enable_root -net_name scan_enable_tree

# The test-mode reset bypass is constant in this mode too, so test_mode is
# freed while the nets are sized and bound again for the tree.
read_sdc $sdc_dir/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
log_step repair_design

# MACRO AND GATE SINKS
# The tree builder gives SRAMs, clock gates and clock muxes a tree of their
# own, over 1 ns earlier than the registers' at slow. They are taken off the
# clock before the tree is built and each is hung after it on a sibling of
# the parent of the nearest register leaf, which puts every clk_core sink at
# about one depth.
set clock_root_net [core_net_of_port clk_core]
set detached {}
foreach iterm [$clock_root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^sg13g2_(slgcp|mux2)_} [$master getName]])} {
        lappend detached $iterm
    }
}

# The divider moves beside the link clock mux, near the link registers, and
# hangs on a sibling leaf there like the macros.
set divider [$block findInst u_core.u_clock_reset.divider]
set link_buffer [$block findInst u_core.u_clock_reset.link_clock_buffer.u_cell]
lassign [[$block findInst u_core.u_clock_reset.link_clock_mux.u_cell] getLocation] mux_x mux_y
$divider setLocation $mux_x [expr {$mux_y + 7560}]
$link_buffer setLocation $mux_x [expr {$mux_y + 3780}]
lappend detached [$divider findITerm CLK]
foreach iterm $detached {
    $iterm disconnect
}
puts "clock tree: [llength $detached] macro, gate and mux clock pins held apart"

# The builder's latency balancing crashes on the divided clock's output pad,
# so the pad is off that net while the tree is built.
set link_pad_input [[pad_instance link_clk] findITerm c2p]
set link_pad_net [$link_pad_input getNet]
$link_pad_input disconnect

# BUFFER CHAINS
# A chain of buffers along an L-shaped path, first in x and then in y, from
# a driver's pin to a point. It returns the last net.
proc buffer_chain {net from_x from_y to_x to_y master spacing prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil(double($length) / ($spacing * $dbu))))}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {double($length) * $index / $count}]
        set leg [expr {abs($to_x - $from_x)}]
        if {$along <= $leg} {
            set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $along}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $leg)}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    return $net
}

# CLOCK TRUNK
# The trunk runs from the pad west along the south band and north to the
# centre of the registers, where the tree's first branch stands, with a
# buffer every 500 um. All loads of the pad's net move to its end.
set min_x 1e12
set min_y 1e12
set max_x 0
set max_y 0
set trunk_loads {}
foreach iterm [$clock_root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_loads $iterm
        lassign [[$iterm getInst] getLocation] x y
        set min_x [expr {min($min_x, $x)}]
        set min_y [expr {min($min_y, $y)}]
        set max_x [expr {max($max_x, $x)}]
        set max_y [expr {max($max_y, $y)}]
    }
}
lassign [[[pad_instance clk_core] findITerm p2c] getAvgXY] -> pad_x pad_y
set trunk_end [buffer_chain $clock_root_net $pad_x $pad_y \
    [expr {($min_x + $max_x) / 2}] [expr {($min_y + $max_y) / 2}] sg13g2_buf_16 500 clock_trunk]
foreach iterm $trunk_loads {
    $iterm disconnect
    $iterm connect $trunk_end
}
puts "clock trunk: [llength $trunk_loads] loads at [$trunk_end getName]"

# CLOCK TREE
# The cell library's fanout limit of 8 binds the tree, so clusters hold at
# most 8 sinks. The trunk is built, so the tree starts at its end. Buffers
# stand 500 um apart on the long branches, since at 100 um the tree was 21
# buffers deep and 0.5 ns over its insertion limit. The trunk gets its own wide rule
# below, so the builder applies none. Dummy loads are left out, because the
# builder finds no layout for its inverter in this library.
clock_tree_synthesis \
    -clk_nets [list [$trunk_end getName] u_core.clk_video u_core.clk_link] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 500 \
    -apply_ndr none \
    -dont_use_dummy_load
log_step clock_tree_synthesis

# The cell that drives a net, or an empty string
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# BRANCH BUFFERS ON MACROS
# The builder sets each branch buffer at the centre of its sinks' region and
# moves one that falls on a macro to that macro's edge. In post-06 four of
# them (clkbuf_8_19, 8_253, 8_254 and 8_255) stood 940 to 1,114 um from the
# centre of their loads, which lie in the channels between the macros of a
# column. The builder's repair then put a wire buffer on one such net, and
# the registers behind it were the latest sinks at slow, 0.6 ns after the
# median (skew 0.752 ns against 0.6, signoff-08). In release 1.0.1's tree,
# and again in post-15's, clkbuf_8_251 stood 430 um from its five loads, on
# sig_1's west edge, while its parent stood beside them, and the change
# table's capture registers behind it were among the latest sinks at the
# tree stage (up to 3.83 ns at slow on placement parasitics, median 3.3).
# Moving every buffer over 300 um from its loads moved 31 of them and made
# the latest sink later still (post-15, second try). So a tree buffer over
# 600 um from the centre of its loads, or over 300 um from it with its
# parent less than half as far, moves to that centre, or, where a macro
# covers the centre, just past the macro's edge nearest to it, in two
# passes. Long clock nets are repaired after the move.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set moved_branches {}
# Two passes, so that a buffer is judged against its parent's new place.
foreach pass {1 2} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$driver eq "" || $count == 0 || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        lassign [$driver getLocation] x y
        set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
        set parent [driver_inst [[$driver findITerm A] getNet]]
        set parent_distance 1e12
        if {$parent ne ""} {
            lassign [$parent getLocation] parent_x parent_y
            set parent_distance [expr {(abs($parent_x - $centre_x) + abs($parent_y - $centre_y)) / double($dbu)}]
        }
        if {$distance <= 600 && ($distance <= 300 || $parent_distance > $distance / 2)} {
            continue
        }
        set margin [expr {10 * $dbu}]
        foreach box $macro_boxes {
            lassign $box x_min y_min x_max y_max
            if {$centre_x > $x_min - $margin && $centre_x < $x_max + $margin
                && $centre_y > $y_min - $margin && $centre_y < $y_max + $margin} {
                set choices [list \
                    [list [expr {$centre_x - $x_min}] [expr {$x_min - $margin}] $centre_y] \
                    [list [expr {$x_max - $centre_x}] [expr {$x_max + $margin}] $centre_y] \
                    [list [expr {$centre_y - $y_min}] $centre_x [expr {$y_min - $margin}]] \
                    [list [expr {$y_max - $centre_y}] $centre_x [expr {$y_max + $margin}]]]
                lassign [lindex [lsort -integer -index 0 $choices] 0] -> centre_x centre_y
                break
            }
        }
        $driver setLocation $centre_x $centre_y
        lappend moved_branches [format "%s %.0f um" [$driver getName] $distance]
    }
}
puts "clock tree: [llength $moved_branches] branch buffers moved to their loads ([join $moved_branches {, }])"
repair_clock_nets
log_step branch_buffers

# LOAD GROUPS
# Loads are halved across the wider side of their box, at the median, until
# each group holds at most the given count and spans at most the given
# length (um, half perimeter).
proc load_groups {loads count span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set placed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend placed [list $iterm $x $y]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $count && $width + $height <= $span * $dbu} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [load_groups [lrange $sorted $half end] $count $span]]
}

# A buffer at the centre of a group of loads, which move to its output.
proc group_buffer {name master net loads} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $inst
}

# FANOUT
# Buffers stand only every 500 um, so where the branches below a level are
# shorter the builder leaves their branch points unbuffered. In the second
# pass each of the 16 fourth-level clk_core buffers and the clk_video root
# then drove 16 buffers of the level below, against the fanout limit of 8
# (signoff-06). Such a net is split by location behind one more buffer of
# its driver's size for each group of at most 8, which adds one level to
# every path through it alike.
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver ne "" && [llength $loads] > 8 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend crowded [list $net [[$driver getMaster] getName] $loads]
    }
}
set split_buffers 0
foreach entry $crowded {
    lassign $entry net master loads
    foreach group [load_groups $loads 8 1e9] {
        group_buffer clock_split_$split_buffers $master $net $group
        incr split_buffers
    }
}
puts "clock tree: [llength $crowded] nets over 8 loads split by $split_buffers buffers"

# DIVIDED CLOCK TO ITS PAD
# The forwarded link clock reaches its east pad through buffers 350 um apart,
# because the clock net is left out of electrical repair.
lassign [$link_buffer getLocation] buffer_x buffer_y
lassign [$link_pad_input getAvgXY] -> link_pad_x link_pad_y
set link_pad_end [buffer_chain $link_pad_net $buffer_x $buffer_y $link_pad_x $link_pad_y sg13g2_buf_16 350 clock_link_out]
$link_pad_input connect $link_pad_end

# Register leaves: buffers of the clk_core tree that drive a register's clock
# pin, found by walking down from the trunk. A leaf of the video or link tree
# would close a loop through its test clock mux: in post-05's first try the
# video mux's clk_core input hung on a video leaf, and the video domain had
# no clock in shift mode.
set leaves {}
set frontier [list $trunk_end]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set driver ""
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set drives_register 1
            }
        }
        if {$drives_register && $driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    set frontier $next
}
puts "clock tree: [llength $leaves] register leaves"

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest_leaf {x y} {
    set best ""
    set best_distance 0
    foreach leaf $::leaves {
        if {[load_count [[$leaf findITerm A] getNet]] >= 8} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf with room near ($x, $y)"
    }
    return $best
}

# The net that feeds a leaf's parent, for sinks that add a cell of their own
# below the tree.
proc net_above {leaf} {
    set parent_net [[$leaf findITerm A] getNet]
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
            set net [[$parent findITerm A] getNet]
            if {[load_count $net] < 8} {
                return $net
            }
        }
    }
    return $parent_net
}

proc clock_buffer_at {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# TRANSMIT LEAVES
# The nine transmit registers and the forwarding gate hang on two sibling
# leaves under one buffer, so tx_clk and the data it strobes leave the tree
# at one branch point.

# Register names keep the netlist's escaped brackets.
proc clock_pin_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "transmit leaves: no instance $name"
    }
    return [$inst findITerm CLK]
}
set transmit_gate [clock_pin_of u_core.u_clock_reset.tx_clock_gate.u_cell]
set transmit_sinks [list $transmit_gate [clock_pin_of u_core.u_packetizer.tx_enable_out]]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend transmit_sinks [clock_pin_of "u_core.u_packetizer.tx_data_out\\\[$bit\\\]"]
}
set sum_x 0
set sum_y 0
foreach sink $transmit_sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / 10}]
set centre_y [expr {$sum_y / 10}]
set old_leaf_nets {}
foreach sink [lrange $transmit_sinks 1 end] {
    lappend old_leaf_nets [$sink getNet]
}
set branch_net [net_above [nearest_leaf $centre_x $centre_y]]
set transmit_branch [clock_buffer_at clock_transmit_branch sg13g2_buf_8 $branch_net $centre_x $centre_y]
foreach half {0 1} {
    set leaf_net [clock_buffer_at clock_transmit_leaf_$half sg13g2_buf_4 $transmit_branch $centre_x $centre_y]
    foreach sink [lrange $transmit_sinks [expr {5 * $half}] [expr {5 * $half + 4}]] {
        if {$sink ne $transmit_gate} {
            $sink disconnect
        }
        $sink connect $leaf_net
    }
}

# A leaf left without sinks is removed.
foreach net [lsort -unique $old_leaf_nets] {
    if {[load_count $net] == 0} {
        foreach iterm [$net getITerms] {
            set leaf [$iterm getInst]
        }
        puts "transmit leaves: [$leaf getName] left without sinks, removed"
        set leaves [lsearch -all -inline -not -exact $leaves $leaf]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
    }
}

# MACRO AND GATE SINKS ON THE TREE
set index 0
foreach iterm $detached {
    if {$iterm eq $transmit_gate} {
        continue
    }
    lassign [$iterm getAvgXY] -> x y
    set leaf [nearest_leaf $x $y]
    set net [clock_buffer_at clock_sibling_$index [[$leaf getMaster] getName] [net_above $leaf] $x $y]
    $iterm connect $net
    incr index
}
puts "clock tree: $index macro, gate and mux clock pins on sibling leaves"
detailed_placement
write_db [stage_dir cts]/tree.odb
log_step sibling_leaves

# CONSTRAINTS AFTER THE TREE
# The SDC is sourced again so that the clocks made anew propagate.
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# MIXED NETS
# Where the builder hangs registers on a net that also drives tree buffers,
# they skip a level and sit at the end of long wires: in signoff-07 eleven
# such pins had up to 306 ps of clock transition at typ against 150, and one
# of them was the earliest sink at slow, 0.737 ns ahead of the latest. Each
# group of them within 250 um gets a buffer of its own.
set mixed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend registers $iterm
        }
    }
    if {$buffers && [llength $registers]} {
        lappend mixed [list $net $registers]
    }
}
set mixed_buffers 0
foreach entry $mixed {
    lassign $entry net registers
    foreach group [load_groups $registers 8 250] {
        group_buffer clock_mixed_$mixed_buffers sg13g2_buf_4 $net $group
        incr mixed_buffers
    }
}
puts "clock tree: [llength $mixed] nets with buffers and registers, $mixed_buffers buffers ahead of their registers"
estimate_parasitics -placement

# BALANCE
# The builder hangs some register clusters straight on its last branch
# buffers and others on a leaf buffer below them, about 0.8 ns apart at
# slow. A leaf net that arrives over 0.45 ns ahead of the reference gets a
# buffer ahead of its register loads, in up to three rounds. The reference
# is the 98th percentile of the leaf nets' arrivals, not the latest: on the
# new RTL's tree 95% of the 1,344 leaf nets arrived within 3.15 to 3.51 ns
# and the latest at 4.03 ns, so against the latest 1,312 nets counted as
# early and the rounds added 3,786 buffers without moving it (run post-05,
# first try). Such a net can
# hold registers far apart: one buf_4 at their centre drove three sinks
# over 600 um and gave 339.67 ps of clock transition at typ against 150
# (signoff-06, u_tile_coder.front_signature[29]). Each group within 250 um
# gets a buffer of its own. Groups of 100 um took 955 more buffers than
# the second pass (13,900 um2, run grt-02).
proc leaf_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk_core"} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $arrivals $net] || $arrival > [dict get $arrivals $net]} {
            dict set arrivals $net $arrival
        }
    }
    return $arrivals
}
set balanced 0
for {set round 0} {$round < 3} {incr round} {
    set arrivals [leaf_arrivals]
    set sorted [lsort -real [dict values $arrivals]]
    set latest [lindex $sorted [expr {int(0.98 * [llength $sorted])}]]
    set early {}
    dict for {name arrival} $arrivals {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$arrival < $latest - 0.45 && $driver ne "" && [string match sg13g2_buf_* [$driver getName]]} {
            lappend early $name
        }
    }
    puts [format "clock balance round %d: reference %.3f ns, latest %.3f ns, %d leaf nets early" \
        $round $latest [lindex $sorted end] [llength $early]]
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        foreach group [load_groups $loads 8 250] {
            group_buffer clock_balance_$balanced sg13g2_buf_4 $net $group
            incr balanced
        }
    }
    estimate_parasitics -placement
}
puts "clock balance: $balanced buffers"
detailed_placement
estimate_parasitics -placement
log_step balance

# MACRO CLOCK BRANCHES
# An SRAM read leaves the macro 7.7 ns into the 10 ns period at slow, while
# its write inputs have 1.6 ns or more to spare. The sibling leaves put the
# macro clock pins at the late edge of the sinks: in release 1.0.1 at slow
# (signoff-10's parasitics) A_CLK came 2.415 to 2.734 ns after the pad and
# A_BIST_CLK, one clock gate further, up to 2.892 ns, against 2.357 to
# 2.801 ns for the registers (median 2.455); at its tree stage the wire from
# a sibling's parent to the macro took up to 0.19 ns (clock_sibling_10,
# 465 um). Each macro gets a branch of its own instead: a chain of
# buf_16, 300 um apart, from a buffer of the tree above its old sibling,
# along the channel that its pins face, to a net that feeds the BIST clock
# gate directly and A_CLK through one more buf_16, so that A_BIST_CLK comes
# one gate after the chain as A_CLK comes one buffer after it. The level of
# the tree that each branch leaves from is chosen by timing, as below, to
# put A_CLK near the 2nd percentile of the register clock pins' arrivals at
# slow, the early side of the sinks.

# The nets a branch may leave from: the old sibling's input net and the
# input nets of the tree buffers above it, while they feed two loads or
# more (the trunk above feeds one and keeps its rule).
proc branch_points {net} {
    set nets {}
    while {[load_count $net] >= 2} {
        lappend nets $net
        set driver [driver_inst $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

# A point just outside any macro, on the side nearest to it
proc off_macros {x y} {
    set margin [expr {8 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
            set choices [list \
                [list [expr {$x - $x_min}] [expr {$x_min - $margin}] $y] \
                [list [expr {$x_max - $x}] [expr {$x_max + $margin}] $y] \
                [list [expr {$y - $y_min}] $x [expr {$y_min - $margin}]] \
                [list [expr {$y_max - $y}] $x [expr {$y_max + $margin}]]]
            lassign [lindex [lsort -integer -index 0 $choices] 0] -> x y
            return [list $x $y]
        }
    }
    return [list $x $y]
}

# A chain from the driver of a net to a point, first along y and then along
# x, whose last buffer drives the given net, with extra buffers beyond one
# every 300 um where more delay is wanted. It returns its cells.
proc branch_chain {from_net to_x to_y end_net prefix {extra 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[driver_inst $from_net] getLocation] from_x from_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil(double($length) / (300 * $dbu)))) + $extra}]
    set leg [expr {abs($to_y - $from_y)}]
    set cells {}
    set net $from_net
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {double($length) * $index / $count}]
        if {$along <= $leg} {
            set x $from_x
            set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * $along}]
        } else {
            set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * ($along - $leg)}]
            set y $to_y
        }
        lassign [off_macros [expr {int($x)}] [expr {int($y)}]] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_$index]
        if {$index == $count - 1} {
            set output $end_net
        } else {
            set output [odb::dbNet_create $block ${prefix}_$index]
            $output setSigType CLOCK
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend cells $buffer
        set net $output
    }
    return $cells
}

proc remove_chain {cells} {
    foreach buffer $cells {
        set output [[$buffer findITerm X] getNet]
        set last [expr {[string match clock_macro_entry_* [$output getName]]}]
        odb::dbInst_destroy $buffer
        if {!$last} {
            odb::dbNet_destroy $output
        }
    }
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk_core"} {
            continue
        }
        # Register names keep the netlist's escaped brackets.
        set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "macro clock branches: no instance $name"
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [lsort -real $arrivals]
}

# The macros, their clock pins, their BIST clock gates and the point in the
# channel that their pins face
set macro_entries {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set gate [$block findInst [string map {.macro .bist_clock_gate.u_cell} [$inst getName]]]
    if {$gate eq "NULL"} {
        error "macro clock branches: no BIST clock gate for [$inst getName]"
    }
    set gate_pin [$gate findITerm CLK]
    set points [branch_points [[[driver_inst [$clock_pin getNet]] findITerm A] getNet]]
    # The old siblings go.
    foreach pin [list $clock_pin $gate_pin] {
        set sibling [driver_inst [$pin getNet]]
        if {![string match clock_sibling_* [$sibling getName]]} {
            error "macro clock branches: [$inst getName] is not on a sibling leaf"
        }
        set net [$pin getNet]
        $pin disconnect
        if {[load_count $net] == 0} {
            odb::dbInst_destroy $sibling
            odb::dbNet_destroy $net
        }
    }
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_y <= [$box yMin] + $dbu ? -1 : 1}]
    set channel_y [expr {$pin_y + $side * 8 * $dbu}]
    set entry [odb::dbNet_create $block clock_macro_entry_$index]
    $entry setSigType CLOCK
    $clock_pin connect [clock_buffer_at clock_macro_$index sg13g2_buf_16 $entry $pin_x $channel_y]
    $gate_pin connect $entry
    lappend macro_entries [list [$inst getName] $entry $pin_x $channel_y $points]
    incr index
}

# Each branch is timed as it is built, macro by macro, from the lowest level
# up, with the branches built so far in place: levels timed with every
# macro hung at one level at once came up to 0.3 ns off once the branches
# were mixed. At the first level whose A_CLK arrival is no later than
# 0.06 ns after the target, the branch is timed again with one more buffer
# (about 0.1 ns), and the nearest of the three (that level, with and without
# the buffer, and the level below) is taken. An arrival over 0.02 ns ahead
# of the earliest register counts as far off, since the macro would then
# set the skew.
estimate_parasitics -placement
set arrivals [register_arrivals]
set target [lindex $arrivals [expr {int(0.02 * [llength $arrivals])}]]
set floor [expr {[lindex $arrivals 0] - 0.02}]
proc branch_cost {arrival} {
    set cost [expr {abs($arrival - $::target)}]
    if {$arrival < $::floor} {
        set cost [expr {$cost + 1.0}]
    }
    return $cost
}
puts [format "macro clock branches: target %.3f ns (2nd percentile of %d register clock pins, %.3f to %.3f ns)" \
    $target [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
proc time_branch {name point x y entry_net prefix extra} {
    set chain [branch_chain $point $x $y $entry_net $prefix $extra]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    remove_chain $chain
    return $arrival
}
set chains [dict create]
set index 0
foreach entry $macro_entries {
    lassign $entry name entry_net x y points
    set prefix clock_macro_${index}_branch
    set tried {}
    set options {}
    for {set level 0} {$level < [llength $points]} {incr level} {
        if {[load_count [lindex $points $level]] >= 8} {
            continue
        }
        set arrival [time_branch $name [lindex $points $level] $x $y $entry_net $prefix 0]
        lappend tried [format "%d:%.3f" $level $arrival]
        if {$arrival > $target + 0.06} {
            set options [list [list [branch_cost $arrival] $level 0 $arrival]]
            continue
        }
        lappend options [list [branch_cost $arrival] $level 0 $arrival]
        set slower [time_branch $name [lindex $points $level] $x $y $entry_net $prefix 1]
        lappend tried [format "%d+1:%.3f" $level $slower]
        lappend options [list [branch_cost $slower] $level 1 $slower]
        break
    }
    if {![llength $options]} {
        error "macro clock branches: no tree net with room for $name"
    }
    lassign [lindex [lsort -real -index 0 $options] 0] cost level extra
    dict set chains $index [list $level $extra [branch_chain [lindex $points $level] $x $y $entry_net $prefix $extra]]
    puts "macro clock branches: $name A_CLK by level ([join $tried {, }]), level $level with $extra more"
    incr index
}
detailed_placement
estimate_parasitics -placement
set index 0
foreach entry $macro_entries {
    lassign $entry name entry_net x y points
    lassign [dict get $chains $index] level extra chain
    puts [format "macro clock branches: %-42s level %d from %s, %d buffers, A_CLK %.3f ns, A_BIST_CLK %.3f ns" \
        $name $level [[driver_inst [lindex $points $level]] getName] [llength $chain] \
        [get_property [get_pins $name/A_CLK] arrival_max_rise] [get_property [get_pins $name/A_BIST_CLK] arrival_max_rise]]
    incr index
}
log_step macro_branches

# TRUNK RULE
# Every net from the clock pad to the first one that feeds more than one
# buffer is routed at twice the minimum width and spacing.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk {}
set net [core_net_of_port clk_core]
while 1 {
    lappend trunk $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[[lindex $loads 0] getMaster] getName]]} {
        break
    }
    set net [[[lindex $loads 0] findITerm [expr {[[[lindex $loads 0] getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]] getNet]
}
puts "clock trunk: [llength $trunk] nets, [join [lmap net $trunk {$net getName}] {, }]"
log_step trunk_rule

# TRANSMIT DELAYS
# Setup repair at placement took out the delay cells after the transmit
# registers, since with both corners in one session the forwarded clock's
# latency mixes them. Each tx_en and tx_d pad gets its two cells back, kept
# from further repair. The hold they give is judged one corner at a time.
set transmit_delays {}
foreach port [concat tx_en [bus tx_d 7 0]] {
    set pad_input [[pad_instance $port] findITerm c2p]
    while 1 {
        set driver ""
        foreach iterm [[$pad_input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        set output_net [$pad_input getNet]
        $pad_input disconnect
        odb::dbInst_destroy $driver
        $pad_input connect $input_net
        if {[llength [$output_net getITerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
    }
    set net [$pad_input getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    $pad_input disconnect
    set name [string map {[ _ ] {}} $port]
    foreach index {0 1} {
        set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] transmit_delay_${name}_$index]
        set output [odb::dbNet_create $block transmit_delay_${name}_$index]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $output
        $delay setLocation [expr {int($x)}] [expr {int($y)}]
        $delay setPlacementStatus PLACED
        lappend transmit_delays $delay
        set net $output
    }
    $pad_input connect $net
}
global_connect
foreach delay $transmit_delays {
    $delay setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold. The SRAMs' write data and masks need up to 1.05 ns
# of hold at slow. Setup reads worse at global route than after the tree,
# and repair there is slow: the tree stage leaves 0.2 ns of margin.
# In the second pass this stage's repair left chains of buf_1 on nets of
# over 1,200 um (fanout28928 to fanout28917, up to 3.14 ns of transition at
# slow once routed, signoff-06), and the post-route repair took a
# dlygate4sd3_1 as a buffer for a 1,000 um net (fanout30510, 356 fF). New
# buffers are therefore at least sg13g2_buf_4 and never delay cells, and
# nets are repaired to 1 ns with 15% spare, as at placement and after routing.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set_max_transition 1.0 [current_design]
repair_design -slew_margin 15 -cap_margin 15
log_step repair_design
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
log_step repair_setup

# A hold margin of 0.05 ns here left -0.054 ns after extraction (shift
# mode, signoff-06), so hold repair keeps 0.1 ns.
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.1
log_step repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros {R0 MX}
check_supplies
log_step checks

write_metrics cts [concat [core_utilisation] [list trunk_nets [llength $trunk]]]
save_stage cts
