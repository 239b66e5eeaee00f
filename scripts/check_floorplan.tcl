# openroad -no_init -exit scripts/check_floorplan.tcl
# Holds a placed database (FLOW_CHECK_DB, default the place stage's) and the
# flow's settings to the floorplan and scan targets of the specification.
source [file dirname [info script]]/../flow/zionsville/setup.tcl
source $flow_root/flow/zionsville/scan.tcl

set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build_dir/place/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name faults detail} {
    if {[llength $faults]} {
        incr ::failures
        puts "FAIL $name: $detail"
        foreach fault [lrange $faults 0 9] {
            puts "       $fault"
        }
        if {[llength $faults] > 10} {
            puts "       ... [expr {[llength $faults] - 10}] more"
        }
    } else {
        puts "PASS $name: $detail"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# UTILISATION
# The core is the 2,782.08 um square fixed at RTL freeze. A database without
# signal wires must not already exceed 53.5% of cells and macros over the
# core. A routed one must read 53% within 0.5 points, fill and decap aside.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set faults {}
if {abs([um [$core dx]] - 2782.08) > 0.01} {
    lappend faults [format "the core is %.2f um, where the outline is 2782.08 um" [um [$core dx]]]
}
if {$routed && abs($used - 53.0) > 0.5} {
    lappend faults [format "routed cells and macros fill %.2f%%, outside 53%% +/- 0.5" $used]
}
if {!$routed && $used > 53.5} {
    lappend faults [format "placed cells and macros already fill %.2f%%" $used]
}
if {abs([$core dx] - [$core dy]) > 0} {
    lappend faults "the core is not square"
}
foreach side {xMin yMin} far {xMax yMax} {
    set low [um [expr {[$core $side] - [$die $side]}]]
    set high [um [expr {[$die $far] - [$core $far]}]]
    if {$low < 337.0 || $high < 337.0 || $low > 341.0 || $high > 341.0} {
        lappend faults [format "core to die margins %.2f and %.2f um" $low $high]
    }
}
result utilisation $faults [format "core %.2f um square, cells %.0f um2, macros %.0f um2, %s %.2f%%" [um [$core dx]] $cell_area $macro_area [expr {$routed ? "routed" : "placed"}] $used]

# KEEP-OUTS
# No standard cell within 10 um of a macro, and no macro in the south-east
# corner below the east column, which the clock entry needs.
set faults {}
set halo [expr {round(10.0 * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo
            && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            lappend faults "[plain [$inst getName]] within 10 um of [plain [$macro getName]]"
        }
    }
}
set corner_x [expr {[$core xMax] - round(900.0 * $dbu)}]
set corner_y [expr {[$core yMin] + round(300.0 * $dbu)}]
foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$mbox xMax] > $corner_x && [$mbox yMin] < $corner_y} {
        lappend faults "[plain [$macro getName]] in the south-east corner"
    }
}
result keep-outs $faults "10 um macro halo, south-east corner 900 x 300 um clear"

# PADS
# Signal pads on their sides in the order of the pad table, supply pads by
# side, and the core clock in the slot beside the south-east corner.
proc pad_order {side} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pads {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
        if {$nearest ne $side} {
            continue
        }
        # West and east are read north to south, north and south west to east.
        set key [expr {$side in {west east} ? -$y : $x}]
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
            set name $master
        } else {
            set name [plain [[[$inst findITerm pad] getNet] getName]]
        }
        lappend pads [list $key $name]
    }
    set order {}
    foreach pad [lsort -integer -index 0 $pads] {
        lappend order [lindex $pad 1]
    }
    return $order
}

set pad_table [dict create \
    west [concat [bus vid_r 7 0] [bus vid_g 7 0] [bus vid_b 7 0]] \
    north [concat {vid_clk vid_hsync vid_vsync vid_de tx_clk tx_en} [bus tx_d 7 0]] \
    east [concat {link_clk rx_dv rx_er} [bus rx_d 7 0] aux_valid [bus aux_d 3 0]] \
    south {rst_n test_mode scan_en bist_en bist_done bist_fail stat_video clk_core}]
set supply_table [dict create \
    west {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1} \
    north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1} \
    east {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1} \
    south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}]
set faults {}
set total 0
foreach side {west north east south} {
    set order [pad_order $side]
    incr total [llength $order]
    set signals {}
    array unset supplies
    foreach name $order {
        if {[string match sg13g2_IOPad* $name]} {
            incr supplies($name)
        } else {
            lappend signals $name
        }
    }
    if {$signals ne [dict get $pad_table $side]} {
        lappend faults "$side reads $signals"
    }
    foreach {master count} [dict get $supply_table $side] {
        set found [expr {[info exists supplies($master)] ? $supplies($master) : 0}]
        if {$found != $count} {
            lappend faults "$side has $found $master, not $count"
        }
    }
    if {$side eq "south" && [lindex $order end] ne "clk_core"} {
        lappend faults "clk_core is not the last pad before the south-east corner"
    }
}
if {$total != 80} {
    lappend faults "$total pads in the ring, not 80"
}
set clock_pad [pad_instance clk_core]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
        set box [$inst getBBox]
        if {[$box xMin] > [$die xMax] / 2 && [$box yMin] < [$die yMax] / 2} {
            set gap [expr {[$box xMin] - [[$clock_pad getBBox] xMax]}]
            if {$gap > round(20.0 * $dbu)} {
                lappend faults "clk_core stands [um $gap] um from the south-east corner"
            }
        }
    }
}
result pads $faults "$total pads, signal order and supplies by side as the pad table"

