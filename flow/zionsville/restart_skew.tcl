source [file dirname [info script]]/setup.tcl

# CLOCK INSERTION AND SKEW, ON THE ROUND'S LAST WIRES
# Release 1.1's round judged clock transition alone, and its skew at slow
# reached 0.629 ns against the specification's 0.6 ns, found only by the
# project's own clock check after sign-off. This stage judges the kit rules
# stage's database, the last with wires before final, with that same check
# (scripts/own/clock_check.tcl): insertion from the clock pad's pin and skew
# over every clk_core sink, SRAM clock pins included, in the func and bist
# modes, at slow, typ and fast. Parasitics are extracted from the stage's
# wires with the kit's rules and scaled as in the round's other stages (1.12
# times the capacitance at slow, 0.88 at fast). The trunk is walked at slow
# in func, for its segment count and width. The figures go to the stage's
# metrics. Insertion over 3.5 ns, a trunk unlike the base's or a clock check
# that cannot run stops the round. Skew over 0.6 ns is written to the
# verdict as a miss and the round goes on to its GDS, so that the miss is
# signed off and listed with its figure rather than leaving no layout.
# RESTART_SKEW_LIMIT lowers the skew limit for a trial of the miss path;
# the round always runs at 0.6 ns.
source [file dirname [info script]]/restart_keep.tcl

# The digest of each routed clock net's wire (keep_digest), written before
# any extraction rewrites the wires. With RESTART_SKEW_DIGESTS set, this
# script does only that, for the database it names, and exits.
proc clock_digests {file} {
    set out [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            puts $out "[$net getName] [keep_digest $net]"
        }
    }
    close $out
}
if {[info exists ::env(RESTART_SKEW_DIGESTS)]} {
    read_db [lindex $::env(RESTART_SKEW_DIGESTS) 0]
    clock_digests [lindex $::env(RESTART_SKEW_DIGESTS) 1]
    exit
}

set build_dir $::env(RESTART_DIR)
set dir [stage_dir skew]
set max_insertion 3.5
set max_skew [expr {[info exists ::env(RESTART_SKEW_LIMIT)] ? $::env(RESTART_SKEW_LIMIT) : 0.6}]
file delete $dir/verdict.txt

read_db $build_dir/rules/rules.odb
clock_digests $dir/clock_digests.txt
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $dir/typ.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $dir/typ.spef > $dir/$corner.spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $dir/$corner.spef} units] || $units != 1} {
        error "restart skew: no capacitance unit to scale in typ.spef"
    }
}
log_step extract

# One session of the clock check for each mode and corner, side by side.
set check $flow_root/scripts/own/clock_check.tcl
set jobs {}
foreach mode {func bist} {
    foreach corner {slow typ fast} {
        set parts [expr {$mode eq "func" && $corner eq "slow" ? "timing trunk" : "timing"}]
        set log $dir/$mode.$corner.log
        lappend jobs [list $mode $corner $log [open "| env CLOCK_ODB=$build_dir/rules/rules.odb \
            CLOCK_SDC=$sdc_dir/$mode.sdc CLOCK_CORNER=$corner {CLOCK_PARTS=$parts} CLOCK_SPEF=$dir/$corner.spef \
            openroad -no_init -exit -threads 1 $check > $log 2>@1" w]]
    }
}
foreach job $jobs {
    lassign $job mode corner log channel
    # The check exits 1 when it fails; its verdict is read from its log.
    catch {close $channel}
}
log_step check

