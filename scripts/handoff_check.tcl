source [file dirname [info script]]/../flow/zionsville/setup.tcl

set check $::env(HANDOFF_CHECK)
set label $check
set faults {}

proc result {faults detail} {
    if {[llength $faults]} {
        puts "FAIL $::label: $detail"
        foreach fault [lrange $faults 0 9] {
            puts "       $fault"
        }
        if {[llength $faults] > 10} {
            puts "       ... [expr {[llength $faults] - 10}] more"
        }
        exit 1
    }
    puts "PASS $::label: $detail"
}

# Runs one command and returns its warnings and errors, so that a view
# which reads with a warning fails. The command's output is kept in
# step_output.
proc step {command} {
    set ::step_output ""
    set failed [catch {tee -variable ::step_output $command} message]
    set found [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR|CRITICAL) [A-Z]+-[0-9]+\]|Warning:|Error:).*$} $::step_output]
    if {$failed} {
        lappend found "error: $message"
    }
    return $found
}

proc input {name} {
    set file $::env($name)
    if {![file readable $file]} {
        result [list "cannot read $file"] "no view to read"
    }
    return $file
}

# Pins of the hand-off LEF's macro, with their direction. A supply pin's
# direction differs between the tools' views (input in the LEF, inout in the
# netlist), so it is not compared.
proc lef_pins {lef with_supplies} {
    global faults
    lappend faults {*}[step [list read_lef $lef]]
    set master [[ord::get_db] findMaster zionsville]
    if {$master eq "NULL"} {
        result [concat $faults [list "$lef has no macro zionsville"]] "no macro to compare"
    }
    set pins [dict create]
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            dict set pins [$pin getName] [string tolower [$pin getIoType]]
        } elseif {$with_supplies} {
            dict set pins [$pin getName] supply
        }
    }
    return $pins
}

proc compare_pins {found expected what} {
    set faults {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend faults "$what lacks $name"
        } elseif {$direction ne "supply" && [dict get $found $name] ne $direction} {
            lappend faults "$what has $name as [dict get $found $name], the LEF as $direction"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $expected $name]} {
            lappend faults "$what has $name, which the LEF lacks"
        }
    }
    return $faults
}

