source [file dirname [info script]]/setup.tcl
source $flow_root/flow/zionsville/scan.tcl

read_kit $srams
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# Synthesis strings long buffer chains on its high-fanout nets, so every
# buffer goes and placement buffers afresh. The divided clock is defined on
# the output of its source buffer, which stays. global_connect skips a
# dont_touch instance, so the mark is taken off again until placement.
set link_clock_buffer [$block findInst u_core.u_clock_reset.link_clock_buffer.u_cell]
$link_clock_buffer setDoNotTouch 1
remove_buffers
$link_clock_buffer setDoNotTouch 0

# OUTLINE
# The outline was fixed at RTL freeze from the first full pass's final
# database: 1,146,207 um2 of cells and 2,952,896 um2 of macros at 53% need a
# core of 2,781.0 um, which is 2,782.08 um on the 30.24 um grid where rows
# (3.78 um) and sites (0.48 um) meet. The synthesized area is only reported.
set core_side 2782.08
set synth_cell_area 0.0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[string match CORE* [$m getType]]} {
        set synth_cell_area [expr {$synth_cell_area + [$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
    }
}

# Seal ring offset 70, bond pad 70, pad 180 and core ring 17 um on each side.
# The core origin sits on the row and site grid, and the die on whole microns
# so that the pad rows fill with 1 um I/O sites.
set core_margin 337.0
set core_x [expr {0.48 * ceil($core_margin / 0.48)}]
set core_y [expr {3.78 * ceil($core_margin / 3.78)}]
set die_side [expr {ceil(max($core_x, $core_y) + $core_side + $core_margin)}]

puts [format "outline: synthesized cells %.0f um2, core %.2f um, die %.0f um" $synth_cell_area $core_side $die_side]

initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]] \
    -site CoreSite

# TRACKS
# The cells' pins lie on 0.48 um columns and 0.42 um rows from the die origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLIES
# Set before the pad ring, so that its abutted rails join the core nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD RING
set io_length 180.0
set io_width 80.0
set io_offset 140.0
set pad_pitch 90.0
set ring_start [expr {$io_offset + $io_length}]
set ring_end [expr {$die_side - $io_offset - $io_length}]

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite \
    -offset $io_offset

# Each group of pads is centred on a point along its row. West and east rows
# are listed north to south, north and south rows west to east.
proc place_pad_group {row centre names} {
    global pad_pitch io_width placed_pads
    set count [llength $names]
    set start [expr {$centre - ($count * $pad_pitch - ($pad_pitch - $io_width)) / 2.0}]
    set descending [expr {$row eq "IO_WEST" || $row eq "IO_EAST"}]
    if {$descending} {
        set names [lreverse $names]
    }
    set index 0
    foreach name $names {
        set location [expr {round($start + $index * $pad_pitch)}]
        set inst [pad_instance $name]
        place_pad -row $row -location $location [$inst getName]
        lappend placed_pads($row) [list $location [$inst getName]]
        incr index
    }
    return [list $start [expr {$start + $count * $pad_pitch - ($pad_pitch - $io_width)}]]
}

# MACRO PLAN
# The west column holds the strip banks as three facing pairs, red to the
# north, bank A above with its pins down and bank B below with its pins up.
# The east column holds sig_0/sig_1, sig_2/rtx_0 and rtx_1/aux_fifo from the
# north edge down, and leaves the south-east corner for the clock entry.
set west_strip 150.0
set east_strip 100.0
set channel 150.0
# The gap between the east column's second and third pairs carries the
# link, configuration and tree nets between the east strip and the centre.
# At 40 um it left 121 overflows at global route on the 2,782.08 um core
# (run grt-02), all within 100 um of it, so it is 90 um.
set east_gaps {40.0 90.0 0.0}
set wide_width 784.48
set wide_height 336.46
set pair_height [expr {2 * $wide_height + $channel}]
set core_top [expr {$core_y + $core_side}]
set west_x [expr {$core_x + $west_strip}]
set east_x [expr {$core_x + $core_side - $east_strip - $wide_width}]
set west_gap [expr {($core_side - 3 * $pair_height) / 2.0}]

set aux_height 118.78
set macro_plan {}
set top $core_top
foreach colour {red green blue} {
    lappend macro_plan [list strip_a_$colour west [expr {$top - $wide_height}] R0 $wide_height]
    lappend macro_plan [list strip_b_$colour west [expr {$top - $pair_height}] MX $wide_height]
    set channel_centre($colour) [expr {$top - $wide_height - $channel / 2.0}]
    set top [expr {$top - $pair_height - $west_gap}]
}
set top $core_top
foreach {upper lower} {sig_0 sig_1 sig_2 rtx_0 rtx_1 aux_fifo} east_gap $east_gaps {
    set height [expr {$lower eq "aux_fifo" ? $aux_height : $wide_height}]
    lappend macro_plan [list $upper east [expr {$top - $wide_height}] R0 $wide_height]
    lappend macro_plan [list $lower east [expr {$top - $wide_height - $channel - $height}] MX $height]
    set top [expr {$top - $pair_height - $east_gap}]
}

# PADS
set west_supply_0 [expr {($channel_centre(red) + $channel_centre(green)) / 2.0}]
set west_supply_1 [expr {($channel_centre(green) + $channel_centre(blue)) / 2.0}]
place_pad_group IO_WEST $channel_centre(red) [bus vid_r 7 0]
place_pad_group IO_WEST $west_supply_0 {pad_vdd_west pad_vss_west}
place_pad_group IO_WEST $channel_centre(green) [bus vid_g 7 0]
place_pad_group IO_WEST $west_supply_1 {pad_iovdd_west pad_iovss_west}
place_pad_group IO_WEST $channel_centre(blue) [bus vid_b 7 0]

