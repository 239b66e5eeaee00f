# openroad -no_init -exit scripts/io_timing.tcl
# Worst setup and hold slack of each port group at one corner and mode, on
# the final database with sign-off's parasitics, for the integration notes.
source [file dirname [info script]]/../flow/zionsville/setup.tcl

# The libraries, database, parasitics and constraints are the ones that
# signoff's timing session of this mode and corner read.
set sta_script $::env(IO_STA)
set mode [file tail [file dirname [file dirname $sta_script]]]
set corner [file tail [file dirname $sta_script]]
set file [open $sta_script]
set text [read $file]
close $file
proc setting {text key} {
    if {![regexp -line "^set ::so::$key (.*)\$" $text -> value]} {
        error "io_timing: no $key in the timing session's script"
    }
    return [eval "set value $value"]
}
foreach lib [setting $text libs] {
    read_liberty $lib
}
read_db [setting $text odb]
read_spef [setting $text spef]
set ::clock_tree_built 1
foreach sdc [setting $text sdc] {
    read_sdc $sdc
}

# PORT GROUPS
set groups {
    vid       {inputs  {vid_r* vid_g* vid_b* vid_hsync vid_vsync vid_de}}
    transmit  {outputs {tx_en tx_d*}}
    link      {inputs  {rx_dv rx_er rx_d* aux_valid aux_d*}}
    status    {outputs {bist_done bist_fail stat_video}}
    shift_in  {inputs  {vid_g*}}
    shift_out {outputs {tx_d*}}
}

proc worst {side ports kind} {
    set pins [get_ports $ports]
    if {$side eq "inputs"} {
        set paths [find_timing_paths -from $pins -path_delay $kind -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
    }
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < $best} {
            set best $slack
        }
    }
    return $best
}

foreach {name group} $groups {
    lassign $group side ports
    if {($mode eq "shift") != [string match shift_* $name]} {
        continue
    }
    set setup [worst $side $ports max]
    set hold [worst $side $ports min]
    if {$setup eq "" || $hold eq ""} {
        error "io_timing: no timed path for $name in $mode at $corner"
    }
    puts [format "io_timing %s %s %s setup %.3f hold %.3f" $mode $corner $name $setup $hold]
}
