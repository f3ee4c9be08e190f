# Timing-driven global placement
source flow/load.tcl

# An unconstrained endpoint stops the flow
if {![check_setup -verbose]} {
  error "constraints: check_setup found unconstrained endpoints or other faults"
}

# Signals use M2 up to the level's top layer; M1 carries only cell pins and rails
set top_layer [lindex $routing_layers end]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

global_placement -timing_driven -routability_driven -density $place_density

write_db $build/gpl.odb
