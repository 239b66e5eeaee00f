# CLOCK ROUTES KEPT THROUGH THE ROUND'S ROUTES
# Sourced by the round's stages that route again; no stage of its own.
#
# Release 1.1 destroyed every wire, clock nets included, before each of its
# routes, so the clock tree of release 1.0.3 got new routes: the net of
# clkbuf_8_29__f_clock_trunk_5 went from 0.272 to 0.378 pF and skew at slow
# from 0.557 to 0.629 ns. The router rips up any net that it reads as
# ordinary wiring, and a FIXED wire type or dont_touch does not stop it
# (the detailed router's own behaviour). A special net it never routes, and
# it reads that net's special wires as fixed shapes, which other nets keep
# their spacing from. So, before each route, every clock net whose wire
# still reaches all of its pins is held: it is made special, and each shape
# of its wire (segments, patches and vias) is copied as a special wire of
# the same layer and size. Its own wire stays attached and untouched. After
# the route the copies are destroyed and the net is ordinary again, with the
# same wire as before, byte for byte (keep_digest below compares them).
# A clock net whose pins changed (a leaf that takes a new sink, the parent
# of a new leaf, an upsized buffer's nets) is named by the stage, and its
# wire is destroyed and routed again like any signal net.
#
# A held wire keeps its shape but not its neighbours: on eco-09, with 1,858
# clock nets kept byte for byte, the signal nets routed again beside them
# took clkbuf_8_0__f_clock_trunk_5's net from 0.251 to 0.314 pF and
# clock_trunk_4's from 0.153 to 0.183 pF at slow, all by coupling, and skew
# at slow reached 0.614 ns. So each copied segment on Metal3 to Metal5 gets
# a second copy widened by the layer's spacing on both sides, which keeps
# signal wires at twice the spacing from the clock there. Metal2 and the
# vias are copied as they are, since base cells stand beside clock wires on
# Metal2 and their pins must stay reachable, and so is any segment within
# 5 um of a macro or pad, whose pins sit close together.

# A digest of a net's wire: its opcodes and their data words in order, as
# the database holds them, so that two wires with the same digest are the
# same wire.
proc keep_digest {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set text {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        append text [$wire getOpcode $index] " " [$wire getData $index] \n
    }
    return [::md5::md5 -hex $text]
}
package require md5

# The boxes of a wire: each as {layer xmin ymin xmax ymax} for a segment or
# patch, or {via VIA x y} for a via at its origin. Segments and vias come
# from the wire's path iterator. It skips the router's patches (RECT), so
# these are read from the decoder, which gives their layer and the point
# they hang from, with their four offsets taken from the wire's own data
# words, where each RECT opcode (14) is followed by three operands.
proc keep_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "restart keep: [[$wire getNet] getName] has a block via, which this copy does not handle"
                }
                lassign [$shape getViaXY] x y
                lappend shapes [list via $via $x $y]
            } else {
                set box [$shape getBox]
                lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            set words [list [$wire getData $index]]
            for {set operand 1} {$operand <= 3} {incr operand} {
                if {([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
                    error "restart keep: [[$wire getNet] getName] has a patch without its four offsets"
                }
                lappend words [$wire getData [expr {$index + $operand}]]
            }
            lappend offsets $words
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point ""
    set patches 0
    while 1 {
        set code [$decoder next]
        if {$code == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$code == $::odb::dbWireDecoder_PATH || $code == $::odb::dbWireDecoder_JUNCTION
                || $code == $::odb::dbWireDecoder_SHORT || $code == $::odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA} {
            set layer [$decoder getLayer]
        } elseif {$code == $::odb::dbWireDecoder_RECT} {
            if {$patches >= [llength $offsets] || $point eq "" || $layer eq ""} {
                error "restart keep: [[$wire getNet] getName] has a patch that this copy cannot place"
            }
            lassign [lindex $offsets $patches] dx0 dy0 dx1 dy1
            lassign $point x y
            lappend shapes [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
            incr patches
        }
    }
    if {$patches != [llength $offsets]} {
        error "restart keep: [[$wire getNet] getName] has [llength $offsets] patches in its data and $patches in its decoding"
    }
    return $shapes
}

# Whether each pin of the net is touched by one of its wire's boxes.
proc keep_reaches_pins {net shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            set box [$via getBBox]
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        } else {
            lappend boxes [lrange $shape 1 4]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set reached 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            return 0
        }
    }
    return 1
}

# Whether a box touches one of the boxes of the list.
proc keep_near {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
            return 1
        }
    }
    return 0
}

