source [file dirname [info script]]/../flow/zionsville/setup.tcl

set database [expr {[info exists ::env(PINOUT_ODB)] ? $::env(PINOUT_ODB) : "$build_dir/final/final.odb"}]
set output [expr {[info exists ::env(PINOUT_OUT)] ? $::env(PINOUT_OUT) : "$flow_root/doc/pinout.rst"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# PAD TABLE
# The floorplan check's own tables of signal order and supply pads by side,
# read from its script so that the two cannot drift apart.
set channel [open $flow_root/scripts/check_floorplan.tcl]
set check_script [read $channel]
close $channel
foreach table {pad_table supply_table} {
    if {![regexp "\nset $table \\\[dict create(?:\[^\n\]*\\\\\n)*\[^\n\]*\n" $check_script definition]} {
        puts "FAIL pinout: no $table in scripts/check_floorplan.tcl"
        exit 1
    }
    eval $definition
}

# PADS
# Side and order as the floorplan check finds them: the nearest die edge,
# west and east read north to south, north and south west to east.
set supply_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pads {}
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    set key [expr {$side in {west east} ? -$y : $x}]

    set bond [$block findInst "IO_BOND_[$inst getName]"]
    if {$bond eq "NULL"} {
        lappend faults "[plain [$inst getName]] has no bond pad"
        continue
    }
    set net [[$bond findITerm pad] getNet]
    set signal [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict exists $supply_nets $master]} {
        set expected [dict get $supply_nets $master]
        set domain [expr {$expected in {VDD VSS} ? "core" : "I/O"}]
    } else {
        set expected [[[$inst findITerm pad] getNet] getName]
        set domain I/O
    }
    if {$signal ne $expected} {
        lappend faults "[plain [$inst getName]] is bonded to '$signal', not $expected"
        continue
    }

    # The pin that covers the bond pad gives the direction and layer.
    set bond_box [$bond getBBox]
    set layer ""
    set port [$block findBTerm $signal]
    if {$port ne "NULL"} {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape xMin] >= [$bond_box xMin] && [$shape xMax] <= [$bond_box xMax]
                    && [$shape yMin] >= [$bond_box yMin] && [$shape yMax] <= [$bond_box yMax]} {
                    set layer [[$shape getTechLayer] getName]
                }
            }
        }
    }
    if {$layer eq ""} {
        lappend faults "[plain [$inst getName]] has no pin of $signal on its bond pad"
        continue
    }
    set direction [string tolower [expr {[$port getSigType] in {POWER GROUND} ? [$port getSigType] : [$port getIoType]}]]
    set centre_x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
    set centre_y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]
    lappend pads [list $side $key $signal $direction $master $domain $layer $centre_x $centre_y]
}

# AGREEMENT
set order_on_side [dict create]
foreach side {west north east south} {
    set on_side [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]]
    dict set order_on_side $side $on_side
    set signals {}
    set supplies [dict create]
    foreach pad $on_side {
        lassign $pad - - signal - master
        if {[dict exists $supply_nets $master]} {
            dict incr supplies $master
        } else {
            lappend signals $signal
        }
    }
    if {$signals ne [dict get $pad_table $side]} {
        lappend faults "$side reads [join $signals]"
    }
    foreach {master count} [dict get $supply_table $side] {
        set found [expr {[dict exists $supplies $master] ? [dict get $supplies $master] : 0}]
        if {$found != $count} {
            lappend faults "$side has $found $master, not $count"
        }
    }
}
if {[llength $pads] != 80} {
    lappend faults "[llength $pads] pads, not 80"
}
if {[llength $faults]} {
    puts "FAIL pinout: $database disagrees with the floorplan check's pad table"
    foreach fault $faults {
        puts "       $fault"
    }
    exit 1
}

# TABLE
# Numbered counter-clockwise seen from above, from the north end of the
# west side.
set rows {}
set number 0
foreach side {west south east north} {
    set on_side [dict get $order_on_side $side]
    set count [llength $on_side]
    set ring [expr {$side in {west south} ? $on_side : [lreverse $on_side]}]
    foreach pad $ring {
        lassign $pad - - signal direction master domain layer centre_x centre_y
        set order [expr {[lsearch -exact $on_side $pad] + 1}]
        lappend rows [list [incr number] $side $order $centre_x $centre_y ``[plain $signal]`` $direction ``$master`` $domain $layer]
    }
}

set header {Pad Side Order {X (um)} {Y (um)} Signal Direction {Pad cell} Domain {Bond layer}}
set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc table_line {widths cells} {
    return [string trimright [join [lmap width $widths cell $cells {format %-*s $width $cell}] "  "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

set die_side [format %g [um [$die dx]]]
set text [list \
    "Zionsville-KVM pinout" \
    "=====================" \
    "" \
    "The die is $die_side um square and carries 80 pads, 62 signal and 18 supply," \
    "on 70 um bond pads. This list is generated from the final database by" \
    "``scripts/pinout.tcl`` (``make pinout``) and must not be edited by hand." \
    "The script stops when the pad ring disagrees with the signal order and" \
    "supply pads by side of the floorplan check." \
    "" \
    "Pads are numbered counter-clockwise, seen from above, starting at the north" \
    "end of the west side. Order counts along a side as the floorplan check reads" \
    "it, west and east from north to south, north and south from west to east." \
    "Coordinates are the centre of the bond pad, from the die's lower-left corner." \
    "Signal pads switch at the I/O supply (IOVDD, 3.3 V), and the core supply" \
    "pads feed the 1.2 V core." \
    "" \
    $rule [table_line $widths $header] $rule]
foreach row $rows {
    lappend text [table_line $widths $row]
}
lappend text $rule

set channel [open $output.tmp w]
puts $channel [join $text \n]
close $channel
file rename -force $output.tmp $output
puts "PASS pinout: [llength $rows] pads agree with the floorplan check, written to $output"
