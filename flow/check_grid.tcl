# Every supply pin on its net, and each net's grid connected
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "grid: [llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "grid: $net is not connected throughout"
  }
}
puts "grid: every supply pin connected, VDD and VSS pass check_power_grid"
