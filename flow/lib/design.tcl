# Ports, pads and buses by query

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# A pad is named by its port, or by its instance for a supply pad.
proc pad_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no pad for $name"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $name reaches no pad"
}

# The net between a port's pad and the core
proc core_net_of_port {port} {
    set pad [pad_instance $port]
    foreach name {p2c c2p} {
        set pin [$pad findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "port $port has no core-side net"
}

# SRAM READ CONES
# Nets from the macros' data outputs up to the first register, by query.
# The walk stops at registers and macros and goes at most six cells deep.
proc read_cone_nets {} {
    set block [ord::get_db_block]
    set frontier {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    set nets [dict create]
    for {set depth 0} {$depth <= 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $nets $net]} {
                continue
            }
            dict set nets $net 1
            if {$depth == 6} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $nets]
}

# A read leaves the macro 7.7 ns into the 10 ns period at slow, and the
# cones' long nets were left on one-drive gates and buffers whose delay
# grew by about 0.3 ns from the tree's estimate to sign-off. Every cone net
# that spans more than reach um from its driver gets a strong driver: a
# small buffer is upsized, and a macro pin or a logic gate gets a buffer
# beside it that takes over the net's loads.
proc drive_read_cones {reach cell prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set master [$db findMaster $cell]
    set upsized 0
    set buffered 0
    set count 0
    foreach net [read_cone_nets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || ![llength $loads] || [llength [$net getBTerms]]} {
            continue
        }
        lassign [$driver getAvgXY] -> x y
        set span 0
        foreach load $loads {
            lassign [$load getAvgXY] -> load_x load_y
            set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
        }
        if {$span <= $reach * $dbu} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} {
            continue
        }
        if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
            $inst swapMaster $master
            incr upsized
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$y >= [$box yMax]} {
                set y [expr {[$box yMax] + 2 * $dbu}]
            } elseif {$y <= [$box yMin]} {
                set y [expr {[$box yMin] - 6 * $dbu}]
            }
        } else {
            lassign [$inst getLocation] x y
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_$count]
        set output [odb::dbNet_create $block ${prefix}_${count}_net]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr buffered
        incr count
    }
    global_connect
    puts "read cones: $upsized buffers upsized and $buffered buffers added on nets over $reach um"
}
