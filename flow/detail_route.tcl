# Detailed route
set ::clock_tree_built 1
source flow/load.tcl
set reports $build/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "route: the database holds no global route"
}
set top_layer [lindex $routing_layers end]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# The kit's LEF states no antenna rules, so this finds nothing today. A
# violation would stop the stage: there is no diode cell to repair it with.
set antenna_violations [check_antennas -report_file $reports/antennas.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, see $reports/antennas.rpt"
}

write_db $build/route.odb
