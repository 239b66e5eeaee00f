source [file dirname [info script]]/setup.tcl

load_stage drt
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir eco]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ECO
# Fixes to the routed database, from signoff's first run on it, as scripted
# steps so that the final database rebuilds from the committed files. It
# reads the drt stage's database, and the post-route stage reads its own.

# NET NAMES
# The tree stage named each net that it made after the cell driving it, and a
# Verilog reader takes the pair for two declarations of one name. Such a net
# gets a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed"

# PARASITICS
# From the routed wires, with the platform's extraction rules, for both
# corners. Signoff scales the capacitance by 1.12 at slow and 0.88 at fast,
# so the repair below keeps a margin for it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/routed.spef
foreach corner $kit_corners {
    read_spef -corner $corner $dir/routed.spef
}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
report_worst_slack -max
report_worst_slack -min
log_step parasitics

remove_fillers
global_route -start_incremental

proc delay_before {iterm cells name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] -> x y
    $iterm disconnect
    set index 0
    foreach cell $cells {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_out]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $output
        $delay setLocation [expr {int($x)}] [expr {int($y)}]
        $delay setPlacementStatus PLACED
        lappend ::eco_delays $delay
        set net $output
        incr index
    }
    $iterm connect $net
}
set eco_delays {}

# TRANSMIT HOLD
# At fast the transmit outputs missed their 0 ns minimum by up to 0.05 ns
# (5 of 12 ports), with about 2.9 ns of setup to spare at slow. Each tx_en
# and tx_d pad gets one more short delay cell.
foreach port [concat tx_en [bus tx_d 7 0]] {
    set name [string map {[ _ ] {}} $port]
    delay_before [[pad_instance $port] findITerm c2p] sg13g2_dlygate4sd1_1 eco_delay_$name
}

