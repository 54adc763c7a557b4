source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TREE_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
estimate_parasitics -placement

# The clock generator's cluster is FIRM so that repair leaves it beside the
# pin. The whole design is legalized once more before repair, with the
# cluster free for that step only.
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lappend firm $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus FIRM
}

# setup repair at SS and FF together, hold in a session of its own
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}

# supplies of the new cells, and reports
global_connect
check_supply $reports/supply.rpt
estimate_parasitics -placement
report_clock_skew -setup > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_placed_timing $reports
report_placed_design $reports "chains as stitched at placement"

write_db $stage/setup.odb
