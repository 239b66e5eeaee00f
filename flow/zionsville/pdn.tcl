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
pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supplies

write_metrics pdn [core_utilisation]
save_stage pdn
