source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/restart_keep.tcl
source [file dirname [info script]]/restart_hold_nets.tcl

# KIT RULES THAT SIGNOFF DOES NOT READ
# After the timing ECO and before the skew stage, on the routed database.
# Three faults of the base's layout that the round carries, each found in
# the GDS and not by signoff (its DRC reads no cut inside a pad, runs no
# recommended rule, and its antenna check sees no macro's own wire):
#
# - PAD CUTS. The base's ring was joined to the pads by pdngen, which laid
#   its own TopVia1 and TopVia2 arrays over the pads' rails and bond pads,
#   on cuts of the kit's cells at another pitch: the arrays together break
#   TV1.a and TV1.b (and TV2's rules where both have TopVia2). Each power
#   grid via that reaches into a block of the cell's own cuts on the same
#   layer (scripts/restart/pad_cuts.py) is removed; the cell joins the same
#   two metals there itself, so the rails stay joined.
# - TOPMETAL2 SPACING. TM2.bR, a recommended rule of the kit's deck, wants
#   5 um beside a TopMetal2 line wider than 5 um over a parallel run of more
#   than 50 um. The core stripes stand in pairs of 6 um lines 4 um apart, and
#   the ring's two sides of 6 um 2 um apart (33 places on the base). Each
#   stripe pair's upper line moves up by what the space lacks (or narrows,
#   where the move would come within 2 um of a pad's strap); the two ring
#   lines on the north and south sides narrow to 5 um, each keeping the edge
#   away from the other. The TopVia2 arrays on the changed
#   shapes are removed and pdngen joins TopMetal1 to TopMetal2 again on the
#   changed grid.
# - ANTENNAS AT THE SRAMS. An SRAM's own wire takes up to 41% of the
#   antenna limit, which check_antennas does not see, and repair_antennas
#   left net24763 (aux_fifo's A_BIST_ADDR[1]) at 223 against 200 on Metal4
#   in the base's GDS. An sg13g2_antennanp goes beside each SRAM input, and
#   each cell input on a net with an SRAM pin, whose ratio as check_antennas
#   counts it leaves no room for that wire (below), the diodes are
#   legalized with every other cell locked, and their nets alone are routed
#   again, every other net held with its wire as in the timing ECO stage.
set kit_corners slow
set build_dir $::env(RESTART_DIR)
load_stage timing_eco
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dir [stage_dir rules]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set supplies {}
foreach name {VDD VSS} {
    lappend supplies [$block findNet $name]
}

# The cut layer of a special via box, or "" for a plain box.
proc rules_cut_layer {box} {
    if {![$box isVia]} {
        return ""
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    switch -- $pair {
        {Metal5 TopMetal1} { return TopVia1 }
        {TopMetal1 TopMetal2} { return TopVia2 }
    }
    return other
}

proc rules_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# TOPMETAL2 SPACING
# Every plain TopMetal2 box of the two supplies, as {net box sbox}.
proc rules_topmetal2_boxes {supplies topmetal2} {
    set boxes {}
    foreach net $supplies {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
                    lappend boxes [list [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $box]
                }
            }
        }
    }
    return $boxes
}

# Pairs of TopMetal2 boxes that break TM2.bR as the kit's deck reads it: two
# boxes that do not touch, one of them wider than 5 um, less than 5 um apart
# across a parallel run of more than 50 um. Returns {i j gap axis}, axis y
# for boxes one above the other.
proc rules_tm2_pairs {boxes} {
    set pairs {}
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i 1] ax0 ay0 ax1 ay1
        set aw [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j 1] bx0 by0 bx1 by1
            set bw [expr {min($bx1 - $bx0, $by1 - $by0)}]
            if {max($aw, $bw) <= 5000} {
                continue
            }
            set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$run_x > 50000} {
                set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
                if {$gap > 0 && $gap < 5000} {
                    lappend pairs [list $i $j $gap y]
                }
            } elseif {$run_y > 50000} {
                set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                if {$gap > 0 && $gap < 5000} {
                    lappend pairs [list $i $j $gap x]
                }
            }
        }
    }
    return $pairs
}

