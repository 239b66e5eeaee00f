# SIGNAL NETS HELD THROUGH A ROUTE OF THE CHANGED NETS
# Sourced by the round's stages that route only the nets of changed cells
# (the timing ECO and the kit rules stages), after restart_keep.tcl; no
# stage of its own. Messages name the timing ECO, whose procedures these were.

# The changed cells' boxes in bins of 10 um, so that a wire's boxes are
# tested against the few cells near them.
proc eco_bins {boxes} {
    set bins [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / 10000}]} {$i <= $x1 / 10000} {incr i} {
            for {set j [expr {$y0 / 10000}]} {$j <= $y1 / 10000} {incr j} {
                dict lappend bins $i,$j $box
            }
        }
    }
    return $bins
}

proc eco_crosses {bins x0 y0 x1 y1} {
    for {set i [expr {$x0 / 10000}]} {$i <= $x1 / 10000} {incr i} {
        for {set j [expr {$y0 / 10000}]} {$j <= $y1 / 10000} {incr j} {
            if {[dict exists $bins $i,$j] && [keep_near [dict get $bins $i,$j] $x0 $y0 $x1 $y1]} {
                return 1
            }
        }
    }
    return 0
}

# Each routed signal net but those named in released is made special with
# its wire's shapes copied as special wires, as keep_clock_begin does for
# the clock nets (without the widened copies), and its name and digest are
# written to the file; its own wire stays attached. A net whose wire has a
# box on Metal1 or Metal2, or a via from them, over a changed cell (bins,
# from eco_bins) is not held but added to released, since that cell's pins
# may lie under it. ::eco_crossing counts those.
proc eco_hold_begin {released_name bins digests} {
    upvar 1 $released_name released
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set low_layers [list [$tech findLayer Metal1] [$tech findLayer Metal2]]
    set held 0
    set ::eco_crossing 0
    set file [open $digests w]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net isSpecial]
                || [dict exists $released [$net getName]]} {
            continue
        }
        set shapes [keep_shapes [$net getWire]]
        set crossing 0
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                if {[$via getBottomLayer] ni $low_layers} {
                    continue
                }
                set box [$via getBBox]
                set x0 [expr {[$box xMin] + $x}]
                set y0 [expr {[$box yMin] + $y}]
                set x1 [expr {[$box xMax] + $x}]
                set y1 [expr {[$box yMax] + $y}]
            } else {
                lassign $shape layer x0 y0 x1 y1
                if {$layer ni $low_layers} {
                    continue
                }
            }
            if {[eco_crosses $bins $x0 $y0 $x1 $y1]} {
                set crossing 1
                break
            }
        }
        if {$crossing} {
            dict set released [$net getName] 1
            incr ::eco_crossing
            continue
        }
        # Digest first: a net's name can hold backslashes, which a list
        # reading of the line would take as escapes.
        puts $file "[keep_digest $net] [$net getName]"
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                if {[odb::dbSBox_create $swire $via $x $y COREWIRE] eq "NULL"} {
                    error "restart timing eco: no special via for [$net getName] at $x $y"
                }
                continue
            }
            lassign $shape layer x0 y0 x1 y1
            set dx [expr {$x1 - $x0}]
            set dy [expr {$y1 - $y0}]
            if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
                set direction $::odb::dbSBox_HORIZONTAL
            } elseif {$dx % 2 == 0} {
                set direction $::odb::dbSBox_VERTICAL
            } else {
                error "restart timing eco: [$net getName] has a box of odd width and height on [$layer getName]"
            }
            if {[odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction] eq "NULL"} {
                error "restart timing eco: no special box for [$net getName] on [$layer getName] at $x0 $y0 $x1 $y1"
            }
        }
        $net clearGuides
        $net setSpecial
        incr held
    }
    close $file
    puts "restart timing eco: $held signal nets held with their routes, [dict size $released] to be routed,\
          $::eco_crossing of them for a wire over a changed cell"
    return $held
}

# Makes the held signal nets ordinary again, and stops the stage if any of
# them lost or changed its wire.
proc eco_hold_end {digests} {
    set block [ord::get_db_block]
    set file [open $digests]
    set changed {}
    set count 0
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+) (.+)$} $line -> digest name]} {
            error "restart timing eco: line not read in $digests: $line"
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            error "restart timing eco: held signal net $name is gone or no longer special"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[keep_digest $net] ne $digest} {
            lappend changed $name
        }
        incr count
    }
    close $file
    if {[llength $changed]} {
        error "restart timing eco: [llength $changed] held signal nets changed their wire: [lrange $changed 0 9]"
    }
    puts "restart timing eco: $count held signal nets released with their wires unchanged"
    return $count
}

# The detailed route of restart_keep.tcl detaches the held clock nets' own
# wires, since the router writes its own wire for each special net; this
# does the same for the held signal nets around it.
proc eco_detailed_route {args} {
    set block [ord::get_db_block]
    set detached {}
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set wire [$net getWire]
            $wire detach
            lappend detached [list $net $wire]
        }
    }
    keep_detailed_route {*}$args
    foreach pair $detached {
        lassign $pair net wire
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    puts "restart timing eco: [llength $detached] held signal nets kept their wires through the route"
}
