# END OF AN INCREMENTAL ROUTE
# An incremental global route that ends with overflow stops the stage with
# GRT-0116, and every repair made since the stage began is lost. Here the
# database is saved first (STAGE_congested.odb), and the router then routes
# every net again from the start with its congestion iterations, which left
# no overflow on the same design before the repairs. Overflow that remains
# after that stops the stage.
proc end_incremental_route {report stage} {
  if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
    return
  }
  if {![string match *GRT-0116* $message]} {
    error $message
  }
  puts "incremental route ended with overflow: $message"
  write_db $::env(BUILD_DIR)/${stage}_congested.odb
  global_route -congestion_iterations 30 -congestion_report_file $report -verbose
  puts "every net routed again: no overflow"
}
