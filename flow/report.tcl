# Placed timing at the slow corner, area, cell mix and a picture
source flow/load.tcl
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Paths within 5% of the period by RTL unit, so that each unit's owner sees
# what to pipeline
set unit_slack_ps 62.5
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port $name"
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set dot [string last . [regsub {\$.*$} $instance {}]]
  return [expr {$dot < 0 ? "($::level)" : [string range $instance 0 [expr {$dot - 1}]]}]
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $unit_slack_ps] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $units $key]} {
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set units $key [list 1 $slack]
  }
}
set file [open $reports/units.rpt w]
puts $file [format "%-9s %-9s %s" endpoints worst_ps "start unit -> end unit"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $units] {
  lassign $value count worst
  puts $file [format "%-9d %-9.1f %s" $count $worst $key]
}
close $file

# Cell mix: SLVT share counts every standard cell, taps included
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set gates 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# At the top, the spine's own utilization leaves out the slices and the channel
set spine_area $core_area
set spine_macro_area $macro_area
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set spine_area [expr {$spine_area - $area}]
    set spine_macro_area [expr {$spine_macro_area - $area}]
  }
}
set die [$block getDieArea]

set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {[llength $hardened_blocks] > 0} {
  puts $summary [format "own_utilization_pct %.1f" [expr {100 * ($cell_area + $spine_macro_area) / $spine_area}]]
}
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
puts [exec cat $reports/summary.txt]

# Placed picture without the grid. Cells are drawn only above about a pixel, so
# the picture is taken at 0.18 um a pixel and then shrunk to commit size.
save_image -resolution 0.18 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $reports/$level.full.png
exec convert $reports/$level.full.png -resize {900x>} -colors 64 $build/$level.png
