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

# Drivers without parasitics
# A driver that no pin loads has no wire in the SPEF, and its missing
# parasitics time nothing: clock-tree dummy loads, unused SRAM read bits and
# the reserved top inputs. We list those by kind and fail only on a driver
# whose net has a load. Names are looked up exactly, since bus bits would
# read as wildcards in get_pins.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation report names $name, which is neither port nor pin"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    set net [sta::find_net $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [llength [sta::net_load_pins $net]]
}

proc unloaded_kind {name} {
  global macro_names
  set pin [sta::find_pin $name]
  if {[$pin is_top_level_port]} {
    return top_input
  }
  set instance [$pin instance]
  if {[get_property $instance ref_name] in $macro_names} {
    return sram_output
  }
  if {[string match clkload* [get_property $instance name]]} {
    return clock_dummy_load
  }
  return other_cell
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
        $annotation -> listed names partial partial_names]} {
  puts $annotation
  error "unreadable annotation report"
}
set loaded {}
array set unloaded {top_input {} sram_output {} clock_dummy_load {} other_cell {}}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[load_count $name] > 0} {
    lappend loaded $name
  } else {
    lappend unloaded([unloaded_kind $name]) $name
  }
}
set counted [llength $loaded]
foreach kind [array names unloaded] {
  incr counted [llength $unloaded($kind)]
}
if {$counted != $listed} {
  error "annotation report lists $listed unannotated drivers, $counted classified"
}
foreach kind {clock_dummy_load sram_output top_input other_cell} {
  puts [format "flat_unloaded: %s %s %s %d %s" $mode $corner $kind [llength $unloaded($kind)] \
          [join [lrange $unloaded($kind) 0 2] " "]]
}
foreach name $loaded {
  puts "flat_unannotated: $mode $corner $name"
}
foreach name [lrange [split [string trim $partial_names] "\n"] 0 $partial-1] {
  puts "flat_partial: $mode $corner [string trim $name]"
}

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
puts [format "flat_result: %s %s unannotated %d" $mode $corner [expr {[llength $loaded] + $partial}]]
