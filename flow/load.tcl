# Libraries, design and constraints for an OpenROAD stage
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(NUM_THREADS)

# The kit's Liberty has output-pin timing groups that the reader warns about
suppress_message STA 1212

# Repair stages load the slow and the fast corner together (CORNERS), so that
# hold is fixed at both. Reports and views load one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach lib $cell_libs($corner_name) {
    read_liberty {*}$corner_args $lib
  }
  foreach lib $macro_libs {
    read_liberty {*}$corner_args $lib
  }
  foreach block $hardened_blocks {
    read_liberty {*}$corner_args $::env(VIEWS)/${block}_[string tolower $corner_name].lib
  }
}

if {$::env(STAGE_INPUT) eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach block $hardened_blocks {
    read_lef $::env(VIEWS)/$block.lef
  }
  read_verilog $build/synth.v
  link_design $level
} else {
  read_db $::env(STAGE_INPUT)
}

foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet $pattern]
}

# Constraints: a warning while reading them (a name that matches nothing, say) stops the stage
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log message]} {
  error "constraints: $message"
}

# Wire parasitics. Each level names the layer whose resistance and
# capacitance estimate its clock wires (clock_wire_layer, with its reason in
# the level's settings).
source $platform/setRC.tcl
if {![info exists clock_wire_layer]} {
  error "settings: clock_wire_layer is not set for $level"
}
set_wire_rc -clock -layer $clock_wire_layer
