# The ECO's last resort, in a session of its own: every signal net of the
# repaired database is routed again on a new global route
#   LEVEL=.. NUM_THREADS=.. ECO_REPAIRED=<repaired .odb> REPORTS=<folder> STAGE_OUTPUT=<.odb>
#   openroad -no_init -exit flow/eco_route_all.tcl
# It runs apart from the ECO's own session, since there the same full route
# ended with 151 markers after the ECO's rounds had routed, and from the
# repaired database written before those rounds it ended with none (release
# 1.2's first release run of the slice).
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set reports $::env(REPORTS)
read_db $::env(ECO_REPAIRED)
set_thread_count $::env(NUM_THREADS)
set top_layer [lindex $routing_layers end]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment
set block [ord::get_db_block]

set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: every signal net cleared ($cleared) and routed again on a new global route"
global_route -congestion_iterations 50 -verbose
set drc $reports/eco_drc_all.rpt
detailed_route -output_drc $drc -verbose 1
set handle [open $drc]
set markers [regexp -all -line {violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "eco: $markers markers left after routing every net again, see $drc"
}
file copy -force $drc $reports/eco_drc.rpt

set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations, see $reports/eco_antennas.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}
write_db $::env(STAGE_OUTPUT)
puts "eco: routed clean on a new global route"
