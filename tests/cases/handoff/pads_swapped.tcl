source [file dirname [info script]]/../../../flow/zionsville/setup.tcl

read_db $::env(PINOUT_ODB)

# vid_r[7] and vid_r[6] swapped
set first [pad_instance {vid_r[7]}]
set second [pad_instance {vid_r[6]}]
lassign [$first getLocation] x0 y0
lassign [$second getLocation] x1 y1
foreach {inst x y} [list $first $x1 $y1 $second $x0 $y0] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

write_db $::env(PINOUT_FAULT_ODB)
