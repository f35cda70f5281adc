# ECO placement global route

# Route the patched placement globally from scratch in a session of its own,
# which writes nothing, so that its congestion report covers every net. The
# ECO's own global route is incremental and prints no report.
foreach variable {GRT_CHECK_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable does not name a readable database"
  }
}
read_db $::env(GRT_CHECK_ODB)
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