# Holds every routed clock net but those named in released (net names),
# and writes each held net's name and digest to the file digests, which
# keep_clock_end reads, in the same session or a later one. Returns the
# number held; ::keep_moved names the clock nets let go because their wire
# no longer reaches every pin (a new sink or leaf on the net, or a sink or
# buffer that moved or changed size). A net let go keeps its wire here; the
# stage destroys it with the signal wires and routes it again.
proc keep_clock_begin {released digests} {
    set block [ord::get_db_block]
    set held 0
    set widened 0
    set ::keep_moved {}
    set file [open $digests w]
    set tech [ord::get_db_tech]
    set wide_layers {}
    foreach name {Metal3 Metal4 Metal5} {
        lappend wide_layers [$tech findLayer $name]
    }
    set near 5000
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                                [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net isSpecial]} {
            error "restart keep: clock net [$net getName] is special already"
        }
        if {[$net getName] in $released} {
            lappend ::keep_moved [$net getName]
            continue
        }
        set shapes [keep_shapes [$net getWire]]
        if {![keep_reaches_pins $net $shapes]} {
            lappend ::keep_moved [$net getName]
            continue
        }
        puts $file "[$net getName] [keep_digest $net]"
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                if {[odb::dbSBox_create $swire $via $x $y COREWIRE] eq "NULL"} {
                    error "restart keep: no special via for [$net getName] at $x $y"
                }
            } else {
                lassign $shape layer x0 y0 x1 y1
                # A special box's width is its short side, which must be
                # even; a patch of 0.155 um takes the other side as width.
                set dx [expr {$x1 - $x0}]
                set dy [expr {$y1 - $y0}]
                if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
                    set direction $::odb::dbSBox_HORIZONTAL
                } elseif {$dx % 2 == 0} {
                    set direction $::odb::dbSBox_VERTICAL
                } else {
                    error "restart keep: [$net getName] has a box of odd width and height on [$layer getName]"
                }
                if {[odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction] eq "NULL"} {
                    error "restart keep: no special box for [$net getName] on [$layer getName] at $x0 $y0 $x1 $y1"
                }
                if {$layer ni $wide_layers || [keep_near $macros $x0 $y0 $x1 $y1]} {
                    continue
                }
                set space [$layer getSpacing]
                if {$dx >= $dy} {
                    set box [list $x0 [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]]
                } else {
                    set box [list [expr {$x0 - $space}] $y0 [expr {$x1 + $space}] $y1]
                }
                lassign $box left bottom right top
                set width [expr {$right - $left}]
                set height [expr {$top - $bottom}]
                if {$height % 2 == 0 && ($width >= $height || $width % 2)} {
                    set direction $::odb::dbSBox_HORIZONTAL
                } elseif {$width % 2 == 0} {
                    set direction $::odb::dbSBox_VERTICAL
                } else {
                    continue
                }
                if {[odb::dbSBox_create $swire $layer {*}$box COREWIRE $direction] eq "NULL"} {
                    error "restart keep: no widened box for [$net getName] on [$layer getName] at $box"
                }
                incr widened
            }
        }
        # The global router keeps no net of its own for a special net, and
        # loading one's guides stopped it in a segmentation fault
        # (GlobalRouter::mergeSegments); a held net needs none.
        $net clearGuides
        $net setSpecial
        incr held
    }
    close $file
    puts "restart keep: $held clock nets held with their routes, [llength $::keep_moved] let go, $widened segments widened"
    foreach name $::keep_moved {
        puts "restart keep: let go $name"
    }
    return $held
}

