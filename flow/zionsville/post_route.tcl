source [file dirname [info script]]/setup.tcl

# Setup and slew are judged at the slow corner alone. With both corners
# loaded, the generated clocks mix their latencies, and repair then chases
# misses that signoff does not see.
set kit_corners slow
read_db $build_dir/eco/eco.odb
read_kit_liberty $srams
set_kit_rc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir post_route]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# From the routed wires, with the kit's extraction rules, as signoff
# extracts them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $dir/routed.spef
# Signoff reads the slow corner as this extraction with a capacitance unit of
# 1.12 pF. On the nominal one, repair ended at +0.21 ns, and sign-off then
# put u_nack_queue.read_index to u_transmit.read_address at -0.100 ns
# (post-10), so the slow copy is what repair judges.
exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $dir/routed.spef > $dir/routed_slow.spef
if {[catch {exec grep -c {^\*C_UNIT 1.12 PF$} $dir/routed_slow.spef} units] || $units != 1} {
    error "post_route: no capacitance unit to scale in routed.spef"
}
read_spef $dir/routed_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators -format end
log_step parasitics

# REPAIR
# Liberty lets a data pin see 2.5 ns of transition at slow. Long nets left on
# one-drive buffers at that slew cost up to 1.5 ns each on the worst paths
# and broke the SRAM pins' 0.6 ns limit, so repair aims at 1 ns. The nets
# between bond pads and pad cells stay as they are.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# ONE-DRIVE BUFFERS ON LONG NETS
# The full reroute below can lengthen a long net, and on a one-drive buffer
# that costs a path far more than the repair's 0.2 ns margin. In post-20
# (eight threads) the ECO stage's repair had left fanout30774, a buf_1, on a
# 585 um net with eight loads: 132 fF here (0.834 ns of transition, under
# the repair's 0.85 ns aim), and 239 fF once rerouted, where it gave
# 1.50 ns of transition and 1.20 ns of delay, and took
# u_length_engine.later_groups[3] to u_predictor.mapped[12] to +0.036 ns at
# sign-off. So every sg13g2_buf_1 and buf_2 whose net spans over 400 um and
# whose output has under 0.5 ns of setup slack at slow becomes a buf_4
# before repair; its net's parasitics stand, since only the driver changes.
set one_drive_upsized 0
set buf_4 [$db findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2} || [$inst isDoNotTouch]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 400 * $dbu} {
        continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/X]
    if {[get_property $pin is_clock]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    if {$slack < 0.5} {
        $inst swapMaster $buf_4
        incr one_drive_upsized
    }
}
puts "post_route: $one_drive_upsized one-drive buffers on nets over 400 um with under 0.5 ns of setup slack upsized to buf_4"

# READ NET DRIVERS
# Legalisation and the tree move the read cones' cells after placement, so
# their long nets are found again on the routed database.
drive_read_cones 150 sg13g2_buf_8 post_read_drive

