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