set boxes [rules_topmetal2_boxes $supplies $topmetal2]
set pairs [rules_tm2_pairs $boxes]
puts "restart rules: [llength $pairs] TopMetal2 pairs under 5 um beside a line wider than 5 um, of [llength $boxes] supply boxes"
set tm2_before [llength $pairs]
set changes [dict create]
set narrowed [dict create]
set tm2_unmended {}
foreach pair $pairs {
    lassign $pair i j gap axis
    lassign [lindex $boxes $i] net_i box_i sbox_i
    lassign [lindex $boxes $j] net_j box_j sbox_j
    set type_i [$sbox_i getWireShapeType]
    set type_j [$sbox_j getWireShapeType]
    puts "restart rules: pair $net_i $type_i $box_i and $net_j $type_j $box_j, [expr {$gap / 1000.0}] um apart on $axis"
    if {$axis ne "y" || $net_i eq $net_j} {
        lappend tm2_unmended [list $net_i $box_i $net_j $box_j $gap]
        continue
    }
    # The lower and the upper box of the pair.
    if {[lindex $box_i 1] < [lindex $box_j 1]} {
        set lower $i
        set upper $j
    } else {
        set lower $j
        set upper $i
    }
    lassign [lindex $boxes $lower 1] lx0 ly0 lx1 ly1
    lassign [lindex $boxes $upper 1] ux0 uy0 ux1 uy1
    if {$type_i eq "RING" && $type_j eq "RING"} {
        # The two ring lines narrow to 5 um at the edges that face.
        dict set changes $lower [list $lx0 $ly0 $lx1 [expr {min($ly1, $ly0 + 5000)}]]
        dict set changes $upper [list $ux0 [expr {max($uy0, $uy1 - 5000)}] $ux1 $uy1]
    } elseif {$type_i eq "STRIPE" && $type_j eq "STRIPE"} {
        # The upper line moves up by what the space lacks; where the move
        # would bring it within TM2.b's 2 um of another box (a pad's strap
        # beside a stripe's end), it narrows at its lower edge instead, within
        # its own footprint. A piece of the same line that is in no pair
        # stays, and meets the moved piece at a step.
        set shift [expr {5000 - $gap}]
        dict set changes $upper [list $ux0 [expr {$uy0 + $shift}] $ux1 [expr {$uy1 + $shift}]]
        dict set narrowed $upper [list $ux0 [expr {$uy0 + $shift}] $ux1 $uy1]
    } else {
        lappend tm2_unmended [list $net_i $box_i $net_j $box_j $gap]
    }
}

# The least distance from a box to the other boxes that it does not touch
# or that are of the other net, each at its new place.
proc rules_nearest {boxes changes k box} {
    set name [lindex $boxes $k 0]
    lassign $box ax0 ay0 ax1 ay1
    set nearest ""
    for {set m 0} {$m < [llength $boxes]} {incr m} {
        if {$m == $k} {
            continue
        }
        lassign [lindex $boxes $m] other other_box
        if {[dict exists $changes $m]} {
            set other_box [dict get $changes $m]
        }
        lassign $other_box bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
        if {$other eq $name && $dx == 0 && $dy == 0} {
            continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}
set narrowed_count 0
dict for {k box} $narrowed {
    set nearest [rules_nearest $boxes $changes $k [dict get $changes $k]]
    if {$nearest ne "" && $nearest < 2000} {
        puts "restart rules: [lindex $boxes $k 0] [lindex $boxes $k 1] narrowed, not moved: moved, it stands [expr {$nearest / 1000.0}] um from another box"
        dict set changes $k $box
        incr narrowed_count
    }
}

# The TopVia2 arrays on each changed box go; the box is drawn anew.
set vias_removed 0
dict for {k new} $changes {
    lassign [lindex $boxes $k] name old sbox
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[rules_cut_layer $box] eq "TopVia2"
                    && [rules_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $old]} {
                odb::dbSBox_destroy $box
                incr vias_removed
            }
        }
    }
}
set redrawn 0
dict for {k new} $changes {
    lassign [lindex $boxes $k] name old sbox
    set swire [$sbox getSWire]
    set type [$sbox getWireShapeType]
    lassign $new x0 y0 x1 y1
    puts "restart rules: $name $type box $old drawn at $new"
    odb::dbSBox_destroy $sbox
    if {[odb::dbSBox_create $swire $topmetal2 $x0 $y0 $x1 $y1 $type] eq "NULL"} {
        error "restart rules: TopMetal2 box of $name at $new not drawn"
    }
    incr redrawn
}
puts "restart rules: $redrawn TopMetal2 boxes moved or narrowed ($narrowed_count stripe pieces narrowed), $vias_removed TopVia2 arrays on them removed"

# The new boxes keep TM2.b's 2 um from every other box that they do not
# touch, and no pair breaks TM2.bR.
set boxes [rules_topmetal2_boxes $supplies $topmetal2]
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] net_i box_i
    lassign $box_i ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] net_j box_j
        lassign $box_j bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
        if {($dx > 0 || $dy > 0 || $net_i ne $net_j) && hypot($dx, $dy) < 2000} {
            error "restart rules: TopMetal2 boxes $net_i $box_i and $net_j $box_j stand [expr {hypot($dx, $dy) / 1000.0}] um apart"
        }
    }
}
set tm2_after [llength [rules_tm2_pairs $boxes]]
puts "restart rules: $tm2_after TopMetal2 pairs under 5 um beside a wide line after the change"