# SRAM PINS
# An SRAM input allows 0.595 ns of transition at slow and 0.476 ns at typ.
# Where a long net reached one, repair split it next to its driver and left
# the long wire on a one-drive buffer, and rerouting moved such pins by up
# to 0.12 ns: signoff-06 found 22 SRAM inputs at up to 0.710 ns at slow and
# rtx_0 A_DIN[24] at 0.531 ns at typ. Every SRAM input over 0.40 ns at slow
# (0.45 left sig_2 A_WEN at 0.546 ns once rerouted, post-07) gets its own
# buffer beside it, and a small buffer driving the net is
# upsized. An SRAM output allows 64 fF, and two long read nets came to 70 fF
# (rtx_1 A_DOUT[60], aux_fifo A_DOUT[21]), so an output over 40 fF drives
# its net through a buffer beside it (at 50 fF, sig_0 A_DOUT[45] came to
# 65.6 fF once rerouted, signoff-07).
set sram_list {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_list [get_cells [$inst getName]]
    }
}
set sram_pins {}
foreach pin [get_pins -of_objects $sram_list -filter "direction == input"] {
    if {[get_property $pin slew_max] > 0.40} {
        lappend sram_pins [get_full_name $pin]
    }
}
set_max_capacitance 0.04 [get_pins -of_objects $sram_list -filter "direction == output"]
with_output_to_variable loads {
    report_check_types -max_capacitance -violators -format end
}
set sram_pins [lsort -unique [concat $sram_pins [regexp -all -inline -line {^\S+/A_DOUT\S+(?=\s)} $loads]]]
# The full reroute below can detour a long net around a macro, so pins are
# also picked by distance, which rerouting does not change. In signoff-08,
# sig_1 A_ADDR[8] came to 0.616 ns against 0.595 with its driver 740 um
# away, and sig_0 A_DOUT[45] to 65.44 fF against 64 with its loads 220 um
# away; neither had been picked on the parasitics before the reroute. On
# post-06, 141 SRAM inputs had a driver over 400 um away and 43 outputs a
# load over 150 um away. A net whose other end lies behind the macro, on
# the far side of the edge that the pin faces and within the macro's width,
# must go round or over it: in post-07, sig_1 A_DIN[10] and A_DIN[14] on the
# macro's north edge, driven from 360 um away below its south edge, came to
# 0.83 ns once rerouted. Such pins are buffered too.
set far_inputs 0
set far_outputs 0
set behind_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lassign [$iterm getAvgXY] -> px py
        set north [expr {$py >= [$box yMax] - $dbu}]
        set south [expr {$py <= [$box yMin] + $dbu}]
        set far 0
        set behind 0
        foreach other [$net getITerms] {
            if {$other eq $iterm || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
                continue
            }
            lassign [[$other getInst] getLocation] x y
            set far [expr {max($far, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
            if {$x > [$box xMin] && $x < [$box xMax]
                && (($north && $y < [$box yMax]) || ($south && $y > [$box yMin]))} {
                set behind 1
            }
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $far > 400} {
            lappend sram_pins $name
            incr far_inputs
        } elseif {[$iterm isOutputSignal] && $far > 150} {
            lappend sram_pins $name
            incr far_outputs
        } elseif {$behind} {
            lappend sram_pins $name
            incr behind_pins
        }
    }
}
set sram_pins [lsort -unique $sram_pins]
puts "post_route: $far_inputs SRAM inputs with a driver over 400 um away, $far_outputs outputs with a load over 150 um away, $behind_pins pins with the other end behind the macro"
set sram_buffers 0
foreach pin $sram_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        continue
    }
    set net [$iterm getNet]
    set macro [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] -> x y
    if {$y >= [$macro yMax]} {
        set y [expr {[$macro yMax] + 2 * $dbu}]
    } elseif {$y <= [$macro yMin]} {
        set y [expr {[$macro yMin] - 6 * $dbu}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sram_pin_$sram_buffers]
    set output [odb::dbNet_create $block sram_pin_${sram_buffers}_net]
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
        [$buffer findITerm A] connect $output
        [$buffer findITerm X] connect $net
        $iterm connect $output
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $iterm connect $output
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_[124]$} [[[$driver getInst] getMaster] getName]]} {
                [$driver getInst] swapMaster [$db findMaster sg13g2_buf_8]
            }
        }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
}
global_connect
puts "post_route: $sram_buffers SRAM pins buffered"

