source [file dirname [info script]]/setup.tcl

set build_dir $::env(RESTART_DIR)
load_stage rules
set block [ord::get_db_block]

# NET NAMES
# A net named as an instance is renamed, as in the base's last stage, so
# that a Verilog reader keeps the two apart.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "restart final: $renamed nets renamed"

# CHECKS
global_connect
check_macros {R0 MX}
check_supplies
write_metrics final [core_utilisation]
save_stage final
