source [file dirname [info script]]/setup.tcl

# TYPICAL CORNER
# The flow times slow and fast alone, so the typical views are named here.
set kit_liberty(typ) [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set kit_sram_corner(typ) typ_1p20V_25C

set view $::env(HANDOFF_VIEW)
set database $::env(HANDOFF_ODB)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# A view is written under a temporary name and takes its own name only once
# its check has passed.
proc keep_view {file} {
    file rename -force $file.tmp $file
    puts "written $file ([file size $file] bytes)"
}

# Every name in the SDC must match an object, as in the timing reports.
proc read_mode_sdc {file} {
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set sdc_log [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_log]
    if {[llength $unmatched]} {
        error "$file has unmatched names:\n[join $unmatched \n]"
    }
}

read_db $database
set block [ord::get_db_block]

switch $view {
    lef {
        # PADS
        # Every die pin must lie on a bond pad.
        set pads {}
        foreach inst [$block getInsts] {
            if {[string match bondpad* [[$inst getMaster] getName]]} {
                lappend pads [$inst getBBox]
            }
        }
        set faults {}
        foreach port [$block getBTerms] {
            if {![llength [$port getBPins]]} {
                lappend faults "[$port getName] has no pin"
            }
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    set covered 0
                    foreach pad $pads {
                        if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin] && [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
                            set covered 1
                        }
                    }
                    if {!$covered} {
                        lappend faults "[$port getName] has a pin off the bond pads at [$box xMin] [$box yMin]"
                    }
                }
            }
        }
        if {[llength $faults]} {
            error "pins off the pads:\n  [join $faults "\n  "]"
        }

        # ABSTRACT
        # Every layer that the die uses is a single obstruction, so the view
        # holds the outline and the pins alone.
        set file $handoff_dir/zionsville.lef
        write_abstract_lef -bloat_occupied_layers $file.tmp

        set lef [read_text $file.tmp]
        set names {}
        foreach port [$block getBTerms] {
            lappend names [$port getName]
        }
        set lef_names {}
        foreach {line name} [regexp -all -inline -line {^\s*PIN (\S+)} $lef] {
            lappend lef_names $name
        }
        if {[lsort $lef_names] ne [lsort $names]} {
            error "$file.tmp has [llength $lef_names] pins for [llength $names] ports"
        }
        keep_view $file
    }

    netlist {
        read_kit_liberty $srams

        # PHYSICAL CELLS
        # Fill, spacers, pad fillers and bond pads carry no function, so the
        # plain netlist leaves them out. Antenna diodes stay, because the SPEF
        # connects them to their nets. The supply netlist keeps every cell
        # for layout-versus-schematic.
        set count [dict create]
        foreach inst [$block getInsts] {
            dict incr count [[$inst getMaster] getName]
        }
        set physical {}
        set removed 0
        set faults {}
        dict for {name instances} $count {
            set type [[[ord::get_db] findMaster $name] getType]
            set function 1
            foreach pattern {COVER* RING PAD_SPACER CORE_SPACER CORE_WELLTAP ENDCAP*} {
                if {[string match $pattern $type]} {
                    set function 0
                }
            }
            if {!$function} {
                lappend physical $name
                incr removed $instances
            } elseif {![llength [get_lib_cells -quiet */$name]]} {
                lappend faults $name
            }
        }
        if {[llength $faults]} {
            error "cells without a Liberty model: [join $faults]"
        }
        puts "physical cells left out of the plain netlist: $physical"

        set plain $handoff_dir/zionsville.v
        set supply $handoff_dir/zionsville_pg.v
        write_verilog -remove_cells $physical $plain.tmp
        write_verilog -include_pwr_gnd $supply.tmp

        # Both netlists must hold the cells expected of them.
        set cells [llength [$block getInsts]]
        foreach {file expected} [list $plain [expr {$cells - $removed}] $supply $cells] {
            set text [read_text $file.tmp]
            set found [regexp -all -line {^ +[A-Za-z_][A-Za-z0-9_$]* +\S+ +\(} $text]
            if {![regexp {module zionsville\M} $text] || ![regexp {endmodule\s*$} $text] || $found != $expected} {
                error "$file.tmp has $found cells for $expected"
            }
        }
        keep_view $plain
        keep_view $supply
    }

    spef {
        set corner $::env(HANDOFF_CORNER)

        # ROUTING
        # Extraction of an unrouted database finds nothing and writes no SPEF
        # without an error, so the database is checked first.
        set routed 0
        set open 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                incr routed
            } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
                incr open
            }
        }
        puts "signal and clock nets: $routed routed, $open with two or more pins and no wire"
        if {!$routed} {
            error "$database has no routed net"
        }

        # EXTRACTION
        # The kit's rules hold a nominal model alone. Slow and fast take the
        # capacitance spread that sign-off times them with (max and min RC),
        # written as the SPEF's capacitance unit.
        array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules

        set file $handoff_dir/zionsville_$corner.spef
        write_spef $file.tmp
        if {![file exists $file.tmp] || [catch {exec grep -c {^\*D_NET} $file.tmp} nets] || $nets < $routed} {
            error "$file.tmp lacks routed nets"
        }
        exec sed -i "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $capacitance_scale($corner) PF/" $file.tmp
        set unit [exec grep -m 1 {^\*C_UNIT} $file.tmp]
        if {$unit ne "*C_UNIT $capacitance_scale($corner) PF"} {
            error "$file.tmp has $unit for the $corner corner"
        }
        puts "spef: $nets nets, $unit"
        keep_view $file
    }

    liberty {
        set corner $::env(HANDOFF_CORNER)

        # One corner a session, because with several corners loaded the
        # model of each takes the slowest clock-to-output.
        set kit_corners [list $corner]
        read_kit_liberty $srams

        if {$::env(HANDOFF_PARASITICS) eq "spef"} {
            read_spef $handoff_dir/zionsville_$corner.spef
        } else {
            set_kit_rc
            estimate_parasitics -placement
        }

        # CONSTRAINTS
        # The model counts the driving cell of the clock port into every arc,
        # and the user's tool adds its own drive on top, so the functional SDC
        # is read without its set_driving_cell lines.
        set kept {}
        foreach line [split [read_text $sdc_dir/func.sdc] \n] {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                lappend kept $line
            }
        }
        if {[string match *set_driving_cell* [join $kept \n]]} {
            error "func.sdc sets a driving cell that the filter misses"
        }
        set sdc $work_dir/func_$corner.sdc
        set channel [open $sdc w]
        puts $channel [join $kept \n]
        close $channel
        read_mode_sdc $sdc

        # MODEL
        set file $handoff_dir/zionsville_$corner.lib
        write_timing_model -scene $corner -library_name zionsville_$corner -cell_name zionsville $file.tmp

        # FORWARDED CLOCKS
        # tx_clk and link_clk are clock sources in the SDC, so the model gives
        # each output a timing group related to itself. Readers reject such a
        # group (OpenSTA warns and drops it), so it is removed here.
        set kept {}
        set group {}
        set depth 0
        set pin ""
        set removed {}
        foreach line [split [read_text $file.tmp] \n] {
            if {$depth == 0} {
                regexp {^\s*pin\("([^"]+)"\)} $line match pin
                if {![regexp {^\s*timing\(\)\s*\{} $line]} {
                    lappend kept $line
                    continue
                }
            }
            lappend group $line
            incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
            if {$depth == 0} {
                if {[regexp "related_pin : \"[string map {[ \\[ ] \\]} $pin]\";" [join $group \n]]} {
                    lappend removed $pin
                } else {
                    lappend kept {*}$group
                }
                set group {}
            }
        }
        set channel [open $file.tmp w]
        puts -nonewline $channel [join $kept \n]
        close $channel
        puts "timing groups related to their own output removed: $removed"

        set lib [read_text $file.tmp]
        set missing {}
        foreach port [$block getBTerms] {
            if {[string first "pin(\"[$port getName]\")" $lib] < 0} {
                lappend missing [$port getName]
            }
        }
        if {![regexp {cell \("zionsville"\)} $lib] || [llength $missing]} {
            error "$file.tmp lacks the cell or the ports [join $missing]"
        }
        keep_view $file
    }

    sdc {
        set mode $::env(HANDOFF_MODE)
        read_kit_liberty $srams
        read_mode_sdc $sdc_dir/$mode.sdc

        set file $handoff_dir/zionsville_$mode.sdc
        write_sdc -no_timestamp $file.tmp
        set text [read_text $file.tmp]
        if {![regexp {create_clock} $text] || ![regexp {set_propagated_clock} $text]} {
            error "$file.tmp has no clock or no propagated clock"
        }
        keep_view $file
    }

    default {
        error "unknown view $view"
    }
}
