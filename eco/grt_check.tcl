# ECO placement global route

# Route the patched placement globally from scratch in a session of its own,
# which writes nothing, so that its congestion report covers every net. The
# ECO's own global route is incremental and prints no report, and the global
# router skips a net that has a wire, so every wire is taken off first.
foreach variable {GRT_CHECK_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable does not name a readable database"
  }
}
read_db $::env(GRT_CHECK_ODB)
set block [ord::get_db_block]
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr signal_nets
  }
}
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# A route that left nets out measures nothing
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "grt_check: $guided of $signal_nets signal nets with two or more pins routed"
if {$guided < $signal_nets} {
  error "the global route left [expr {$signal_nets - $guided}] nets without guides"
}
