# Slice floorplan: outline, macro rows and pins
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width / 20) * 20 * $site_width}]
set core_height [expr {ceil($side / $row_height / 4) * 4 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by query
proc macros_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set count [macros_matching $count_macros]
set psn [macros_matching $psn_macros]
set replay [macros_matching $replay_macros]
if {[llength $count] != 4 || [llength $psn] < 2 || [llength $replay] != 1} {
  error "floorplan: expected 4 count macros, 2 or more PSN macros and 1 replay macro, found\
    [llength $count], [llength $psn] and [llength $replay]"
}

# The spine lies west of the slice in R0. Each macro row is flush with the core's
# north or south edge and with its east edge, and is built from facing pairs: MY
# (pins east), a channel, R0 (pins west). The logic band takes the rest, widest
# on the spine side.
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
proc place_row {macros east y} {
  global macro_channel dbu
  set x $east
  foreach {facing_west facing_east} [lreverse $macros] {
    set width [expr {[[$facing_west getMaster] getWidth] / double($dbu)}]
    set x [expr {$x - $width}]
    place_macro -macro_name [$facing_west getName] -location [list $x $y] -orientation R0
    set x [expr {$x - $macro_channel - $width}]
    place_macro -macro_name [$facing_east getName] -location [list $x $y] -orientation MY
  }
  return $x
}

# place_macro moves a macro up onto the M4 tracks so that its pins are on them,
# so the rows start on that grid, inside the core.
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set macro_height [expr {[[[lindex $count 0] getMaster] getHeight] / double($dbu)}]
set north_row [expr {floor(($core_north - $macro_height) / $track + 1e-6) * $track}]
set south_row [expr {ceil($core_margin / $track - 1e-6) * $track}]
set count_west [place_row $count $core_east $north_row]
set psn_west [place_row $psn $core_east $south_row]

# Replay queue beside the PSN row, pins to the logic band
set replay_width [expr {[[[lindex $replay 0] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [[lindex $replay 0] getName] -orientation R0 \
  -location [list [expr {$psn_west - 2 * $macro_halo - $replay_width}] $south_row]

foreach inst [concat $count $psn $replay] {
  $inst setPlacementStatus FIRM
}

# Pins on the west edge, alternately on M4 and M6, grouped by interface
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
# Each pin is as high as the narrowest width in its layer's width table. At
# 0.048 um the top's router found no access point on the M4 pins (DRT-0073)
# and left a rect-only marker at every M6 pin it reached.
proc place_pin_group {names y step} {
  global pin_layers pin_pitch pin_heights
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] \
      -pin_size [list 0.192 [dict get $pin_heights $layer]] -force_to_die_boundary
    set y [expr {$y + $step * $pin_pitch}]
    incr index
  }
}
set north [ports_matching ring_* tx_* desc_*]
set middle [ports_matching pq_req_* core_clk core_rst_n scan_* pq_rsp_*]
set south [ports_matching fb_*]
suppress_message PPL 70
place_pin_group $north [expr {$core_north - 2.0}] -1
place_pin_group $middle [expr {$core_margin + ($core_height + [llength $middle] * $pin_pitch) / 2}] -1
place_pin_group $south [expr {$core_margin + 2.0}] 1

source flow/check_macros.tcl
write_db $build/floorplan.odb
