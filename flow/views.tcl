# Abstract and timing views of the placed slice, one view a session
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

source flow/load.tcl
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  set name ${level}_[string tolower $corner]
  write_timing_model -library_name $name -cell_name $level $views/$name.lib
}
