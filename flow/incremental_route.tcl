# Ends an incremental global route. The incremental route keeps every old
# route, and it can be left with overflow beside the new cells (one M2
# edge after 314 hold buffers in run r14, where the first global route had
# none). The whole design is then routed again, which fails on any
# overflow that remains. Returns the incremental route's overflow.
proc end_incremental_route {report} {
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "the incremental global route printed no congestion total"
  }
  if {$overflow > 0} {
    puts "incremental global route: overflow $overflow, so the whole design is routed again"
    global_route -verbose -congestion_report_file $report
  }
  return $overflow
}