set metrics {}
set faults {}
set misses {}
foreach job $jobs {
    lassign $job mode corner log
    set text [exec cat $log]
    if {![regexp -line {^clock_check clk_core \S+: latest ([0-9.]+) ns at (\S+), earliest ([0-9.]+) ns at (\S+),} \
              $text -> latest latest_sink earliest earliest_sink]} {
        error "restart skew: no insertion and skew in $log"
    }
    if {![regexp -line {^clock_check (PASS|FAIL)} $text -> verdict]} {
        error "restart skew: no verdict in $log"
    }
    set skew [expr {$latest - $earliest}]
    puts [format "restart skew %s %s: insertion %.3f ns at %s, skew %.3f ns (earliest %.3f ns at %s), clock check %s" \
              $mode $corner $latest $latest_sink $skew $earliest $earliest_sink $verdict]
    lappend metrics ${mode}_insertion_${corner}_ns [format %.3f $latest] ${mode}_skew_${corner}_ns [format %.3f $skew]
    if {$latest > $max_insertion} {
        lappend faults [format "%s %s insertion %.3f ns over %.1f ns" $mode $corner $latest $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend misses [format "%s %s skew %.3f ns over %.3f ns" $mode $corner $skew $max_skew]
    }
    if {$mode eq "func" && $corner eq "slow"} {
        if {![regexp -line {^clock_check trunk: (\d+) nets \(.*\), (\d+) segments, ([0-9.]+) um$} $text -> nets segments length]} {
            error "restart skew: no trunk line in $log"
        }
        lappend metrics trunk_nets $nets trunk_segments $segments trunk_length_um $length
        if {[regexp -line {^clock_check FAIL: .*trunk segments under} $text]} {
            lappend faults "trunk segments under twice the minimum width, see $log"
        }
    }
    # A check that fails on skew alone is a miss, counted above.
    if {$verdict eq "FAIL"} {
        regexp -line {^clock_check FAIL: (.*)$} $text -> reason
        foreach part [split [string map {"; " "\n"} $reason] \n] {
            if {![regexp {^skew [0-9.]+ ns over [0-9.]+ ns$} $part]} {
                lappend faults "$mode $corner clock check: $part"
            }
        }
    }
}
# CLOCK NETS AGAINST THE BASE
# Each clock net's total capacitance at typ, here and in the base's final
# database extracted the same way, in a session of its own; the ten largest
# changes are listed, and the base's trunk is walked as above.
set base_odb $flow_root/build/zionsville/final/final.odb
if {[catch {exec env RESTART_EXTRACT_DB=$base_odb RESTART_EXTRACT_SPEF=$dir/base_typ.spef \
                 openroad -no_init -exit -threads 1 $flow_root/flow/zionsville/restart_extract.tcl > $dir/base_extract.log 2>@1} error]} {
    error "restart skew: extraction of the base failed, see $dir/base_extract.log"
}
if {[catch {exec env [list RESTART_SKEW_DIGESTS=$base_odb $dir/base_digests.txt] \
                 openroad -no_init -exit -threads 1 [file normalize [info script]] > $dir/base_digests.log 2>@1} error]} {
    error "restart skew: no wire digests of the base, see $dir/base_digests.log"
}
proc read_digests {file} {
    set digests [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set digests {*}$line
    }
    close $in
    return $digests
}
set base_digests [read_digests $dir/base_digests.txt]
set same_wire 0
dict for {name digest} [read_digests $dir/clock_digests.txt] {
    if {[dict exists $base_digests $name] && [dict get $base_digests $name] eq $digest} {
        incr same_wire
    }
}
if {[catch {exec env CLOCK_ODB=$base_odb CLOCK_SDC=$sdc_dir/func.sdc CLOCK_CORNER=slow CLOCK_PARTS=trunk \
                 openroad -no_init -exit -threads 1 $check > $dir/base_trunk.log 2>@1} error]} {
    error "restart skew: the base's trunk was not walked, see $dir/base_trunk.log"
}
if {![regexp -line {^clock_check trunk: (\d+) nets \(.*\), (\d+) segments, ([0-9.]+) um$} [exec cat $dir/base_trunk.log] \
          -> base_nets base_segments base_length]} {
    error "restart skew: no trunk line in $dir/base_trunk.log"
}
proc net_caps {spef} {
    set caps [dict create]
    set names [dict create]
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> name cap]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set caps [string map {\\ {}} $name] $cap
        }
    }
    close $file
    if {![dict size $caps]} {
        error "restart skew: no nets in $spef"
    }
    return $caps
}
set new_caps [net_caps $dir/typ.spef]
set base_caps [net_caps $dir/base_typ.spef]
set rows {}
set same 0
set new_nets {}
foreach net [[ord::get_db_block] getNets] {
    # The port's net to the clock pad has no routed wire and no parasitics.
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $new_caps $name]} {
        error "restart skew: clock net $name is not in typ.spef"
    }
    if {![dict exists $base_caps $name]} {
        lappend new_nets $name
        continue
    }
    set change [expr {[dict get $new_caps $name] - [dict get $base_caps $name]}]
    if {abs($change) < 0.0005} {
        incr same
    }
    lappend rows [list $name [dict get $base_caps $name] [dict get $new_caps $name] $change]
}
set rows [lsort -real -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index 3 $rows]
set file [open $dir/clock_caps.txt w]
puts $file [format "%-44s %10s %10s %10s" "clock net (typ, pF)" base round change]
foreach row $rows {
    lassign $row name base new change
    puts $file [format "%-44s %10.4f %10.4f %+10.4f" $name $base $new $change]
}
foreach name $new_nets {
    puts $file [format "%-44s %10s %10.4f" $name new [dict get $new_caps $name]]
}
close $file
puts "restart skew: [llength $rows] clock nets of the base, $same within 0.5 fF of the base, [llength $new_nets] new; largest changes:"
foreach row [lrange $rows 0 9] {
    puts [format "restart skew:   %-44s %.4f to %.4f pF" {*}[lrange $row 0 2]]
}
puts "restart skew: trunk of the base $base_nets nets, $base_segments segments, $base_length um"
puts "restart skew: $same_wire of [dict size $base_digests] routed clock nets of the base keep its wire byte for byte"
lappend metrics clock_nets_compared [llength $rows] clock_nets_same_cap $same clock_nets_same_wire $same_wire clock_nets_new [llength $new_nets] \
    largest_cap_change_pf [format %.4f [lindex $rows 0 3]] base_trunk_segments $base_segments base_trunk_length_um $base_length
if {$segments != $base_segments} {
    lappend faults "trunk of $segments segments, the base's has $base_segments"
}
log_step base

write_metrics skew [concat $metrics [list skew_limit_ns $max_skew insertion_limit_ns $max_insertion skew_misses [llength $misses]]]
if {[llength $faults]} {
    error "restart skew: [join $faults {; }]"
}
set file [open $dir/verdict.txt w]
if {[llength $misses]} {
    foreach miss $misses {
        puts $file "MISS $miss"
        puts "restart skew: MISS $miss"
    }
    puts $file "clock insertion within [format %.1f $max_insertion] ns and the trunk as the base's; skew missed as listed"
} else {
    puts $file "clock insertion and skew within [format %.1f $max_insertion] and [format %.3f $max_skew] ns in func and bist at slow, typ and fast"
    puts "restart skew: pass"
}
close $file