# TopMetal1 to TopMetal2 again, on the changed grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rules_topmetal2 -existing
add_pdn_connect -grid rules_topmetal2 -layers {TopMetal1 TopMetal2}
pdngen
log_step topmetal2

# PAD CUTS
# The table holds each pad-ring cell's blocks of cuts in its own frame; a
# block is placed as the instance is.
set table [dict create]
set file [open $::env(RESTART_PAD_CUTS)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (TopVia1|TopVia2) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> cell layer x0 y0 x1 y1]} {
        error "restart rules: line not read in $::env(RESTART_PAD_CUTS): $line"
    }
    dict lappend table $cell [list $layer $x0 $y0 $x1 $y1]
}
close $file

proc rules_orient {orient x y} {
    switch -- $orient {
        R0 { return [list $x $y] }
        R90 { return [list [expr {-$y}] $x] }
        R180 { return [list [expr {-$x}] [expr {-$y}]] }
        R270 { return [list $y [expr {-$x}]] }
        MX { return [list $x [expr {-$y}]] }
        MY { return [list [expr {-$x}] $y] }
        MXR90 { return [list $y $x] }
        MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "restart rules: orientation $orient not known"
}

proc rules_place_box {inst box} {
    lassign [[$inst getTransform] getOffset] ox oy
    lassign $box x0 y0 x1 y1
    lassign [rules_orient [$inst getOrient] $x0 $y0] ax ay
    lassign [rules_orient [$inst getOrient] $x1 $y1] bx by
    return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] \
                 [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]]
}

set blocks {}
set pad_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $table $master]} {
        continue
    }
    incr pad_cells
    # The frame is checked on the cell's outline: placed, it must be the
    # instance's box.
    set outline [rules_place_box $inst [list 0 0 [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]]
    set box [$inst getBBox]
    if {$outline ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "restart rules: [$inst getName] ($master, [$inst getOrient]) placed at $outline, not at its box"
    }
    foreach entry [dict get $table $master] {
        lassign $entry layer x0 y0 x1 y1
        lappend blocks [list $layer [rules_place_box $inst [list $x0 $y0 $x1 $y1]] [$inst getName]]
    }
}
if {$pad_cells == 0} {
    error "restart rules: no pad-ring cell of $::env(RESTART_PAD_CUTS) in the database"
}
set pad_vias [dict create TopVia1 0 TopVia2 0]
foreach net $supplies {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [rules_cut_layer $box]
            if {$layer ni {TopVia1 TopVia2}} {
                continue
            }
            set via_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach entry $blocks {
                lassign $entry block_layer block_box
                if {$block_layer eq $layer && [rules_overlap $via_box $block_box]} {
                    odb::dbSBox_destroy $box
                    dict incr pad_vias $layer
                    break
                }
            }
        }
    }
}
puts "restart rules: $pad_cells pad-ring cells, [dict get $pad_vias TopVia1] TopVia1 and [dict get $pad_vias TopVia2] TopVia2 arrays of the grid removed over their cuts"
log_step pad_cuts

# ANTENNA DIODES AT THE SRAMS
# check_antennas counts an SRAM input's gate area from the LEF and none of
# the macro's own wire, which takes up to 41% of the limit (82 of 200): on
# the base, aux_fifo's A_BIST_ADDR[1] read 176.5 on Metal4 there and 223 in
# the GDS. So each net on an SRAM pin is read pin by pin (check_antennas
# -verbose), and a pin's ratio counts on the layers that no diffusion has
# joined yet (a required ratio of 200, not the larger one with a diode). An
# SRAM input over 50, a quarter of the limit, takes a diode just outside
# the macro's edge at the pin, which leaves over a third of the limit for
# the difference between the two counts; a cell input on such a net over
# 100, half the limit, takes one beside its cell. The legalizer takes each
# diode to the nearest free site. The GDS is judged afterwards with the
# strict copy of the kit's antenna deck (make antenna-strict).
set sram_limit 50.0
set cell_limit 100.0

