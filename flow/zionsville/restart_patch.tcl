source [file dirname [info script]]/setup.tcl
source $flow_root/flow/zionsville/scan.tcl
source $flow_root/flow/zionsville/restart_keep.tcl

# The slow corner alone, as in the base's post-route stage: the repair below
# judges setup, and with both corners loaded the generated clocks mix their
# latencies.
set kit_corners slow

read_db $build_dir/final/final.odb
read_kit_liberty $srams
set_kit_rc
set build_dir $::env(RESTART_DIR)
set dir [stage_dir patch]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build_dir/diff/patch.tcl

# BASE STATE
# Every instance of the start database with its place, so that the record
# can name what the round moved, and the cells whose outputs already reach
# nothing, which the dead gate sweep leaves alone.
proc output_unused {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [input_loads $net]] || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}
set base_insts [dict create]
set unused_before [dict create]
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
log_step start

# LOOK-UP
proc netlist_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "restart: no instance $name in the base database"
    }
    return $inst
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A new register's Q net takes the ECO netlist's name, escaped as the base's
# are, so that sign-off's workload and parasitics find it by that name.
foreach pair $restart_register_nets {
    set register_net([lindex $pair 0]) [lindex $pair 1]
}
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        set net_name [$inst getName]_${pin}_restart
        if {$pin eq "Q" && [info exists ::register_net($name)]} {
            set net_name [string map {[ \\[ ] \\]} $::register_net($name)]
            if {[$block findNet $net_name] ne "NULL"} {
                error "restart: net $net_name of new register $name is in the base already"
            }
        }
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
    }
    return $net
}

