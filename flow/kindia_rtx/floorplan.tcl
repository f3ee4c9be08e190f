# Top floorplan: four slices around the spine, path table at its centre
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message PPL 70

# Slices and path-table macros by query, in name order
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
set slices {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rtx_slice { lappend slices $inst }
    fakeram_256x128 { lappend tables $inst }
  }
}
set slices [lsort -command by_name $slices]
set tables [lsort -command by_name $tables]
if {[llength $tables] != 2} {
  error "floorplan: expected 2 path-table macros, found [llength $tables]"
}
if {[llength $slices] != 4} {
  error "floorplan: expected 4 rtx_slice instances, found [llength $slices]"
}

# Outline from the slice abstract
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set core_width [expr {ceil((2 * $slice_width + $spine_width) / 0.054) * 0.054}]

# A slice's origin sits on the common grid of the M4 and M6 tracks, so that its
# pins stay on the top's tracks. The channel comes out at most slice_channel.
set track_grid 0.192
set south [expr {ceil($core_margin / $track_grid - 1e-6) * $track_grid}]
set north [expr {$south + floor(($slice_height + $slice_channel) / $track_grid + 1e-6) * $track_grid}]
set core_height [expr {ceil(($north + $slice_height - $core_margin) / 0.27 - 1e-6) * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: slice %.2f x %.2f um, die %.2f x %.2f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Slices: 0 north-west, 1 north-east, 2 south-west, 3 south-east. West copies are
# mirrored so that every slice has its pins on the spine.
set west $core_margin
set east [expr {$core_margin + $core_width - $slice_width}]
foreach inst $slices x [list $west $east $west $east] y [list $north $north $south $south] \
    orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Path-table macros stacked at the spine's centre, pins west
set spine_west [expr {$core_margin + $slice_width}]
set centre_y [expr {$core_margin + $core_height / 2}]
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set table_x [expr {$spine_west + ($spine_width - $table_width) / 2}]
place_macro -macro_name [[lindex $tables 0] getName] -orientation R0 -location [list $table_x $centre_y]
# The lower bank stands table_gap below the upper one. Abutted, the upper
# bank's first pin, 48 nm above its edge, broke M4 spacing to the lower
# bank's obstruction (top route trial).
place_macro -macro_name [[lindex $tables 1] getName] -orientation R0 \
  -location [list $table_x [expr {$centre_y - $table_height - $table_gap}]]

foreach inst [concat $slices $tables] {
  $inst setPlacementStatus FIRM
}

# The channel between north and south slices carries no logic of the top: its
# rows are cut back to the spine.
set spine_east [expr {$spine_west + $spine_width}]
set channel_south [expr {round(($south + $slice_height) * $dbu)}]
set channel_north [expr {round($north * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_south || [$box yMin] >= $channel_north} continue
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set y [$box yMin]
  set x [expr {int(ceil($spine_west * $dbu / $step)) * $step}]
  set count [expr {int(($spine_east * $dbu - $x) / $step)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $x $y $orient HORIZONTAL $count $step
}

# Pins on the spine's north and south edges, alternately on M5 and M7
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
proc place_pin_group {names x y} {
  global pin_layers pin_pitch pin_heights
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.064 [dict get $pin_heights $layer]] \
      -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
    incr index
  }
}
set north_pins [ports_matching desc_in_* core_clk core_rst_n ring_clk ring_rst_n ring_in_* ring_out_* tx_out_*]
set south_pins [ports_matching scan_* fb_in_*]
set spine_centre [expr {$spine_west + $spine_width / 2}]
place_pin_group $north_pins [expr {$spine_centre - [llength $north_pins] * $pin_pitch / 2}] $die_height
place_pin_group $south_pins [expr {$spine_centre - [llength $south_pins] * $pin_pitch / 2}] 0

source flow/check_macros.tcl
write_db $build/floorplan.odb
