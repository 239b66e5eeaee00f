source [file dirname [info script]]/setup.tcl
source $flow_root/flow/zionsville/scan.tcl

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CI places for its checks alone (FLOW_LEAN=1), without timing-driven
# placement and repair, to stay within its time.
set lean [expr {[info exists ::env(FLOW_LEAN)] && $::env(FLOW_LEAN)}]

# GLOBAL PLACEMENT
# Timing-driven placement runs with the scan cells swapped but not yet
# stitched. Routability-driven placement tripled the time at a third of the
# core filled, and waits until global routing shows congestion.
read_sdc $sdc_dir/func.sdc
if {$lean} {
    global_placement -density 0.60 -pad_left 1 -pad_right 1
} else {
    global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
}

# The legalizer takes a partial blockage for a full one, so the channels'
# density limits end with global placement.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

log_step global_placement

# SRAM READ CONES
# A read leaves the macro 7.7 ns into the period at slow. Global placement
# hangs the strip banks' read registers in the channel between the two
# macros of a bank, but not at their pins (post-08, strip_a_red to
# read_word[131] through an o21ai driving a long wire). Every cell from a
# macro's data outputs to the first register, that register included, moves
# to the centre of the data pins that reach it when they all lie within
# 200 um of that centre and it is off the macros. A cell fed from macros
# that face away from each other stays where it is, because moving it makes
# the other macros' data cross a macro: the change table's registers pulled
# below sig_1 gave 4,279 overflows at global route, and a partial pull split
# rtx_1's path between its two channels. The legalizer then spreads the cells.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set read_sources [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] -> pin_x pin_y
        set frontier [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [$cell isFixed]} {
                        continue
                    }
                    dict lappend read_sources [$cell getName] [list $pin_x $pin_y]
                    if {[[$cell getMaster] isSequential]} {
                        continue
                    }
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set frontier [lsort -unique $next]
        }
    }
}
set read_clearance [expr {15 * $dbu}]
set read_reach [expr {200 * $dbu}]
set read_moved 0
dict for {name sources} $read_sources {
    set sources [lsort -unique $sources]
    set sum_x 0
    set sum_y 0
    foreach source $sources {
        lassign $source x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sources]}]
    set y [expr {$sum_y / [llength $sources]}]
    set stays 0
    foreach source $sources {
        lassign $source source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) > $read_reach} {
            set stays 1
        }
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $read_clearance && $x < $x1 + $read_clearance && $y > $y0 - $read_clearance && $y < $y1 + $read_clearance} {
            set stays 1
        }
    }
    if {$stays} {
        continue
    }
    set cell [$block findInst $name]
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr read_moved
}
puts "sram read cones: $read_moved of [dict size $read_sources] cells moved to their data pins"
log_step read_cones

# SCAN CHAINS
set chain_lengths [scan_stitch_chains]

# PLANNED DELAYS
# Delay cells go in by odb, each chain placed on its loads and legalized with
# the rest.
proc insert_delay {net loads cells name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [[lindex $loads 0] getInst] inst
    lassign [$inst getLocation] x y
    set index 0
    foreach cell $cells {
        set delay [odb::dbInst_create $block [$db findMaster $cell] ${name}_$index]
        set out [odb::dbNet_create $block ${name}_$index]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $out
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net $out
        incr index
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Video data may change 1.0 ns after vid_clk, which reaches the input
# registers about 1.7 ns late: about 0.8 ns on each video input, ahead of its
# registers but not of the scan path. The pair gives 0.80 ns at slow.
set video_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
set video_ports [concat [bus vid_r 7 0] [bus vid_g 7 0] [bus vid_b 7 0] {vid_hsync vid_vsync vid_de}]
foreach port $video_ports {
    set net [core_net_of_port $port]
    set loads {}
    foreach iterm [load_pins $net] {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    insert_delay $net $loads $video_delay delay_[string map {[ _ ] {}} $port]
}

# In shift mode the test mux brings the scan clock to the first scan cells,
# the video input registers, about 3.6 ns after its pad (signoff-05): about
# 2.2 ns on each scan input, on the net to its first scan cell alone. One
# dlygate4sd3_1 gives 0.55 ns at slow. Four left -0.054 ns at vid_g[7] after
# routing (signoff-06), and a fifth of the same size cost func setup on the
# same net into the scan cell (-0.041 ns at vid_g[4], signoff-07), so the
# fifth is a dlygate4sd1_1.
set scan_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [$scan_first($chain) findITerm SCD]
    insert_delay [$first getNet] [list $first] $scan_delay delay_scan_in_$chain
}

# The transmit pads fall faster than they rise: about 0.6 ns after each
# tx_en and tx_d register holds the 0 ns output minimum at both corners. One
# dlygate4sd3_1 at the pad gives 0.32 ns at fast, so there are two (about
# 0.65 ns at fast and 1.6 ns at slow, of the 4.6 ns that setup spares).
set transmit_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
foreach port [concat tx_en [bus tx_d 7 0]] {
    set pad_input [[pad_instance $port] findITerm c2p]
    insert_delay [$pad_input getNet] [list $pad_input] $transmit_delay delay_[string map {[ _ ] {}} $port]
}

log_step delays

# ELECTRICAL REPAIR
# The divided clock is defined on its source buffer's output.
[$block findInst u_core.u_clock_reset.link_clock_buffer.u_cell] setDoNotTouch 1
estimate_parasitics -placement
# Liberty allows 2.5 ns of transition on a data pin at slow, and the fanout
# trees built under it on one-drive buffers cost 1.2 to 1.6 ns a net after
# routing (records post-01 and signoff-04: the tile coder's slot_group into
# the predictor). Repair aims at 1 ns here, as the post-route stage does;
# the nets between bond pads and pad cells stay as they are.
# Delay cells are never taken as buffers, and 15% stays spare as after
# routing. The one-drive buffers stay allowed here: none of the nets that
# broke a limit in signoff-06 came from this repair, and raising its 6,316
# buf_1 to buf_4 would add about 46,000 um2, most of the outline's margin.
if {!$lean} {
    set_max_transition 1.0 [current_design]
    foreach bterm [$block getBTerms] {
        [$bterm getNet] setDoNotTouch 1
    }
    set_dont_use {sg13g2_dlygate*}
    repair_design -slew_margin 15 -cap_margin 15
    foreach bterm [$block getBTerms] {
        [$bterm getNet] setDoNotTouch 0
    }
}
log_step repair_design

# SETUP REPAIR
# repair_design builds its fanout trees of the smallest buffer, which costs
# several nanoseconds on the long paths, so they are sized here. The clocks
# are still ideal; hold waits for the tree.
if {!$lean} {
    repair_timing -setup
}
log_step repair_timing

# READ NET DRIVERS
if {!$lean} {
    drive_read_cones 150 sg13g2_buf_8 read_drive
}
log_step read_drivers

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

log_step detailed_placement

# CHECKS
global_connect
check_macros {R0 MX}
check_supplies

log_step checks
write_metrics place [concat [core_utilisation] [list scan_chain_lengths [join $chain_lengths ,]]]
save_stage place
