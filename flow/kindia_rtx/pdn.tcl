# Top grid: rails and M5/M6 straps in the spine, M7 over everything down to the
# slices' M6 pins, M8 and M9 under the bump array
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps: a checkerboard at bump_pitch centred on the die, VDD where the row and
# column numbers add up to an even number. M9 runs a VDD and VSS pair under each
# column and M8 under each row, and three more pairs between each two.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps [open $build/bumps.txt w]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    puts $bumps [format "%s %.3f %.3f" $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}
close $bumps
# M8 and M9 carry no signals here, so they get four pairs a bump pitch at
# close to the deck's 2 um width limit. With one pair every 25 um of 1.6 um
# straps the mesh between the bumps held most of the spine's 15.9 mV (top
# route 3). Offsets are taken modulo the pitch so that the pairs start at the
# core's edge and one pair stays under every bump.
set strap_width 1.9
set strap_spacing 1.2
set strap_pitch [expr {$bump_pitch / 4}]
set pair_offset [expr {-$strap_width - $strap_spacing / 2}]
set m9_offset [expr {fmod($first_x - [$core xMin] / double($dbu) + $pair_offset + 8 * $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($first_y - [$core yMin] / double($dbu) + $pair_offset + 8 * $strap_pitch, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants more room between V6 and V8 cuts than pdngen leaves by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# The rows beside the path-table SRAMs begin and end in the macros' halo,
# up to 5.4 um from the nearest M5 strap that their rails meet, and the tree's
# root buffers land there: two BUFx16f at one row start read 14.4 mV (2.06%)
# through that much M1 and M2 (closure run). An M3 pair stands at the row
# ends on each side of the SRAM column, joined to the rails and to M6.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables [$inst getBBox]
  }
}
set table_x0 [tcl::mathfunc::min {*}[lmap box $tables {$box xMin}]]
set table_x1 [tcl::mathfunc::max {*}[lmap box $tables {$box xMax}]]
set m3_width 0.09
set m3_spacing 0.054
set edge_pair [expr {2 * $m3_width + $m3_spacing}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set left_x [expr {$table_x0 / double($dbu) - $macro_halo - $edge_pair - 0.1}]
set right_x [expr {$table_x1 / double($dbu) + $macro_halo + 0.1}]
add_pdn_stripe -grid core -layer M3 -width $m3_width -spacing $m3_spacing \
  -pitch [expr {$right_x - $left_x}] -offset [expr {$left_x - $core_x0}] -number_of_straps 2
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}

define_pdn_grid -name slices -macro -cells rtx_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The kit leaves M8 and M9 without resistance, which the grid checks need
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source flow/check_grid.tcl
write_db $build/pdn.odb