set centre_x [expr {($west_x + $wide_width + $east_x) / 2.0}]
lassign [place_pad_group IO_NORTH [expr {$west_x + 200.0}] {vid_clk vid_hsync vid_vsync vid_de}] - video_end
lassign [place_pad_group IO_NORTH $centre_x [concat {tx_clk tx_en} [bus tx_d 7 0]]] tx_start tx_end
place_pad_group IO_NORTH [expr {($video_end + $tx_start) / 2.0}] {pad_vdd_north_0 pad_vss_north_0}
place_pad_group IO_NORTH [expr {$tx_end + $pad_pitch + $io_width / 2.0}] {pad_iovdd_north pad_iovss_north}
place_pad_group IO_NORTH [expr {$east_x + $wide_width / 2.0 + 100.0}] {pad_vdd_north_1 pad_vss_north_1}

set east_group [concat {link_clk rx_dv rx_er} [bus rx_d 7 0] aux_valid [bus aux_d 3 0]]
set east_centre [expr {$die_side / 2.0}]
set east_half [expr {[llength $east_group] * $pad_pitch / 2.0}]
place_pad_group IO_EAST [expr {$east_centre + $east_half + $pad_pitch}] {pad_iovdd_east pad_iovss_east}
place_pad_group IO_EAST $east_centre $east_group
place_pad_group IO_EAST [expr {$east_centre - $east_half - $pad_pitch}] {pad_vdd_east pad_vss_east}

# The core clock takes the last slot before the south-east corner.
set south_centre [expr {$die_side / 2.0 - 200.0}]
place_pad_group IO_SOUTH [expr {$core_x + 400.0}] {pad_vdd_south_0 pad_vss_south_0}
place_pad_group IO_SOUTH $south_centre {rst_n test_mode scan_en bist_en bist_done bist_fail stat_video}
place_pad_group IO_SOUTH [expr {$south_centre + 450.0}] {pad_vdd_south_1 pad_vss_south_1}
place_pad -row IO_SOUTH -location [expr {round($ring_end - $io_width)}] [[pad_instance clk_core] getName]
lappend placed_pads(IO_SOUTH) [list [expr {round($ring_end - $io_width)}] [[pad_instance clk_core] getName]]

# Pads never abut, because some supply pads break the kit's rules beside
# another pad. Every gap takes an I/O filler.
foreach row [array names placed_pads] {
    set previous [expr {$ring_start - $pad_pitch}]
    foreach entry [lsort -real -index 0 $placed_pads($row)] {
        lassign $entry location name
        if {$location < $ring_start || $location + $io_width > $ring_end} {
            error "$name at $location lies outside $row"
        }
        if {$location - $previous < $pad_pitch - 0.5 && $previous > $ring_start - $pad_pitch} {
            error "$name at $location crowds the pad before it on $row"
        }
        set previous $location
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        error "pad [$inst getName] has no place in the ring"
    }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# MACROS
# Found by master and instance name, so a unit that has not landed yet is
# reported and skipped.
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*.$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] > 1} {
        error "$name matches [llength $found] macros"
    }
    return [lindex $found 0]
}

foreach entry $macro_plan {
    lassign $entry name column y orientation height
    set inst [find_macro $name]
    if {$inst eq ""} {
        puts "macro $name: not in the netlist yet"
        continue
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$column eq "west"} {
        set x $west_x
    } else {
        set x [expr {$east_x + $wide_width - $width}]
    }
    set x [expr {0.48 * round($x / 0.48)}]
    set rows [expr {round(($y - $core_y) / 3.78)}]
    set rows [expr {max(0, min($rows, int(($core_side - $height) / 3.78)))}]
    set y [expr {$core_y + 3.78 * $rows}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro $name: [$inst getName] at $x $y $orientation"
}

# KEEP-OUTS
# Rows end 10 um from every macro, which keeps its pins reachable.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The bank mux and word register belong in each channel, so the channel stays
# open at reduced density. Its two mouths carry every signal of the channel
# out on Metal2 to Metal4, so logic is kept out of them.
set mouth 30.0
set channel_density 60
foreach entry $macro_plan {
    lassign $entry name column y orientation height
    if {$orientation ne "MX"} {
        continue
    }
    set x0 [expr {$column eq "west" ? $west_x : $east_x}]
    set x1 [expr {$x0 + $wide_width}]
    set y0 [expr {$y + $height + $macro_halo}]
    set y1 [expr {$y + $height + $channel - $macro_halo}]
    create_blockage -region [list [expr {$x0 + $mouth}] $y0 [expr {$x1 - $mouth}] $y1] -max_density $channel_density
    create_blockage -region [list [expr {$x0 - $mouth}] $y0 [expr {$x0 + $mouth}] $y1] -soft
    create_blockage -region [list [expr {$x1 - $mouth}] $y0 [expr {$x1 + $mouth}] $y1] -soft
}

# SCAN FLOPS
# Swapped here, before the grid, because the tool's own scan_replace stops
# once the grid exists on this kit.
scan_swap_flops

# SUPPLY PINS
global_connect
check_macros {R0 MX}

write_metrics floorplan [concat \
    [list die_um $die_side core_um $core_side core_x_um $core_x core_y_um $core_y] \
    [list synth_cell_area_um2 [format %.0f $synth_cell_area]] \
    [core_utilisation]]
save_stage floorplan
