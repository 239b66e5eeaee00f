source [file dirname [info script]]/setup.tcl

load_stage post_route

# ECO
# Fixes to the routed database go here as scripted steps, so that the final
# database rebuilds from the committed files.
set block [ord::get_db_block]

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
puts "final: $renamed nets renamed"

# CHECKS
global_connect
check_macros {R0 MX}
check_supplies
write_metrics final [core_utilisation]
save_stage final