# SCAN INPUT HOLD
# In shift mode vid_g[7] missed hold into its first scan cell by 0.44 ns at
# slow, the tree now being later there. Each chain's first cell gets one more
# long delay cell on its scan input.
proc first_scan_input {port} {
    set nets [list [core_net_of_port $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $iterm
                }
                if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    error "eco: no scan cell behind $port"
}
foreach port [bus vid_g 7 0] {
    set name [string map {[ _ ] {}} $port]
    delay_before [first_scan_input $port] sg13g2_dlygate4sd3_1 eco_delay_scan_$name
}
# LINK INPUT HOLD
# In shift mode the test mux clocks the receive and auxiliary input registers
# from the core clock pad, about 3.5 ns after it, while the inputs may change
# 1 ns after the pad. They missed hold by up to 1.94 ns at slow, with about
# 2.95 ns of functional setup to spare. Each gets four long delay cells
# (about 2.2 ns at slow) ahead of its input register. The search follows
# buffers, inverters and delay cells, such as a hold cell already there.
foreach port [concat rx_dv rx_er [bus rx_d 7 0] aux_valid [bus aux_d 3 0]] {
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
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend loads $iterm
                } elseif {[regexp {^sg13g2_(buf|dlygate|inv)[0-9_]} [[[$iterm getInst] getMaster] getName] -> kind]} {
                    lappend next [[[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $loads] != 1} {
        error "eco: $port reaches [llength $loads] D pins"
    }
    delay_before [lindex $loads 0] {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} eco_delay_$name
}

global_connect
foreach delay $eco_delays {
    $delay setDoNotTouch 1
}

# TRANSMIT LEAVES
# The clock reached the transmit registers with a 182 ps transition at typ,
# over the 150 ps that clock pins may see, so both leaves are upsized.
foreach leaf {clock_transmit_leaf_0 clock_transmit_leaf_1} {
    [$block findInst $leaf] swapMaster [$db findMaster sg13g2_buf_8]
}

# VIDEO CLOCK ROOT
# The video tree's first buffer drove 16 buffers against the fanout limit of
# 8. Half of them move to a second buffer beside it, on the same input.
set root [$block findInst clkbuf_0_u_core.clk_video]
set root_output [[$root findITerm X] getNet]
set loads {}
foreach iterm [$root_output getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set half [expr {[llength $loads] / 2}]
set twin [odb::dbInst_create $block [$root getMaster] clkbuf_0_u_core.clk_video_twin]
set twin_output [odb::dbNet_create $block clkbuf_0_u_core.clk_video_twin_out]
$twin_output setSigType CLOCK
[$twin findITerm A] connect [[$root findITerm A] getNet]
[$twin findITerm X] connect $twin_output
lassign [$root getLocation] x y
$twin setLocation $x $y
$twin setPlacementStatus PLACED
foreach iterm [lrange $loads $half end] {
    $iterm disconnect
    $iterm connect $twin_output
}
global_connect
detailed_placement
log_step edits

# MACRO BRANCH TRIM
# The tree stage times each macro's clock branch on placement parasitics, and
# there sig_2's branch looked 0.19 ns earlier against the registers than
# sign-off found (post-15), which left its reads 0.138 ns of setup at slow in
# release 1.0.2. Here, on the first routed parasitics, a branch whose A_CLK
# comes over 0.08 ns after the registers' 2nd percentile at slow loses the
# chain buffer nearest the macro, where the chain has two or more, unless
# A_CLK would then come over 0.02 ns ahead of the earliest register (less
# that buffer's delay), where the macro would set the skew. The reroute
# below routes the joined net, so the post-route stage judges SRAM input
# hold on the trimmed branches' own wires. A trial of the same trim at the
# post-route stage (post-18) judged hold on the wires from before the trim.
proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set trim_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk_core"} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for [get_full_name $pin]"
    }
    if {![[$inst getMaster] isBlock]} {
        lappend trim_arrivals [get_property $pin arrival_max_rise]
    }
}
set trim_arrivals [lsort -real $trim_arrivals]
set trim_target [lindex $trim_arrivals [expr {int(0.02 * [llength $trim_arrivals])}]]
set trim_floor [expr {[lindex $trim_arrivals 0] - 0.02}]
puts [format "eco: branch trim target %.3f ns, floor %.3f ns (%d register clock pins at slow)" \
    $trim_target $trim_floor [llength $trim_arrivals]]
set trimmed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_buffer [trim_driver [[$inst findITerm A_CLK] getNet]]
    if {$macro_buffer eq "" || ![string match clock_macro_* [$macro_buffer getName]]} {
        error "eco: [$inst getName] has no macro clock buffer"
    }
    set entry [[$macro_buffer findITerm A] getNet]
    set last [trim_driver $entry]
    set before [[$last findITerm A] getNet]
    set chain_driver [trim_driver $before]
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set last_name [get_full_name [get_cells [$last getName]]]
    set delay [expr {[get_property [get_pins $last_name/X] arrival_max_rise] - [get_property [get_pins $last_name/A] arrival_max_rise]}]
    set excess [expr {$arrival - $trim_target}]
    set line [format "eco: %-42s A_CLK %.3f ns, %+.3f ns from target, last buffer %s %.3f ns" \
        [$inst getName] $arrival $excess [$last getName] $delay]
    if {$excess <= 0.08 || ![string match clock_macro_*_branch_* [$last getName]]
            || $chain_driver eq "" || ![string match clock_macro_*_branch_* [$chain_driver getName]]} {
        puts "$line: kept"
        continue
    }
    if {$arrival - $delay < $trim_floor} {
        puts "$line: kept, the floor"
        continue
    }
    set loads {}
    foreach iterm [$entry getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $before
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $entry
    puts "$line: trimmed"
    incr trimmed
}
puts "eco: $trimmed macro branches trimmed"
log_step trim

# REPAIR
# Slew and capacitance first (SRAM data inputs, long nets), then setup and
# hold in the functional mode, without removing buffers, so that only cells
# are added or resized.
repair_design
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
log_step repair

# NETS TO REROUTE
# Every signal wire goes and the router starts again from the guides, which
# global routing keeps for untouched nets and renews for the changed ones.
# Routing only the changed nets left the router reading the pin access of
# SRAM and pad pins back as diagonal steps (DRT-1010), and, with those nets
# cleared too, 585,068 violations in its first pass.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $rerouted nets to route again"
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
write_metrics eco [concat [core_utilisation] [list router_violations $violations rerouted_nets $rerouted antenna_rounds $rounds]]
save_stage eco