# Each gate pin of the net with its largest cumulative area ratio on a metal
# layer that no diffusion has joined, from check_antennas -verbose.
proc rules_unprotected {net} {
    sta::redirect_string_begin
    set failed [catch {check_antennas -net [$net getName] -verbose} error]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "restart rules: check_antennas on [$net getName] stopped: $error"
    }
    set ratios [dict create]
    set pin ""
    set layer ""
    set metal 0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            dict set ratios $pin 0.0
            continue
        }
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            set metal [string match *Metal* $layer]
            set count 0
            continue
        }
        if {!$metal || $pin eq ""} {
            continue
        }
        if {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
            incr count
            if {$count == 1} {
                set cumulative $value
            }
            continue
        }
        if {$count == 1 && [regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
            if {$required <= 200.0 && $cumulative > [dict get $ratios $pin]} {
                dict set ratios $pin $cumulative
            }
        }
    }
    if {[dict size $ratios] == 0} {
        error "restart rules: check_antennas -verbose named no pin of [$net getName]"
    }
    return $ratios
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set sram_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set sram_nets [$net getName] $net
        }
    }
}
set diode_targets {}
set read_pins 0
set worst_sram 0.0
set worst_cell 0.0
dict for {name net} $sram_nets {
    dict for {pin ratio} [rules_unprotected $net] {
        incr read_pins
        if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} {
            error "restart rules: pin $pin not read"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "restart rules: no instance $inst_name for pin $pin"
        }
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "restart rules: $pin is not on net $name"
        }
        if {[[$inst getMaster] isBlock]} {
            set worst_sram [expr {max($worst_sram, $ratio)}]
            if {$ratio <= $sram_limit || ![$iterm isInputSignal]} {
                continue
            }
            set macro_box [$inst getBBox]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
                set y [expr {[$macro_box yMin] - 4000}]
            } else {
                set y [expr {[$macro_box yMax] + 1000}]
            }
        } else {
            set worst_cell [expr {max($worst_cell, $ratio)}]
            if {$ratio <= $cell_limit} {
                continue
            }
            lassign [$inst getLocation] x y
        }
        lappend diode_targets [list $net $x $y $pin $ratio]
    }
}
puts "restart rules: [dict size $sram_nets] nets on SRAM pins, $read_pins gate pins read; worst unprotected ratio\
      [format %.1f $worst_sram] at an SRAM input, [format %.1f $worst_cell] at a cell input;\
      [llength $diode_targets] pins over [format %.0f $sram_limit] (SRAM) or [format %.0f $cell_limit] (cell)"
remove_fillers
set diodes 0
set diode_nets [dict create]
foreach target $diode_targets {
    lassign $target net x y pin ratio
    set diode [odb::dbInst_create $block $diode_master restart_sram_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set diode_nets [$net getName] 1
    incr diodes
}
global_connect
puts "restart rules: $diodes diodes on [dict size $diode_nets] nets at the SRAMs"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# The diodes' distances from their targets, and the changes.
set far 0
set farthest 0
set record [open $dir/changes.txt w]
set changed_boxes {}
set index 0
foreach target $diode_targets {
    lassign $target net x y pin ratio
    set diode [$block findInst restart_sram_diode_$index]
    lassign [$diode getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20000} {
        incr far
    }
    puts $record "added [$diode getName] sg13g2_antennanp"
    puts "restart rules: [$diode getName] for $pin ([format %.1f $ratio]) at [expr {$distance / 1000.0}] um"
    set box [$diode getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr index
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        error "restart rules: $name moved in the legalization"
    }
}
close $record
puts "restart rules: diodes at most [expr {$farthest / 1000.0}] um from their targets, $far over 20 um"

# ROUTE THE DIODES' NETS
set released $diode_nets
set clock_released {}
dict for {name -} $diode_nets {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        lappend clock_released $name
    }
}
set clock_held [keep_clock_begin $clock_released $dir/clock_held.txt]
foreach name $::keep_moved {
    dict set released $name 1
}
set held [eco_hold_begin released [eco_bins $changed_boxes] $dir/signal_held.txt]
set routed 0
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
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp
    eco_detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
eco_hold_end $dir/signal_held.txt
keep_clock_end $dir/clock_held.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $dir/antennas.txt
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
log_step antennas

# Cells that the antenna rounds added
set record [open $dir/changes.txt a]
set repair_diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] && ![string match restart_sram_diode_* $name]
            && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $record "added $name [[$inst getMaster] getName]"
        incr repair_diodes
    }
}
close $record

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
foreach entry $tm2_unmended {
    puts "restart rules: MISS TopMetal2 pair not mended: $entry"
}
write_metrics rules [concat [core_utilisation] [list tm2_pairs_before $tm2_before tm2_pairs_after $tm2_after \
    tm2_boxes_changed $redrawn tm2_stripes_narrowed $narrowed_count pad_topvia1_removed [dict get $pad_vias TopVia1] pad_topvia2_removed [dict get $pad_vias TopVia2] \
    sram_nets [dict size $sram_nets] worst_sram_ratio [format %.1f $worst_sram] worst_cell_ratio [format %.1f $worst_cell] \
    sram_diodes $diodes sram_diode_nets [dict size $diode_nets] diodes_over_20um $far repair_diodes $repair_diodes \
    nets_routed $routed nets_held $held clock_nets_held $clock_held antenna_rounds $antenna_rounds router_violations $violations]]
save_stage rules
