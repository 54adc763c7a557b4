source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl

check_constraints $reports/check_setup.rpt
check_macros $reports/macros.rpt
check_supply $reports/supply.rpt

utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}
puts "placement: legal"

estimate_parasitics -placement
report_placed_timing $reports
puts "checks passed"
