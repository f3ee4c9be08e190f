# Slew at every pin of every clock tree, one level, mode and corner
#   LEVEL=rtx_slice SDC=.. CORNER=SS NETLISTS=".." SPEF=.. SLICE_SPEF=.. SEQ_LIBS=..
#   sta -no_init -exit scripts/signoff_clock_slew.tcl

source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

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

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $level

proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
read_parasitics $::env(SPEF)
if {$level eq "kindia_rtx"} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_parasitics $::env(SLICE_SPEF) -path $instance
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Pins that a clock reaches, with their worst slew, each marked as a
# register's or macro's clock pin (sink) or a pin of the tree's buffers,
# inverters and gates (tree)
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set count 0
foreach object [get_pins -hierarchical *] {
  set clocks [get_property $object clocks]
  if {$clocks eq ""} continue
  set names [lsort [lmap clock $clocks {get_name $clock}]]
  set name [get_full_name $object]
  set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
  puts [format "clock_pin: %s %s %s %.2f" $name $kind [join $names ,] [get_property $object slew_max]]
  incr count
}
puts "clock_pins: $count"