# MACROS
# Bank A R0 over bank B MX in the west column, red to the north, with a
# channel of about 150 um; the east column's facing pairs from the north.
set west_plan {strip_a_red R0 strip_b_red MX strip_a_green R0 strip_b_green MX strip_a_blue R0 strip_b_blue MX}
set east_plan {sig_0 R0 sig_1 MX sig_2 R0 rtx_0 MX rtx_1 R0 aux_fifo MX}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set faults {}
set found 0
foreach {column plan} [list west $west_plan east $east_plan] {
    set previous ""
    foreach {name orientation} $plan {
        set inst ""
        foreach macro $macros {
            if {[string match "*.$name.*" [plain [$macro getName]]]} {
                set inst $macro
            }
        }
        if {$inst eq ""} {
            set previous ""
            continue
        }
        incr found
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            lappend faults "$name is [$inst getOrient], not $orientation"
        }
        set side [expr {[$box xMax] < $centre_x ? "west" : ([$box xMin] > $centre_x ? "east" : "centre")}]
        if {$side ne $column} {
            lappend faults "$name lies in the $side, not the $column column"
        }
        if {$previous ne ""} {
            set gap [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
            if {$gap < 0} {
                lappend faults "$name is not below [plain [$previous getName]]"
            } elseif {$orientation eq "MX" && ($gap < 140.0 || $gap > 160.0)} {
                lappend faults [format "channel above %s is %.1f um" $name $gap]
            }
        }
        set previous $inst
    }
}
result macros $faults "$found of 12 macros in the plan's columns, orientations and channels"

# SCAN CHAINS
# Each chain runs from the core side of its vid_g pad to the tx_d register of
# the same bit, through scan cells only, and the chains are balanced.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}

# The register behind an output pad, through buffers and the delay cells
# that the tree stage puts after the transmit registers
proc output_register {port} {
    set net [core_net_of_port $port]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $driver
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

set faults {}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set cells [scan_loads [core_net_of_port "vid_g\[$chain\]"]]
    if {[llength $cells] != 1} {
        lappend faults "vid_g\[$chain\] feeds [llength $cells] scan inputs"
        continue
    }
    set length 0
    set cell [lindex $cells 0]
    while {$cell ne ""} {
        incr length
        set name [plain [$cell getName]]
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                lappend faults "chain $chain passes $name, which is left out of scan"
            }
        }
        set next [scan_loads [[$cell findITerm Q] getNet]]
        if {[llength $next] > 1} {
            lappend faults "$name feeds [llength $next] scan inputs"
            break
        }
        set last $cell
        set cell [lindex $next 0]
    }
    lappend lengths $length
    incr chained $length
    set end_register [output_register "tx_d\[$chain\]"]
    if {$end_register ne "" && $last ne $end_register} {
        lappend faults "chain $chain ends on [plain [$last getName]], not the tx_d\[$chain\] register"
    }
    if {$end_register eq ""} {
        puts "     note: tx_d\[$chain\] has no register yet, chain $chain ends on [plain [$last getName]]"
    }
}
set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_cells
        foreach pattern $scan_exclude {
            if {[string match $pattern [plain [$inst getName]]]} {
                lappend faults "[plain [$inst getName]] is a scan cell but must stay out of the chains"
            }
        }
    }
}
if {$chained != $scan_cells} {
    lappend faults "$chained cells in the chains, $scan_cells scan cells in the design"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chain lengths $lengths are not balanced"
}
result scan $faults "8 chains of $lengths cells from vid_g to tx_d"

# ROUTING LAYERS
# Signals on Metal1 to Metal5 in the flow's settings and in the routed wires,
# and supply straps on at most 15% of the Metal5 tracks, counted along a cut
# through the core's centre.
set faults {}
if {$signal_layers ne "Metal2-Metal5" || $top_signal_layer ne "Metal5"} {
    lappend faults "the flow routes signals on $signal_layers up to $top_signal_layer"
}
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]

# On a routed database every signal and clock wire and via stays at or below
# Metal5. The ports' pins on the bond pads are the pads' own metal and are
# not wires, so they are not counted here.
set top_level [$metal5 getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin [$net getWire]
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                          $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[plain [$net getName]] on [$layer getName]"
                break
            }
        }
    }
}
if {[llength $above]} {
    lappend faults "[llength $above] routed nets above Metal5: [join [lrange $above 0 4] {, }]"
}
set pitch [$metal5 getPitch]
set spacing [$metal5 getSpacing]
set half_wire [expr {[$metal5 getWidth] / 2}]
set blocked {}
foreach x [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {[$core xMin] + round(300.0 * $dbu)}]] {
    set count 0
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDX] < [$box getDY]} {
                    continue
                }
                if {[$box xMin] > $x || [$box xMax] < $x || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                # Tracks whose wire would come within spacing of the strap
                set low [expr {[$box yMin] - $spacing - $half_wire}]
                set high [expr {[$box yMax] + $spacing + $half_wire}]
                incr count [expr {int(floor(double($high) / $pitch) - ceil(double($low) / $pitch)) + 1}]
            }
        }
    }
    set tracks [expr {[$core dy] / $pitch}]
    set share [expr {100.0 * $count / $tracks}]
    lappend blocked [format %.1f $share]
    if {$share > 15.0} {
        lappend faults [format "supply straps take %.1f%% of the Metal5 tracks at x = %.0f um" $share [um $x]]
    }
}
result routing-layers $faults "signals Metal2 to Metal5 ($routed routed nets, [llength $above] of them above Metal5), supply on $blocked% of the Metal5 tracks"

if {$failures} {
    puts "check_floorplan: $failures of 6 checks failed on $database"
    exit 1
}
puts "check_floorplan: 6 checks passed on $database"
