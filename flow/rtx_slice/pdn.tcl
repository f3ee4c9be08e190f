# Slice grid: M1 and M2 rails, M5 straps, M6 straps as the supply pins
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Macro channels: from an MY macro to the next macro east of it in the same row
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set nearest {}
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || [[$other getBBox] yMin] != [$box yMin]} continue
    set x [[$other getBBox] xMin]
    if {$x > [$box xMax] && ($nearest eq "" || $x < [[$nearest getBBox] xMin])} {
      set nearest $other
    }
  }
  if {$nearest eq ""} continue
  lappend channels [list [$box xMax] [$box yMin] [[$nearest getBBox] xMin] [$box yMax]]
  set pair_pitch [expr {(2 * [$box getDX] + [[$nearest getBBox] xMin] - [$box xMax]) / double($dbu)}]
}
puts "pdn: [llength $channels] macro channels"

# Channel rows are closed in by macros on both sides, so they get an M3 pair down
# the middle. Channels repeat at the pitch of a macro pair, and so do these straps.
set m3_width 0.09
set m3_spacing 0.054
lassign [lindex $channels 0] x0 y0 x1 y1
set channel_centre [expr {(($x0 + $x1) / 2.0 - [[$block getCoreArea] xMin]) / $dbu}]
set channel_offset [expr {fmod($channel_centre - $m3_width - $m3_spacing / 2, $pair_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_width -spacing $m3_spacing -pitch $pair_pitch \
  -offset $channel_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells {fakeram_256x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The replay queue's macro is 6 um tall, so one M6 pair crosses it and the core's
# M5 pairs gave it three vias a rail to that pair: its 4 mA at the workload's
# power dropped 10.6 mV there (slice route 3), and the M5 pairs that it loaded
# put the rows north of it at 3.5 mV. Its own M5 pairs at a fifth of the core's
# pitch take its current to the M6 pair above it.
# With the placement halo here too, the core's pairs ended at the halo's edge, where
# pdngen dropped their vias to the first row's rail (PDN-0195): they run to the
# macro's edge instead. At 0.12 um these pairs still dropped 3.58 mV, most of it
# along the M5 from the macro's pins to the M6 pair at the slice's south edge
# (release run), so they take the width table's 0.312 um.
# Their vias to the macro's M4 pins keep two cuts: with three or more across
# the 0.312 um pair, pdngen draws the via's M4 as the whole crossing, 0.096 um
# tall, which the macro's empty layout leaves standing alone and M4.W.3 (no
# even multiple of the minimum width) flags, 348 times at the top (route 6).
# With two cuts the M4 is 0.024 um tall, as it was under the 0.12 um pairs.
define_pdn_grid -name sram_small -macro -cells {fakeram7_64x28} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram_small -layer M5 -width 0.312 -spacing 0.072 -pitch [expr {$m5_pitch / 5}] -offset 0.3
add_pdn_connect -grid sram_small -layers {M4 M5} -max_columns 2
add_pdn_connect -grid sram_small -layers {M5 M6}

pdngen

# Supply pins in pieces of one M6 pitch. The top's grid analysis feeds a block's
# current into the middle of each pin shape, so a pin the width of the slice
# put all of it on the slice's centre line.
set tech [ord::get_db_tech]
set piece [expr {round($m6_pitch * $dbu)}]
foreach rail {VDD VSS} {
  foreach port [[$block findNet $rail] getBTerms] {
    foreach pin [$port getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        for {set x $x0} {$x < $x1} {incr x $piece} {
          odb::dbBox_create $pin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
        }
      }
      $pin setPlacementStatus FIRM
    }
  }
}

source flow/check_grid.tcl
write_db $build/pdn.odb
