# openroad -no_init -exit scripts/sram_timing.tcl
# Worst read and write slack at each SRAM, with the clock arrivals at its
# clock pin and at the read path's capture register. SRAM_STA names one of
# signoff's timing sessions (routed database and its parasitics); without it
# FLOW_STAGE names a stage database, judged at slow with placement
# parasitics.
source [file dirname [info script]]/../flow/zionsville/setup.tcl

proc setting {text key} {
    if {![regexp -line "^set ::so::$key (.*)\$" $text -> value]} {
        error "sram_timing: no $key in the timing session's script"
    }
    return [eval "set value $value"]
}

if {[info exists ::env(SRAM_STA)] && $::env(SRAM_STA) ne ""} {
    set file [open $::env(SRAM_STA)]
    set text [read $file]
    close $file
    foreach lib [setting $text libs] {
        read_liberty $lib
    }
    read_db [setting $text odb]
    read_spef [setting $text spef]
    set ::clock_tree_built 1
    # The constraints are this checkout's, under the session's file names.
    foreach sdc [setting $text sdc] {
        read_sdc $sdc_dir/[file tail $sdc]
    }
    set corner_args {}
    set source "signoff session [file tail [file dirname $::env(SRAM_STA)]]"
} else {
    set stage $::env(FLOW_STAGE)
    set kit_corners slow
    load_stage $stage
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_sdc $sdc_dir/func.sdc
    estimate_parasitics -placement
    set corner_args {-corner slow}
    set source "stage $stage, slow, placement parasitics"
}
puts "sram_timing: $source"

proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival eq "" ? "nan" : $arrival}]
}

proc capture_clock {path} {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            return [clock_arrival $pin]
        }
    }
    return nan
}

# A path is freed by the next search, so its figures are read at once.
proc worst {kind args} {
    set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack {*}$::corner_args]
    if {![llength $paths]} {
        error "sram_timing: no $kind path for $args"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [capture_clock $path]]
}

# PER MACRO
set count 0
foreach cell [lsort [lmap inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $inst}]] {
    set outputs [get_pins $cell/A_DOUT*]
    set inputs {}
    foreach pin [get_pins $cell/A_*] {
        if {[get_property $pin direction] eq "input" && ![string match */A_CLK [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    lassign [worst max -from $outputs] read endpoint capture
    lassign [worst min -from $outputs] read_hold
    lassign [worst max -to $inputs] write
    lassign [worst min -to $inputs] write_hold
    set macro_clock [clock_arrival [get_pins $cell/A_CLK]]
    puts [format "sram_timing %-34s read %7.3f hold %7.3f write %7.3f hold %7.3f clock %6.3f capture %6.3f to %s" \
        $cell $read $read_hold $write $write_hold $macro_clock $capture $endpoint]
    incr count
}
if {$count != 12} {
    error "sram_timing: $count macros, 12 expected"
}
