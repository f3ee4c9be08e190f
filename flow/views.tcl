# Abstract and timing views of the routed slice, one view a session
set views $::env(VIEWS)
file mkdir $views

# Views are timed from constraints without set_driving_cell, which write_timing_model
# would otherwise count into every arc.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set ::env(SDC) $views/$::env(LEVEL).$::env(VIEW)[expr {[info exists ::env(CORNER)] ? ".$::env(CORNER)" : ""}].sdc
set file [open $::env(SDC) w]
puts -nonewline $file $constraints
close $file

# Clocks propagated through the slice's own tree, on the extracted parasitics
set ::clock_tree_built 1
source flow/load.tcl
read_spef $build/final.spef

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  set name ${level}_[string tolower $corner]
  write_timing_model -library_name $name -cell_name $level $views/$name.lib

  # The mean clock arrival at the registers, which the top's tree allows for
  set file [open $views/$name.latency w]
  foreach clock [all_clocks] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    puts $file [format "%s %.1f" [get_name $clock] [expr {$sum / $count}]]
  }
  close $file
}
