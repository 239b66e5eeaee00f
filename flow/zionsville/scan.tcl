# Eight chains enter on the vid_g pads, start on the vid_g input registers
# and end on the tx_d output registers.
# Flops are swapped to their scan twins at the floorplan, and the chains are
# stitched by location after global placement.

set scan_chains 8
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Flops left out of every chain, by register name. A synchronizer's first
# stage must not end a chain, and the divider's output is a clock.
set scan_exclude {
    *.stage_1
    *_release\[0\]
    *.u_clock_reset.divider
}

proc scan_excluded {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [core_net_of_port scan_en]
    array set twin $::scan_twin
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![info exists twin($master)]} {
            continue
        }
        if {[scan_excluded $inst]} {
            incr kept
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[$iterm getNet] ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable

        # Shift holds the flop's own value until the chains are stitched.
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block ${name}_scan_q]
        }
        [$inst findITerm SCD] connect [$q getNet]
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept left out"
}

# The register that drives a port's pad, through buffers if there are any,
# or nothing while the unit behind the port has not landed
proc port_register {port} {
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
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The register whose data input a port's pad drives, through buffers if
# there are any, or nothing if none is found
proc port_capture_register {port} {
    set nets [list [core_net_of_port $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# The instance at the root of a flop's clock, past any clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {[info exists ::clock_roots($name)]} {
        return $::clock_roots($name)
    }
    set root $name
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            set root [$net getName]
            break
        }
        if {![string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            set root [$driver getName]
            break
        }
        set net [[$driver findITerm CLK] getNet]
    }
    set ::clock_roots($name) $root
    return $root
}

proc scan_stitch_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Each chain starts on the video input register behind its own scan-in
    # pad. The scan input then reaches a clk_video register in func mode, with
    # the video period to spare, and the delay that holds it in shift mode
    # stays off the crossing into clk_core: with a clk_core register first,
    # the crossing's 10 ns bound, 6.5 ns of it outside, left 3.5 ns for the
    # pad and that delay, and vid_g[4] missed setup by 0.138 ns at slow in
    # signoff-08.
    set starts {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set register [port_capture_register "vid_g\[$chain\]"]
        if {$register eq ""} {
            error "scan: vid_g\[$chain\] reaches no scan register's data input"
        }
        lappend starts $register
        set is_start($register) 1
    }

    set ends {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set register [port_register "tx_d\[$chain\]"]
        if {$register eq ""} {
            puts "scan: tx_d\[$chain\] has no output register yet, so chain $chain ends unconnected"
        }
        lappend ends $register
        set is_end($register) 1
    }

    # Cells are grouped by clock root, so a chain crosses between trees as
    # seldom as it can. Each group is ordered in 100 um bands, alternating
    # direction, and the order is cut into equal chains.
    set band [expr {100 * $dbu}]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [info exists is_end($inst)]
            || [info exists is_start($inst)]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        set root [clock_root $inst]
        lappend groups($root) [list $row $key $inst]
        lappend group_x($root) $x
    }
    set roots {}
    foreach root [array names groups] {
        set sum 0.0
        foreach x $group_x($root) {
            set sum [expr {$sum + $x}]
        }
        lappend roots [list [expr {$sum / [llength $group_x($root)]}] $root]
    }
    set order {}
    foreach entry [lsort -real -index 0 $roots] {
        set root [lindex $entry 1]
        foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $groups($root)]] {
            lappend order [lindex $cell 2]
        }
    }

    set total [llength $order]
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        set cells [concat [list [lindex $starts $chain]] [lrange $order $first $last]]
        if {[lindex $ends $chain] ne ""} {
            lappend cells [lindex $ends $chain]
        }
        set previous [core_net_of_port "vid_g\[$chain\]"]
        foreach inst $cells {
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        lappend lengths [llength $cells]
        set ::scan_first($chain) [lindex $cells 0]
    }
    puts "scan: chains of $lengths cells"
    return $lengths
}