# Makes the held nets of the digest file ordinary again, and stops the
# stage if any of them lost or changed its wire, or if another clock net is
# still special.
proc keep_clock_end {digests} {
    set block [ord::get_db_block]
    set file [open $digests]
    set changed {}
    set count 0
    while {[gets $file line] >= 0} {
        lassign $line name digest
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            error "restart keep: held clock net $name is gone or no longer special"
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
    # The port's net to the clock pad is special in the base and has no wire.
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net isSpecial] && [$net getWire] ne "NULL"} {
            error "restart keep: clock net [$net getName] is special but not in $digests"
        }
    }
    if {[llength $changed]} {
        error "restart keep: [llength $changed] held clock nets changed their wire: [lrange $changed 0 9]"
    }
    puts "restart keep: $count held clock nets released with their wires unchanged"
    return $count
}

# PARASITICS IN A SESSION OF THEIR OWN
# Extraction rewrites the wires of the session that runs it and drops the
# router's patches, so a stage that keeps wires never extracts in its own
# session: the database is written as it stands to a scratch file, a second
# session extracts it with the kit's rules, and the stage reads the SPEF.
proc keep_extract {spef} {
    set scratch [file rootname $spef]_extract.odb
    write_db $scratch
    set script [file join $::flow_root flow zionsville restart_extract.tcl]
    if {[catch {exec env RESTART_EXTRACT_DB=$scratch RESTART_EXTRACT_SPEF=$spef \
                     openroad -no_init -exit -threads 1 $script > [file rootname $spef]_extract.log 2>@1} error]} {
        error "restart keep: extraction of $scratch failed, see [file rootname $spef]_extract.log: $error"
    }
    if {![file exists $spef]} {
        error "restart keep: extraction wrote no $spef"
    }
    file delete $scratch
}

# PLACEMENT KEEP-OUTS UNDER CLOCK WIRES
# A cell placed under a held clock wire on Metal2 has pins whose via access
# the wire blocks. On the first trial of the held routes, 302 pins of new
# cells lay under base clock wires on Metal2, and the route stage stalled
# near 500 violations. So around each placement that may place or move a
# cell, every routed clock net's Metal2 boxes, widened by the layer's
# spacing, are hard placement blockages. They are destroyed before the
# placement check, since locked base cells stand under them.
proc keep_blockages_begin {} {
    set block [ord::get_db_block]
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set margin [$metal2 getSpacing]
    set blockages {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [keep_shapes [$net getWire]] {
            set boxes {}
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $metal2} {
                        lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                }
            } elseif {[lindex $shape 0] eq $metal2} {
                lappend boxes [lrange $shape 1 4]
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                       [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }
    puts "restart keep: [llength $blockages] placement blockages under clock wires on Metal2"
    return $blockages
}

proc keep_blockages_end {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# DETAILED ROUTE WITH HELD NETS
# With clock nets held, the router's last step, writing the access points
# back, stopped in a segmentation fault (dbITerm::setAccessPoint) after a
# clean route, on a pin-access catalog that mixed instances which already
# had access points with new ones. Before each detailed route the whole
# catalog is cleared, so the router finds access for every instance afresh.
proc keep_detailed_route {args} {
    set block [ord::get_db_block]
    set slots 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }
    # Clearing a pin's access frees its points, so the block's list is read
    # only now.
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    # The router writes a wire for each special net from its special
    # shapes, in its own encoding: every held net came back from the first
    # trial with another wire. So each held net's own wire is detached for
    # the route and attached again after it, which drops the router's one.
    set detached {}
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set wire [$net getWire]
            $wire detach
            lappend detached [list $net $wire]
        }
    }
    detailed_route {*}$args
    set written 0
    foreach pair $detached {
        lassign $pair net wire
        if {[$net getWire] ne "NULL"} {
            incr written
        }
        $wire attach $net
    }
    puts "restart keep: [llength $detached] held nets kept their wires through the route, $written got one from the router"
}