# INPUT AND OUTPUT HOLD
# signoff-05 found shift-mode hold misses at slow from the video inputs (up
# to -0.456 ns at u_video_ingest.colour_in[14] and -0.246 ns at the first
# scan cell behind vid_g[7]), where the test mux brings the video
# registers' clock 3.6 ns after the pad, and the transmit outputs missed
# their 0 ns minimum at fast by up to 0.005 ns. Every register input that a
# video port reaches through buffers, inverters and delay cells gets one
# more long delay cell (about 0.55 ns at slow; the video paths had over
# 4 ns of setup to spare at placement), and every tx_en and tx_d pad one
# more small delay cell (a buf_2 there left -0.060 ns at fast, signoff-07).
proc post_route_insert {iterm cell name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] -> x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $iterm connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}
set hold_cells 0
set hold_insts {}
set video_ports [concat [bus vid_r 7 0] [bus vid_g 7 0] [bus vid_b 7 0] vid_hsync vid_vsync vid_de]
foreach port $video_ports {
    set name [string map {[ _ ] {}} $port]
    set loads {}
    set nets [list [core_net_of_port $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] in {D SCD}} {
                    lappend loads $iterm
                } elseif {[regexp {^sg13g2_(buf|dlygate|inv)[0-9_]} [$master getName] -> kind]} {
                    lappend next [[[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $loads] == 0} {
        error "post_route: $port reaches no register"
    }
    set index 0
    foreach load $loads {
        lappend hold_insts [post_route_insert $load sg13g2_dlygate4sd3_1 post_hold_${name}_$index]
        incr index
        incr hold_cells
    }
}
foreach port [concat tx_en [bus tx_d 7 0]] {
    set name [string map {[ _ ] {}} $port]
    lappend hold_insts [post_route_insert [[pad_instance $port] findITerm c2p] sg13g2_dlygate4sd1_1 post_hold_$name]
    incr hold_cells
}
# Supplies first: global_connect leaves a do-not-touch cell alone.
global_connect
foreach inst $hold_insts {
    $inst setDoNotTouch 1
}
puts "post_route: $hold_cells hold cells on the video inputs and transmit outputs"

set_max_transition 1.0 [current_design]
foreach bterm [$block getBTerms] {
    [$bterm getNet] setDoNotTouch 1
}
# Rerouting moves each pin's transition a little: in signoff-04, 17 SRAM
# data pins that this repair left under their 0.595 ns limit came back at up
# to 0.641 ns, and one net at 338 fF against 300. Repair keeps 15% spare.
# The nets that repair makes are judged before they are routed: in
# signoff-05 its one-drive wire buffers drove up to 367 fF once routed
# (wire30483, 1.76 ns of transition on the worst setup path), so new
# buffers are at least sg13g2_buf_4, and never delay cells (fanout30510, a
# dlygate4sd3_1 on a 1,000 um net, 356 fF in signoff-06).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
foreach bterm [$block getBTerms] {
    [$bterm getNet] setDoNotTouch 0
}
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators -format end
log_step repair

# SRAM INPUT HOLD
# An SRAM input needs about 1 ns of hold at slow. The tree stage repairs
# hold on placement parasitics, and there the macro branches' arrival came
# up to 0.25 ns earlier against the registers than sign-off found. In
# post-15 five SRAM inputs then missed hold at slow by up to 0.273 ns
# (sig_2 A_DIN[5] from update_signature_q[5]) and sixteen at fast by up to
# 0.096 ns; each of those at fast had less than 0.3 ns of hold at slow. The
# setup repair above does not see hold. So every SRAM input, clocks aside,
# with under 0.4 ns of hold at slow on these parasitics and over 1.5 ns of
# setup gets a delay cell beside it (about 0.55 ns at slow and 0.25 ns at
# fast), kept from further change. The write inputs had 3.3 ns of setup or
# more in post-15.
set sram_hold_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_clock]} {
            continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || ![string is double -strict $setup]} {
            error "post_route: no slack at [get_full_name $pin]"
        }
        if {$hold < 0.4 && $setup > 1.5} {
            lappend sram_hold_cells [post_route_insert $iterm sg13g2_dlygate4sd3_1 sram_hold_[llength $sram_hold_cells]]
        }
    }
}
global_connect
foreach inst $sram_hold_cells {
    $inst setDoNotTouch 1
}
puts "post_route: [llength $sram_hold_cells] delay cells on SRAM inputs with under 0.4 ns of hold at slow"
log_step sram_hold

# LEGALISE
# Only new and resized cells may move. The rest are locked for the placer
# and get their status back afterwards.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr moved
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $masters $name] 1]
    }
}
check_placement -verbose
puts "post_route: $moved cells new or resized"
log_step legalise

# NETS TO REROUTE
# As in the ECO stage, every signal wire goes and the router starts again
# from the guides, which global routing renews for the changed nets.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
log_step global_route

# ROUTE
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
log_step detailed_route
write_db $dir/routed.odb

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $dir/antennas.txt
check_supplies
log_step antennas

set violations 0
if {[file exists $dir/drc.rpt]} {
    set report [open $dir/drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
write_metrics post_route [concat [core_utilisation] [list router_violations $violations rerouted_nets $rerouted antenna_rounds $rounds new_or_resized $moved]]
save_stage post_route
