# Parasitic extraction of a round's database in a session of its own (see
# keep_extract in restart_keep.tcl): the kit's extraction rules at the
# nominal corner, written unscaled; the stages scale the capacitance unit.
source [file dirname [info script]]/setup.tcl
read_db $::env(RESTART_EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESTART_EXTRACT_SPEF).tmp
file rename -force $::env(RESTART_EXTRACT_SPEF).tmp $::env(RESTART_EXTRACT_SPEF)
