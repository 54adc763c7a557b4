# Timing of the ECO's final database in one mode (SDC), on the flow's own
# extraction: setup at the slow corner and hold at the fast one, for each
# clock, read as the final stage reads func (flow/finish.tcl). A report
# for the record, not a sign-off check: the sign-off run judges timing.
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TIMING_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_placed_timing $reports
