source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)

# every empty site filled, decaps first, in each threshold flavour so that
# each gap takes the implant of the cells beside it (DPL-0050 otherwise)
set fill_masters {}
foreach vt $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_supply $reports/supply.rpt
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}

# the database and DEF go out before extraction, which drops the router's patches
write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $stage/$design.v

# extracted parasitics for the flow's own reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage/$design.spef
report_clock_skew -setup > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_placed_timing $reports
report_placed_design $reports "chains as stitched at placement"
