source [file dirname [info script]]/../../flow/zionsville/setup.tcl

# openroad -no_init -exit scripts/restart/patch_boxes.tcl, with PATCH_DB,
# PATCH_CHANGES (the round's change lists) and PATCH_BOXES
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set patched [dict create]
foreach path $::env(PATCH_CHANGES) {
    set changes [open $path]
    while {[gets $changes line] >= 0} {
        if {[lindex $line 0] in {added resized clock_leaf}} {
            dict set patched [lindex $line 1] 1
        }
    }
    close $changes
}
set file [open $::env(PATCH_BOXES) w]
set box [$block getDieArea]
puts $file "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        RM_IHPSG13* {set kind macro}
        bondpad* {set kind bond}
        sg13g2_IOPad* - sg13g2_Corner - sg13g2_Filler* {set kind pad}
        sg13g2_fill_* {continue}
        default {set kind cell}
    }
    if {[dict exists $patched [$inst getName]]} {
        set kind patch
        incr count
    }
    set box [$inst getBBox]
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "patch_boxes: $count patched cells marked"
