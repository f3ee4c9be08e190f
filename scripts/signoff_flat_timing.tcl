# Flat timing of the top and its four slices, one mode and corner
#   MODE=func CORNER=SS CHECKS="max min" SDC_DIR=constraints TOP_NETLIST=.. SLICE_NETLIST=.. TOP_SPEF=.. SLICE_SPEF=.. SEQ_LIBS=..
#   sta -no_init -exit scripts/signoff_flat_timing.tcl

# The kit's libraries for this corner. Flop and clock-gate Liberty comes from
# SEQ_LIBS, which the caller prepares (see the clock gate note there).
source flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top kindia_rtx
set slice_copies {u_slice0 u_slice1 u_slice2 u_slice3}

suppress_msg 1212
foreach lib $cell_libs($corner) {
  if {[string match *_SEQ_* $lib]} continue
  read_liberty $lib
}
foreach lib $::env(SEQ_LIBS) {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Netlists, the slice first so that the top links to it
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes $top

# Parasitics: the top's own, then one copy of the slice's for each instance
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
read_parasitics $::env(TOP_SPEF)
foreach instance $slice_copies {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in $::env(TOP_NETLIST)"
  }
  read_parasitics $::env(SLICE_SPEF) -path $instance
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$top.$mode.sdc

# Every driver must have its wires from the SPEF files. Drivers of nothing
# have none: the descriptor bits that the block ignores, and unused SRAM outputs.
proc drives_nothing {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    return [expr {[llength [get_pins -quiet -of_objects $net]] == 0}]
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "annotation report names $name, which is neither port nor pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
  return [expr {$loads == 0 && [get_ports -quiet [get_full_name $net]] eq ""}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> listed names partial]} {
  error "unreadable annotation report"
}
set unannotated 0
set unloaded 0
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {[drives_nothing $name]} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {$unannotated + $unloaded != $listed} {
  error "annotation report lists [expr {$unannotated + $unloaded}] of $listed unannotated drivers"
}
puts "flat: $unloaded unannotated drivers without loads"

foreach check $::env(CHECKS) {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $check -format full_clock_expanded -digits 1
  set worst [worst_slack -$check]
  set total [total_negative_slack -$check]
  if {abs($worst) > 1e20} {
    error "no $name paths found"
  }
  puts [format "flat_result: %s %s %s wns %.1f tns %.1f" $mode $corner $name $worst $total]
}
puts [format "flat_result: %s %s unannotated %d" $mode $corner [expr {$unannotated + $partial}]]