# A hold delay cell carries its input's function, so a new load joins the
# net ahead of it.
proc ahead_of_delays {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# A group names the endpoints of the base that read the same logic in the
# ECO netlist; the load takes the copy at the endpoint nearest to it.
proc group_net {group xy} {
    set best ""
    set best_distance 0
    foreach member $::restart_group($group) {
        if {![regexp {^(.*)/([^/]+)$} $member -> name pin]} {
            set net [core_net_of_port [regsub {\[0\]$} $member {}]]
            return $net
        }
        set inst [netlist_inst $name]
        set net [[$inst findITerm [regsub {\[0\]$} $pin {}]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [inst_xy $inst] x y
        set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "restart: group $group reaches no net of the base"
    }
    return [ahead_of_delays $best]
}

foreach inst [$block getInsts] {
    if {[output_unused $inst]} {
        dict set unused_before [$inst getName] 1
    }
}
puts "restart: [dict size $unused_before] cells of the base drive nothing already"

# NEW CELLS
# Gates keep the ECO netlist's cells; new flip-flops take their scan twins.
array set twin $scan_twin
set new_insts {}
set new_registers {}
foreach entry $restart_gates {
    lassign $entry name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_insts $inst
}
foreach entry $restart_registers {
    lassign $entry name master
    if {![info exists twin($master)]} {
        error "restart: $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin($master)] [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    lappend new_registers $inst
}
puts "restart: [llength $restart_gates] gates and [llength $new_registers] flip-flops created"

proc new_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "restart: no new instance $name"
    }
    return $inst
}

set tie_count 0
proc source_net {source xy} {
    lassign $source kind first second
    switch $kind {
        const {
            set cell [expr {$first eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$first eq "1" ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] restart_tie_$::tie_count]
            incr ::tie_count
            lappend ::new_insts $tie
            return [output_net $tie $pin]
        }
        pin {
            return [output_net [netlist_inst $first] [regsub {\[0\]$} $second {}]]
        }
        new {
            return [output_net [new_inst $first] [regsub {\[0\]$} $second {}]]
        }
        base {
            return [group_net $first $xy]
        }
        default {
            error "restart: source $source is not known"
        }
    }
}

# CONNECTIONS
# First with every group at its first endpoint; once the new cells have a
# place, each group source is taken again at the endpoint nearest its load.
set clock_loads {}
set changed_pins 0
foreach connection $restart_connections {
    lassign $connection name pin source
    set pin [regsub {\[0\]$} $pin {}]
    if {[lindex $source 0] eq "clock"} {
        lappend clock_loads [list $name [lindex $source 1]]
        continue
    }
    set block_inst [$block findInst $name]
    if {$block_inst eq "NULL"} {
        set block_inst [netlist_inst $name]
    }
    set iterm [$block_inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "restart: [$block_inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr changed_pins
    }
    $iterm connect [source_net $source [inst_xy $block_inst]]
}
puts "restart: [llength $restart_connections] connections, $changed_pins pins of the base reconnected"
log_step connect

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean of the cells on its nets, placed base cells
# fixed, over a few rounds so that chains of new gates spread between them.
set placed [dict create]
foreach inst $new_insts {
    dict set placed [$inst getName] ""
}
proc anchor_points {inst placed wide} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [$net getITerms]
        if {[llength $terms] > 40 && !$wide} {
            continue
        }
        foreach other $terms {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            set name [$peer getName]
            if {[dict exists $placed $name]} {
                set xy [dict get $placed $name]
                if {$xy ne ""} {
                    lappend points $xy
                }
            } else {
                lappend points [inst_xy $peer]
            }
        }
    }
    return $points
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set points [anchor_points $inst $placed 0]
        if {![llength $points]} {
            set points [anchor_points $inst $placed 1]
        }
        if {![llength $points]} {
            continue
        }
        set sx 0
        set sy 0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        dict set placed [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}
foreach inst $new_insts {
    set xy [dict get $placed [$inst getName]]
    if {$xy eq ""} {
        error "restart: [$inst getName] has no placed cell on its nets"
    }
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
}
log_step place_estimate

# GROUP SOURCES AGAIN
# Now at the endpoint nearest each load.
set regrouped 0
foreach connection $restart_connections {
    lassign $connection name pin source
    if {[lindex $source 0] ne "base"} {
        continue
    }
    set pin [regsub {\[0\]$} $pin {}]
    set block_inst [$block findInst $name]
    if {$block_inst eq "NULL"} {
        set block_inst [netlist_inst $name]
    }
    set iterm [$block_inst findITerm $pin]
    set net [group_net [lindex $source 1] [inst_xy $block_inst]]
    if {$net ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $net
        incr regrouped
    }
}
puts "restart: $regrouped group sources taken at a nearer endpoint"

# SCAN CHAINS
# Walked from each vid_g pad through scan inputs, buffers and delay cells.
proc scan_next {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend loads {*}[scan_next [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cells {}
    set next [scan_next [core_net_of_port "vid_g\[$chain\]"]]
    while {[llength $next] == 1} {
        lappend cells [lindex $next 0]
        set next [scan_next [[[lindex $next 0] findITerm Q] getNet]]
    }
    if {[llength $next] > 1} {
        error "restart: chain $chain forks after [llength $cells] cells"
    }
    set chains($chain) $cells
}

# Removed flip-flops first: the next cell takes the removed one's scan input.
set removed_names {}
foreach name $restart_removed {
    set inst [netlist_inst $name]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set index [lsearch -exact $chains($chain) $inst]
        if {$index < 0} {
            continue
        }
        set scan_in [[$inst findITerm SCD] getNet]
        if {$index + 1 < [llength $chains($chain)]} {
            set successor [lindex $chains($chain) [expr {$index + 1}]]
            [$successor findITerm SCD] disconnect
            [$successor findITerm SCD] connect $scan_in
        }
        set chains($chain) [lreplace $chains($chain) $index $index]
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}

# Each new flip-flop goes into the shortest chain, after that chain's cell
# nearest to it, and takes over that cell's successor's scan input. The last
# cell of a chain is its tx_d register and keeps its place.
set stitched {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    set shortest 0
    for {set chain 1} {$chain < $scan_chains} {incr chain} {
        if {[llength $chains($chain)] < [llength $chains($shortest)]} {
            set shortest $chain
        }
    }
    lassign [inst_xy $inst] fx fy
    set best -1
    set best_distance 0
    set cells $chains($shortest)
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
        lassign [inst_xy [lindex $cells $index]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set before [lindex $cells $best]
    set successor [lindex $cells [expr {$best + 1}]]
    set scan_in [[$successor findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$successor findITerm SCD] connect [output_net $inst Q]
    [$inst findITerm SCE] connect [[$before findITerm SCE] getNet]
    set chains($shortest) [linsert $cells [expr {$best + 1}] $inst]
    lappend stitched [list [$inst getName] $shortest [$before getName]]
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [llength $chains($chain)]
}
puts "restart: chains of $lengths cells"
foreach entry $stitched {
    puts "restart: [lindex $entry 0] into chain [lindex $entry 1] after [lindex $entry 2]"
}
log_step scan

# DEAD GATES
# Gates whose outputs reach nothing any more, over and over, until none is
# left. Clock cells, pads, macros and the new cells stay.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set dead_names {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]
                || [dict exists $new_names [$inst getName]] || [dict exists $unused_before [$inst getName]]} {
            continue
        }
        if {[output_unused $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        lappend dead_names [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "restart: [llength $dead_names] dead gates removed"
log_step dead_gates

# PLACE
# Base cells are locked, and the new cells spread from their estimated
# places into free sites. Legalized from the estimate alone, the patch
# packed up to 835 um2 of new cells into 40 um squares of the packetizer,
# and the incremental global route ran its maze passes for over 20 minutes.
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_initial_place -density 0.7 -pad_left 1 -pad_right 1
set blockages [keep_blockages_begin]
detailed_placement
keep_blockages_end $blockages
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
log_step place

# CLOCK SINKS
# Hung once the new cells are placed: hung at their estimated places, two
# floor_count flip-flops ended 700 um from the leaf they were given, which
# then reached 222.8 ps of clock transition at typ (eco-04, first try). A new
# flip-flop hangs on the nearest leaf of its clock if that leaf drives fewer
# than 8 pins; else on the nearest leaf with room no more than 50 um further
# away; else on a new leaf buffer beside the nearest leaf, fed by the same
# parent, which later flip-flops may share.
set new_leaves {}
set clock_sinks {}
set spare_distance 50000
foreach entry $clock_loads {
    lassign $entry name group
    set inst [new_inst $name]
    lassign [inst_xy $inst] fx fy
    set leaves {}
    foreach member $restart_group($group) {
        set sibling $member
        regexp {^(.*)/CLK$} $member -> sibling
        set net [[[netlist_inst $sibling] findITerm CLK] getNet]
        set driver [driver_of $net]
        if {$driver ne "" && [lsearch -exact $leaves [$driver getInst]] < 0} {
            lappend leaves [$driver getInst]
        }
    }
    foreach leaf $new_leaves {
        if {[lsearch -exact $leaves $leaf] < 0} {
            lappend leaves $leaf
        }
    }
    set leaves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves]
    set candidates {}
    foreach leaf $leaves {
        lassign [inst_xy $leaf] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        set fanout [llength [input_loads [[$leaf findITerm X] getNet]]]
        lappend candidates [list $leaf $distance $fanout]
    }
    if {![llength $candidates]} {
        error "restart: no clock leaf for $name"
    }
    set candidates [lsort -integer -index 1 $candidates]
    lassign [lindex $candidates 0] nearest nearest_distance
    set leaf ""
    foreach candidate $candidates {
        lassign $candidate other distance fanout
        if {$distance > $nearest_distance + $spare_distance} {
            break
        }
        if {$fanout < 8} {
            set leaf $other
            break
        }
    }
    if {$leaf eq ""} {
        set parent_net [[$nearest findITerm A] getNet]
        set leaf [odb::dbInst_create $block [$nearest getMaster] restart_clock_leaf_[llength $new_leaves]]
        set leaf_net [odb::dbNet_create $block restart_clock_leaf_[llength $new_leaves]_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $parent_net
        [$leaf findITerm X] connect $leaf_net
        $leaf setLocation {*}[inst_xy $nearest]
        $leaf setPlacementStatus PLACED
        lappend new_insts $leaf
        lappend new_leaves $leaf
        dict set new_names [$leaf getName] 1
    }
    [$inst findITerm CLK] connect [[$leaf findITerm X] getNet]
    lappend clock_sinks [list $name [$leaf getName]]
}
puts "restart: [llength $clock_sinks] clock sinks hung, [llength $new_leaves] new leaves"
foreach sink $clock_sinks {
    puts "restart: clock of [lindex $sink 0] from [lindex $sink 1]"
}
log_step clock_sinks

# NEW NETS
# The copied cones come without synthesis buffers, so their high-fanout and
# long nets are buffered here, on placement estimates, before the route.
# Without this a nand2_1 drove 314 loads (17.9 ns of transition). Setup is
# repaired here too: on the routed parasitics of the repair stage the
# resizer could not rebuffer the copied lookup cone (RSZ-0075) and left
# nack_queue.read_index to transmit.frame_word at -0.37 ns.
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
report_worst_slack -max
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_insts $name] && [lindex [dict get $base_insts $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set blockages [keep_blockages_begin]
detailed_placement
keep_blockages_end $blockages
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
log_step repair_design

# RECORD
# What the frozen check must except, and the round's figures.
set record [open $dir/changes.txt w]
foreach name [lsort $dead_names] {
    puts $record "removed $name"
}
foreach name [lsort $removed_names] {
    puts $record "removed $name"
}
foreach sink $clock_sinks {
    puts $record "clock_sink [lindex $sink 0] [lindex $sink 1]"
}
foreach leaf $new_leaves {
    puts $record "clock_leaf [$leaf getName]"
}
foreach inst $new_insts {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_insts $name]} {
        if {![dict exists $new_names $name]} {
            puts $record "added $name [[$inst getMaster] getName]"
        }
        continue
    }
    lassign [dict get $base_insts $name] master place
    if {$master ne [[$inst getMaster] getName]} {
        puts $record "resized $name $master [[$inst getMaster] getName]"
    }
    if {$place ne [$inst getLocation]} {
        puts $record "moved $name"
        incr moved
    }
}
close $record

# GLOBAL ROUTE
# Every signal net is routed again from a global route of the whole die,
# with the base's layer adjustments (grt stage). An incremental global
# route of the patch ran its maze passes for over 20 minutes, twice. The
# clock nets of the base keep their routes (restart_keep.tcl): they stay
# held through the route stage's detailed route, and only the leaves that
# take a new sink and the parent of the new leaf are routed again. Pin
# access is found first: with held nets special it stops in a segmentation
# fault while writing access points (dbITerm::setAccessPoint).
pin_access
set clock_held [keep_clock_begin {} $dir/clock_held.txt]
set clock_let_go [llength $keep_moved]
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
log_step global_route

set overflow 0
if {[file exists $dir/congestion.rpt]} {
    set report [open $dir/congestion.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: (Horizontal|Vertical) congestion} $line]} {
            incr overflow
        }
    }
    close $report
}

write_metrics patch [concat [core_utilisation] [list cells_added [llength $new_insts] \
    cells_removed [expr {[llength $dead_names] + [llength $removed_names]}] \
    base_pins_reconnected $changed_pins clock_sinks [llength $clock_sinks] clock_leaves [llength $new_leaves] \
    base_cells_moved $moved nets_rerouted $rerouted clock_nets_held $clock_held clock_nets_let_go $clock_let_go overflow_gcells $overflow scan_lengths [join $lengths ,]]]
save_stage patch
if {$overflow} {
    error "restart: $overflow congested gcells after global route, see $dir/congestion.rpt"
}
