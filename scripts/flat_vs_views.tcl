# Slack of the top's registers read flat (the slices' netlist and parasitics
# in full) or on the slice views, one corner and check a session, for the
# comparison that sets the top ECO's margins (scripts/flat_vs_views.py)
#   FLAT=1|0 CORNER=SS|FF CHECK=min|max TOP_NETLIST=.. TOP_SPEF=.. \
#   SLICE_NETLIST=.. SLICE_SPEF=.. (FLAT=1) VIEWS=<slice views> (FLAT=0) OUT=<file> \
#   sta -no_init -exit scripts/flat_vs_views.tcl
# Each output line: "reg <data pin> <slack ps>"; a last line "end <count>".
# The references line gives each clock's reference register and its arrival.
source flow/platform.tcl
set flat $::env(FLAT)
set corner $::env(CORNER)
set check $::env(CHECK)
if {$corner ni {SS TT FF} || $check ni {min max} || $flat ni {0 1}} {
  error "flat_vs_views: bad FLAT, CORNER or CHECK"
}
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) constraints/kindia_rtx.func.sdc]
if {$flat} {
  lappend inputs $::env(SLICE_NETLIST) $::env(SLICE_SPEF)
} else {
  set view $::env(VIEWS)/rtx_slice_[string tolower $corner].lib
  lappend inputs $view
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat_vs_views: missing input $file"
  }
}
suppress_msg 1212
foreach lib $cell_libs($corner) { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
if {$flat} {
  read_verilog $::env(SLICE_NETLIST)
} else {
  read_liberty $view
}
read_verilog $::env(TOP_NETLIST)
link_design kindia_rtx
read_spef $::env(TOP_SPEF)
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
if {$flat} {
  foreach copy $copies {
    read_spef -path $copy $::env(SLICE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc constraints/kindia_rtx.func.sdc

set out [open $::env(OUT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  puts $out [format "reference %s %s %.1f" [lindex [split $key ,] 0] [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
# Mean late arrival at the register clock pins, the top's own and each slice's
foreach clock [all_clocks] {
  set sums [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set group top
    regexp {^(u_slice[0-3])/} [get_full_name $pin] -> group
    dict lappend sums $group [get_property $pin arrival_max_rise]
  }
  dict for {group values} $sums {
    puts $out [format "mean %s %s %d %.1f" [get_name $clock] $group [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
set count 0
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name]} continue
  set slack [get_property $pin slack_$check]
  if {$slack eq "" || abs($slack) > 1e20} continue
  puts $out [format "reg %s %.2f" $name $slack]
  incr count
}
if {$count == 0} {
  error "flat_vs_views: no timed register"
}
puts $out "end $count"
close $out
puts "flat_vs_views: $count registers written to $::env(OUT)"