switch $check {
    netlist -
    netlist_pg {
        # NETLIST
        # Linked against the kit's cells and compared with the hand-off LEF.
        # The supply netlist is for layout-versus-schematic and links against
        # the LEF alone, because the kit's Liberty has no supply pins for
        # sg13g2_antennanp and no model for pad fillers, corners and bond pads.
        set netlist [input HANDOFF_NETLIST]
        set label "$check [file tail $netlist]"
        set lef [input HANDOFF_LEF]
        set supplies [expr {$check eq "netlist_pg"}]
        if {$supplies} {
            read_lef $kit_tech_lef
            foreach file $kit_cell_lefs {
                read_lef $file
            }
            foreach master $srams {
                read_lef [kit_sram_lef $master]
            }
            suppress_message ORD 2011
        } else {
            read_kit $srams
        }
        lappend faults {*}[step [list read_verilog $netlist]]
        lappend faults {*}[step [list link_design $design]]
        set block [ord::get_db_block]
        if {$block eq "NULL"} {
            result [concat $faults [list "$netlist did not link"]] "no design"
        }

        set ports [dict create]
        foreach port [$block getBTerms] {
            dict set ports [$port getName] [string tolower [$port getIoType]]
        }
        lappend faults {*}[compare_pins $ports [lef_pins $lef $supplies] netlist]

        # Every cell of the plain netlist must be timed.
        set untimed {}
        set cells 0
        foreach inst [$block getInsts] {
            incr cells
            set master [[$inst getMaster] getName]
            if {!$supplies && ![llength [get_lib_cells -quiet */$master]] && $master ni $untimed} {
                lappend untimed $master
            }
        }
        foreach master $untimed {
            lappend faults "$master has no Liberty model"
        }
        if {!$cells} {
            lappend faults "no cell in $netlist"
        }
        result $faults "$cells cells linked, [dict size $ports] ports compared with the LEF's pins"
    }

    liberty {
        # LIBERTY
        # The die as one cell under a wrapper, timed from a video input to
        # its register in the model.
        set liberty [input HANDOFF_LIBERTY]
        set label "$check [file tail $liberty]"
        set lef [input HANDOFF_LEF]
        read_lef $kit_tech_lef
        lappend faults {*}[step [list read_liberty $liberty]]
        set cell [get_lib_cells -quiet */zionsville]
        if {![llength $cell]} {
            result [concat $faults [list "$liberty has no cell zionsville"]] "no cell to time"
        }

        # A bus is compared by its bits.
        set pins [dict create]
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set pins [get_property $pin name] [get_property $pin direction]
        }
        set buses [dict create]
        foreach name [dict keys $pins] {
            if {[regexp {^(.+)\[([0-9]+)\]$} $name match bus bit]} {
                dict lappend buses $bus $bit
            }
        }
        set pins [dict remove $pins {*}[dict keys $buses]]
        lappend faults {*}[compare_pins $pins [lef_pins $lef 1] Liberty]

        set ports {}
        set declarations {}
        dict for {name direction} $pins {
            if {![regexp {^(.+)\[[0-9]+\]$} $name]} {
                lappend ports $name
                lappend declarations "  $direction $name;"
            }
        }
        dict for {bus bits} $buses {
            lappend ports $bus
            set direction [dict get $pins "$bus\[[lindex $bits 0]\]"]
            lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
        }
        set channel [file tempfile wrapper liberty_check.v]
        puts $channel "module liberty_check ([join $ports {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  zionsville die ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
        puts $channel "endmodule"
        close $channel
        lappend faults {*}[step [list read_verilog $wrapper]]
        lappend faults {*}[step [list link_design liberty_check]]
        file delete $wrapper

        create_clock -name clk_video -period 15.384 [get_ports vid_clk]
        set_input_delay -clock clk_video 6.5 [get_ports vid_de]
        lappend faults {*}[step [list report_checks -from [get_ports vid_de] -path_delay max]]
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $::step_output line slack]} {
            lappend faults "no timed path from vid_de"
        }
        set voltage ""
        regexp {nom_voltage\s*:\s*([0-9.]+)} [read [set channel [open $liberty]]] line voltage
        close $channel
        set expected [dict get {slow 1.08 typ 1.2 fast 1.32} $::env(HANDOFF_CORNER)]
        if {$voltage eq "" || abs($voltage - $expected) > 0.001} {
            lappend faults "nominal voltage '$voltage', where the $::env(HANDOFF_CORNER) corner has $expected V"
        }
        result $faults "cell zionsville with [dict size $pins] pins compared with the LEF's, $voltage V, vid_de setup slack [expr {[info exists slack] ? $slack : {none}}] ns"
    }

    sdc {
        # CONSTRAINTS
        # Every name in the SDC must match an object of the plain netlist.
        set netlist [input HANDOFF_NETLIST]
        set sdc [input HANDOFF_SDC]
        set label "$check [file tail $sdc]"
        read_kit $srams
        lappend faults {*}[step [list read_verilog $netlist]]
        lappend faults {*}[step [list link_design $design]]
        lappend faults {*}[step [list read_sdc $sdc]]
        set clocks [llength [all_clocks]]
        if {!$clocks} {
            lappend faults "no clock in $sdc"
        }
        result $faults "clocks $clocks, warnings and errors [llength $faults]"
    }

    spef {
        # PARASITICS
        # Every driven net of the plain netlist must carry the SPEF's RC. A
        # port's net runs from its bond pad into the pad cell with no wire,
        # so extraction gives it no RC. Such nets are counted apart, and any
        # other unannotated driver fails.
        set netlist [input HANDOFF_NETLIST]
        set spef [input HANDOFF_SPEF]
        set label "$check [file tail $spef]"
        read_kit $srams
        lappend faults {*}[step [list read_verilog $netlist]]
        lappend faults {*}[step [list link_design $design]]
        lappend faults {*}[step [list read_spef $spef]]
        lappend faults {*}[step {report_parasitic_annotation -report_unannotated}]
        set report [split $::step_output \n]
        set block [ord::get_db_block]

        set start [lsearch -regexp $report {^Found [0-9]+ unannotated drivers}]
        set end [lsearch -regexp $report {^Found [0-9]+ partially unannotated drivers}]
        if {$start < 0 || $end < $start} {
            result [concat $faults [list "cannot read the annotation report"]] "no annotation counts"
        }
        regexp {[0-9]+} [lindex $report $start] unannotated
        regexp {[0-9]+} [lindex $report $end] partial
        set drivers [lmap line [lrange $report $start+1 $end-1] {
            if {[string trim $line] eq ""} continue
            string trim $line
        }]
        if {[llength $drivers] != $unannotated} {
            lappend faults "the report counts $unannotated unannotated drivers and lists [llength $drivers]"
        }
        set pad_nets 0
        foreach driver $drivers {
            if {[string first / $driver] < 0} {
                set port [$block findBTerm $driver]
                set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
            } else {
                set inst [$block findInst [string range $driver 0 [string last / $driver]-1]]
                set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $driver]]}]
                set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
            }
            set pad_net [expr {$net ne "NULL" && [$net getBTermCount] == 1}]
            if {$pad_net} {
                foreach iterm [$net getITerms] {
                    if {![string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                        set pad_net 0
                    }
                }
            }
            if {$pad_net} {
                incr pad_nets
            } else {
                lappend faults "$driver drives a net without parasitics"
            }
        }
        if {$partial} {
            lappend faults "$partial partially unannotated drivers"
        }
        result $faults "[expr {$unannotated - $pad_nets}] unannotated and $partial partially unannotated drivers, $pad_nets port nets from bond pad to pad cell without wire"
    }

    default {
        result [list "unknown check $check"] "nothing read"
    }
}
