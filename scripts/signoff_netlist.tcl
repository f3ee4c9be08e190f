# Netlist of a layout database, without its physical-only cells
#   DB=build/rtx_slice/scan.odb NETLIST=out.v openroad -no_init -exit scripts/signoff_netlist.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# Taps, fill and decaps have no signal pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [$block getName] from $::env(DB), [llength [$block getInsts]] instances, physical-only masters: [join $physical { }]"
