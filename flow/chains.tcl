# Scan chains followed through the netlist, and the chain list they give

# The next stop after a net: a flop's SI, a hardened block's scan input or a
# scan output port. Every buffer and inverter branch is searched, since repair
# puts the scan input behind any one of them. The result is {kind object
# inversions}.
proc chain_next {net} {
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [list block "[$inst getName]/[[$iterm getMTerm] getName]" $inversions]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return [list end [$net getName] 0]
}

# Writes the chain list, and fails where a chain does not run from its
# scan_in port through its clock's flops to its scan_out port
proc write_chains {path} {
  global level scan_chains block_chains
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "# $level scan chains, from flow/chains.tcl: chain, clock, ports, flop count and the inversions"
  puts $file "# from scan_in to scan_out (each SDFH inverts at QN), then the flops from scan_in onwards"
  set index 0
  set traced 0
  set limit [llength [$block getInsts]]
  foreach {clock scan_in scan_out} $scan_chains {
    set flops {}
    set inversions 0
    set stop [chain_next [[$block findBTerm $scan_in] getNet]]
    while {[lindex $stop 0] eq "flop" && [llength $flops] <= $limit} {
      set inst [lindex $stop 1]
      lappend flops $inst
      incr inversions [expr {[lindex $stop 2] + 1}]
      set stop [chain_next [[$inst findITerm QN] getNet]]
    }
    incr inversions [lindex $stop 2]
    if {[lrange $stop 0 1] ne [list port $scan_out]} {
      error "chains: $scan_in reaches [lrange $stop 0 1] after [llength $flops] flops"
    }
    puts $file "chain $index clock $clock in $scan_in out $scan_out flops [llength $flops] inversions $inversions parity [expr {$inversions % 2}]"
    foreach inst $flops {
      puts $file "flop [$inst getName]"
    }
    incr traced [llength $flops]
    incr index
  }
  foreach {instance chain scan_in scan_out} $block_chains {
    set stop [chain_next [[$block findBTerm $scan_in] getNet]]
    set inversions [lindex $stop 2]
    if {[lrange $stop 0 1] ne [list block $instance/scan_in\[$chain\]]} {
      error "chains: $scan_in reaches [lrange $stop 0 1], not $instance"
    }
    set stop [chain_next [[[$block findInst $instance] findITerm scan_out\[$chain\]] getNet]]
    incr inversions [lindex $stop 2]
    if {[lrange $stop 0 1] ne [list port $scan_out]} {
      error "chains: $instance/scan_out\[$chain\] reaches [lrange $stop 0 1]"
    }
    puts $file "chain $index block $instance [[[$block findInst $instance] getMaster] getName] chain $chain in $scan_in out $scan_out inversions $inversions"
    incr index
  }
  close $file

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$traced != $scan_flops} {
    error "chains: $traced of $scan_flops scan flops on a chain"
  }
  puts "chains: $traced scan flops on [expr {[llength $scan_chains] / 3}] chains, [expr {[llength $block_chains] / 4}] block chains, listed in $path"
}
