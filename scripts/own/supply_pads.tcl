# The centre of every supply block pin box, for ir_check.py, named after the
# smallest pad or bond pad instance of its net that lies under it.
read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SUPPLY_OUT) w]

set pads 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set name [$bterm getName]
                set smallest {}
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[string match CORE* [[$inst getMaster] getType]]} {
                        continue
                    }
                    set bbox [$inst getBBox]
                    if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} {
                        continue
                    }
                    set area [expr {double([$bbox getDX]) * [$bbox getDY]}]
                    if {$smallest eq {} || $area < $smallest} {
                        set smallest $area
                        set name [$inst getName]
                    }
                }
                puts $out [format "pad %s %s %.3f %.3f" [$net getName] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
                incr pads
            }
        }
    }
}
close $out
if {$pads == 0} {
    error "no supply block pins in $::env(SUPPLY_ODB)"
}
puts "supply_pads: $pads block pin boxes"
