source [file dirname [info script]]/setup.tcl

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE GRID
# The ring sits in the 17 um between the core and the pads and is fed by the
# six VDD/VSS pad pairs. TopMetal1 runs north-south and TopMetal2 east-west
# over the whole core, with Metal1 followpins under them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
    -widths {6.0 6.0} -spacings {2.0 2.0} -core_offsets {2.5 2.5} \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 90.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 4.0 -pitch 90.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The stock grid never reaches an SRAM. Its VDD!, VDDARRAY! and VSS! pins are
# Metal4 stripes, crossed here by Metal5 straps.
# Metal5 straps sit mid-row, clear of the followpins' via stacks. Signals
# leave the bank channels on Metal5, so the straps take at most 15% of its
# tracks: a VDD and a VSS strap of 1.8 um, each blocking six 0.42 um tracks,
# every ten rows (37.8 um, 90 tracks).
set metal5_width 1.8
set metal5_pitch 37.8
set metal5_vdd 0.99
set metal5_vss 8.55
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo {10 10 10 10}
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_vdd -spacing [expr {$metal5_vss - $metal5_vdd - $metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# RING JOINS
# The first pass ends most TopMetal2 stripes short of the ring's west and
# east sides (30 of 33 VDD stripes between x 364.44 and 3,070.44 um on the
# second pass's core), so the west and east pads fed the core through the
# Metal1 followpins: 60 of the 68 mA of VDD crossed the core edge on
# Metal1, and one followpin carried 49.9% of its limit at 1.25 times the
# peak current (signoff-06 currents). Each core stripe's end is drawn on
# across its net's ring side, and the second pass below puts the vias in. The
# pads' own straps into the ring are TopMetal2 stripes too, reaching past the
# ring, and are left as they are: drawn on, they crossed the whole core and
# broke TM2.b at 80 places (signoff-07).
set topmetal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set topmetal2_spacing [$topmetal2 getSpacing]
set topmetal2_boxes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend topmetal2_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# An end is drawn only where it keeps TopMetal2 spacing from the other net's
# shapes and from its own net's shapes that it does not touch, so that it
# makes no notch with a pad strap of its own net either. Own-net shapes that
# it touches or overlaps merge with it.
proc end_is_clear {boxes name x0 y0 x1 y1 spacing} {
    foreach box $boxes {
        lassign $box net bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $x1, $x0 - $bx1, 0)}]
        set dy [expr {max($by0 - $y1, $y0 - $by1, 0)}]
        if {$net eq $name && $dx == 0 && $dy == 0} {
            continue
        }
        if {hypot($dx, $dy) < $spacing} {
            return 0
        }
    }
    return 1
}

set ring_joins 0
set ring_joins_skipped 0
foreach name {VDD VSS} {
    set sides {}
    set stripe_boxes {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box getWireShapeType] eq "RING" && [$box getDY] > [$box getDX]} {
                lappend sides [list [$box xMin] [$box xMax]]
            } elseif {$layer eq "TopMetal2" && [$box getWireShapeType] eq "STRIPE" && [$box getDX] > [$box getDY]} {
                lappend stripe_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sides [lsort -integer -index 0 $sides]
    lassign [lindex $sides 0] west_x0 west_x1
    lassign [lindex $sides end] east_x0 east_x1
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach stripe $stripe_boxes {
        lassign $stripe x0 y0 x1 y1
        if {$x0 < $west_x0 || $x1 > $east_x1} {
            continue
        }
        set ends {}
        if {$x0 > $west_x1} {
            lappend ends [list $west_x0 $x0]
        }
        if {$x1 < $east_x0} {
            lappend ends [list $x1 $east_x1]
        }
        foreach end $ends {
            lassign $end ex0 ex1
            if {[end_is_clear $topmetal2_boxes $name $ex0 $y0 $ex1 $y1 $topmetal2_spacing]} {
                odb::dbSBox_create $wire $topmetal2 $ex0 $y0 $ex1 $y1 STRIPE
                lappend topmetal2_boxes [list $name $ex0 $y0 $ex1 $y1]
                incr ring_joins
            } else {
                incr ring_joins_skipped
            }
        }
    }
}
puts "pdn: $ring_joins TopMetal2 stripe ends joined to the ring, $ring_joins_skipped left out beside other metal"

# METAL5 OVER THE LOGIC
# pdngen takes Metal5 in the core grid for the layer that feeds the
# followpins, finds them unconnected and stops in its channel repair. These
# straps are drawn here instead, at the SRAM grid's pitch and clear of every
# macro's halo, and joined to TopMetal1 by a second pass on the existing grid.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set core [$block getCoreArea]
set halo [expr {round(10.0 * $dbu)}]
set width [expr {round($metal5_width * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
# A strap joins TopMetal1 only where one of its net's stripes lies wholly
# across it. A span without one, such as the 90 um strip east of the east
# column on a 2,812.32 um core, would stand unconnected, so it is left out;
# the followpins there are fed from TopMetal1 directly.
set stripes {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                dict lappend stripes $name [list [$box xMin] [$box xMax]]
            }
        }
    }
}
proc crosses_stripe {stripes x0 x1} {
    foreach stripe $stripes {
        lassign $stripe sx0 sx1
        if {$sx0 >= $x0 && $sx1 <= $x1} {
            return 1
        }
    }
    return 0
}
set strap_count 0
set strap_skipped 0
foreach {name offset} [list VDD $metal5_vdd VSS $metal5_vss] {
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    set y [expr {[$core yMin] + round($offset * $dbu)}]
    while {$y + $width <= [$core yMax]} {
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y || $by0 >= $y + $width} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span x0 x1
                if {$bx1 <= $x0 || $bx0 >= $x1} {
                    lappend cut $span
                    continue
                }
                if {$bx0 > $x0} {
                    lappend cut [list $x0 $bx0]
                }
                if {$bx1 < $x1} {
                    lappend cut [list $bx1 $x1]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span x0 x1
            if {![crosses_stripe [dict get $stripes $name] $x0 $x1]} {
                incr strap_skipped
                continue
            }
            odb::dbSBox_create $wire $metal5 $x0 $y $x1 [expr {$y + $width}] STRIPE
            incr strap_count
        }
        set y [expr {$y + round($metal5_pitch * $dbu)}]
    }
}
puts "pdn: $strap_count Metal5 straps over the logic, $strap_skipped spans without a TopMetal1 stripe left out"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name logic_metal5 -existing
add_pdn_connect -grid logic_metal5 -layers {Metal5 TopMetal1}
add_pdn_connect -grid logic_metal5 -layers {TopMetal1 TopMetal2}
pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supplies

write_metrics pdn [core_utilisation]
save_stage pdn
