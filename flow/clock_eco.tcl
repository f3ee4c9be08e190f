# Clock-pin slew and port-register arrival, mended on the routed tree
#
# Sign-off holds every register clock pin to 60 ps of slew at TT and every
# port register to 62.5 ps (5% of the period) of its clock's mean register
# arrival. The tree builder balances gated and free branches only coarsely,
# so a few port registers on the ungated clock land outside that window.
# Late ones move up to the net above their leaf buffer, early ones get a
# delay buffer of their own, and leaf drivers with slow clock pins are sized
# up. The targets keep a margin for the parasitics of the changed nets,
# which are only estimated until the final extraction.

set clock_slew_target 52
set port_arrival_target 56

# Latency without the late derate, as sign-off takes it at one corner. The
# early arrival can't stand in: with the slow and fast corners loaded together
# it is the fast corner's. Timing properties come in the Liberty's unit, ps.
set clock_late_derate 1.05
proc clock_pin_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / $::clock_late_derate}]
}

# A hardened block's clock pin stands for registers a whole tree further on,
# so blocks count neither in the mean nor as port registers
proc is_hardened {inst} {
  return [expr {[[$inst getMaster] getName] in $::hardened_blocks}]
}

# Named apart from the constraint helper's mean_clock_arrival, which reading
# the constraints defines again
proc own_register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[is_hardened [[sta::sta_to_db_pin $pin] getInst]]} continue
    set sum [expr {$sum + [clock_pin_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Registers that a functional port reaches, or that reach one, through any
# logic, as sign-off counts them. One search runs forward from every input and
# one backward from every output, and stops at registers, macros and blocks.
# Through buffers and inverters alone it found 227 of the top's 986 (route 6),
# and tx_sent[6], behind an enable mux, stayed 88 ps early at sign-off.
proc port_registers {clock} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_hardened $inst]} {
      dict set registers [$inst getName] 1
    }
  }
  set all_registers {}
  foreach cell [all_registers -cells] {
    dict set all_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set found {}
  foreach forward {1 0} {
    set pending {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [string match scan_* [$bterm getName]] || [$net getSigType] eq "CLOCK"} continue
      if {[$bterm getIoType] eq [expr {$forward ? "INPUT" : "OUTPUT"}]} {
        lappend pending $net
      }
    }
    set seen {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
      set net [lindex $pending $index]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $all_registers $name]} {
          if {[dict exists $registers $name]} {
            dict set found $name 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next ne "NULL" && ![dict exists $seen $next] && [$next getSigType] ni {POWER GROUND CLOCK}} {
            lappend pending $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

proc next_size {master sizes} {
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

# A leaf driver at its largest size gives its farther half of the loads to a
# copy of itself placed among them. The copy hangs on the driver's own input,
# unless every pin of that net is farther than the reach below from the copy:
# then it hangs on the driver's output instead. The slice's copies stood 49 to
# 52 um from their input nets and kept every clock pin within 52 ps, and hung
# on the output they left 10 pins over 60 ps at TT (route 5). A repeater's copy
# 125 um from its input net clocked the top's south registers 95 ps late
# (release run). A level's settings may set its own reach.
if {![info exists clock_split_reach]} {
  set clock_split_reach 60
}
proc nearest_pin_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc split_clock_driver {driver} {
  set block [ord::get_db_block]
  set input [[$driver findITerm A] getNet]
  set output [[$driver findITerm Y] getNet]
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  if {[llength $far] == 0} {
    return 0
  }
  set index 0
  while {[$block findInst [$driver getName]_split$index] ne "NULL"} {
    incr index
  }
  set name [$driver getName]_split$index
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set copy_x [expr {$sum_x / [llength $far]}]
  set copy_y [expr {$sum_y / [llength $far]}]
  set dbu [$block getDbUnitsPerMicron]
  if {[nearest_pin_distance $input $copy_x $copy_y] > $::clock_split_reach * $dbu} {
    set input $output
    puts "clock eco: $name hangs on the output of [$driver getName], its input net being far"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach entry $far {
    lassign $entry distance iterm load_x load_y
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $copy_x $copy_y
  $copy setPlacementStatus PLACED
  return 1
}

# The tree builder's last-level buffers can stand far from the registers that
# they drive: in slice route 5 the count holders' leaf buffers stood 60 to 80
# um from all of their registers, whose clock pins then read 68 ps of slew at
# TT on 70 um of M2 and M3, and at the top a path-table leaf drove 12 way
# registers over 89 um. A leaf buffer whose loads' centre lies farther than
# the reach below moves onto that centre, so that the long wire is its input,
# which carries one pin. Dummy loads that the builder adds (buffers with no
# output net) don't count, and move with their buffer: left behind, one
# stood 45 um from its moved leaf (slice trial).
if {![info exists leaf_centre_reach]} {
  set leaf_centre_reach 10
}

# A leaf buffer's register and clock-gate loads, with the dummy loads apart;
# empty when a load is another tree buffer or a block
proc leaf_loads {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    return {}
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return {}
  }
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set load_master [$load getMaster]
    if {[string match BUF* [$load_master getName]]} {
      set load_output [$load findITerm Y]
      if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} {
        lappend dummies $load
        continue
      }
      return {}
    }
    if {[$load_master isBlock]} {
      return {}
    }
    lappend loads $iterm
  }
  return [list $loads $dummies]
}

proc pin_distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  lassign [[$inst findITerm Y] getAvgXY] found buffer_x buffer_y
  return [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
}

# Each register goes to the nearest of its leaf's siblings (leaf buffers on
# the same input net) where that is nearer by more than the reach, then every
# leaf moves onto its loads' centre; twice. The builder gave one path-table
# register 110 um from its leaf's other loads, beside a sibling leaf (top trial).
proc centre_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::leaf_centre_reach * $dbu}]
  set siblings [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
    if {[llength [lindex [leaf_loads $inst] 0]] == 0} continue
    dict lappend siblings [[[$inst findITerm A] getNet] getName] $inst
  }
  set moved 0
  set moved_length 0.0
  set reassigned 0
  for {set round 0} {$round < 2} {incr round} {
    dict for {input leaves} $siblings {
      if {[llength $leaves] < 2} continue
      foreach leaf $leaves {
        foreach iterm [lindex [leaf_loads $leaf] 0] {
          set own [pin_distance $iterm $leaf]
          set best $leaf
          set best_distance $own
          foreach other $leaves {
            set distance [pin_distance $iterm $other]
            if {$distance < $best_distance} {
              set best $other
              set best_distance $distance
            }
          }
          if {$best ne $leaf && $best_distance < $own - $reach
              && [llength [lindex [leaf_loads $leaf] 0]] > 1} {
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr reassigned
          }
        }
      }
    }
    dict for {input leaves} $siblings {
      foreach inst $leaves {
        lassign [leaf_loads $inst] loads dummies
        if {[llength $loads] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $loads]}]
        set centre_y [expr {$sum_y / [llength $loads]}]
        lassign [[$inst findITerm Y] getAvgXY] found x y
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$distance <= $reach} continue
        set master [$inst getMaster]
        $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        foreach dummy $dummies {
          $dummy setLocation [expr {$centre_x + [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
          $dummy setPlacementStatus PLACED
        }
        incr moved
        set moved_length [expr {$moved_length + $distance / double($dbu)}]
      }
    }
  }
  puts [format "clock eco: %d loads moved to a nearer sibling leaf, %d leaf buffer moves onto their loads' centre, %.0f um in all" \
    $reassigned $moved $moved_length]
}

# Leaf drivers of slow register clock pins, one size up per round, or split.
# SRAM clock pins keep their own buffers: a split moved one 88 ps away from
# the registers that write it.
proc size_up_clock_drivers {target {split_allowed 1}} {
  global clock_buffers
  set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock==1"] {
      if {[get_property $pin slew_max] <= $target} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set driver [clock_driver $iterm]
      if {$driver ne ""} {
        dict set drivers [$driver getName] $driver
      }
    }
    if {[dict size $drivers] == 0} break
    set sized 0
    set split 0
    dict for {name driver} $drivers {
      set master [[$driver getMaster] getName]
      set bigger [next_size $master [expr {[string match ICG* $master] ? $gate_sizes : $clock_buffers}]]
      if {$bigger ne ""} {
        replace_cell [$driver getName] $bigger
        incr sized
      } elseif {$split_allowed && [string match BUF* $master] && ![string match *_split* $name]} {
        split_clock_driver $driver
        incr split
      } else {
        puts "clock eco: $name ($master) drives a slow clock pin and is left as it is"
      }
    }
    puts "clock eco: round $round, [dict size $drivers] slow leaf drivers, $sized sized up, $split split"
    if {$sized + $split == 0} break
  }
}

proc add_delay_buffer {register pin_name master} {
  set block [ord::get_db_block]
  set iterm [$register findITerm $pin_name]
  set net [$iterm getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$register getName] _]
  set index 0
  while {[$block findInst clkbuf_port_${name}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_port_${name}_$index]
  set output [odb::dbNet_create $block clknet_port_${name}_$index]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set location [$register getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

# A late port register whose parent net lies far away gets a buffer among its
# neighbours, fed from the nearest ancestor net of its own tree (gates stop
# the search) that is early enough to pay for the wire to it. The spine's
# south registers hang 200 um below their tree's taps, and 90 ps late (release
# run), while the tree's root stands halfway up the spine.
set branch_allowance 60
set branch_roots [dict create]
proc branch_from_ancestor {iterm mean} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  set driver [clock_driver $iterm]
  if {$driver ne "" && [string match clkbuf_branch_* [$driver getName]]} {
    return 0
  }
  set ancestor ""
  while 1 {
    set driver [clock_driver $iterm]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
    set net [$iterm getNet]
    set upper [clock_driver $iterm]
    if {$upper eq ""} break
    set arrival [clock_output_arrival $upper]
    if {$arrival <= $mean - $::branch_allowance} {
      set ancestor $net
      break
    }
  }
  if {$ancestor eq ""} {
    return 0
  }
  lassign [$::branch_register getAvgXY] found x y
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_branch_[0-9]+$} [$inst getName]]} continue
    if {[dict get $::branch_roots [$inst getName]] ne [$ancestor getName]} continue
    lassign [[$inst findITerm Y] getAvgXY] found buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) <= $::clock_cluster_diameter * $dbu} {
      $::branch_register disconnect
      $::branch_register connect [[$inst findITerm Y] getNet]
      return 1
    }
  }
  set index 0
  while {[$block findInst clkbuf_branch_$index] ne "NULL"} {
    incr index
  }
  # A chain from the ancestor's driver, the last buffer beside the register
  set master [[ord::get_db] findMaster [lindex $::clock_buffers end]]
  set start [$ancestor getFirstOutput]
  lassign [$start getAvgXY] found start_x start_y
  set count [expr {[repeaters_between $start $::branch_register] + 1}]
  set net $ancestor
  for {set step 1} {$step <= $count} {incr step} {
    set name [expr {$step == $count ? "clkbuf_branch_$index" : "clkbuf_branch_${index}_$step"}]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($start_x + ($x - $start_x) * $step / double($count))}] \
      [expr {int($start_y + ($y - $start_y) * $step / double($count))}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  dict set ::branch_roots clkbuf_branch_$index [$ancestor getName]
  $::branch_register disconnect
  $::branch_register connect $net
  puts [format "clock eco: clkbuf_branch_%d from %s for %s" $index [$ancestor getName] [[$::branch_register getInst] getName]]
  return 1
}

# Worst setup slack at a register's data inputs
proc worst_input_slack {clock_iterm} {
  set worst 1e9
  foreach iterm [[$clock_iterm getInst] getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $clock_iterm || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Port registers outside the window move one tree level per round
proc balance_port_registers {clock target {branch_allowed 0}} {
  global clock_buffers
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock==1"] {
    dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  set moved 0
  set delayed 0
  set registers [port_registers $clock]
  set branched 0
  for {set round 0} {$round < 4} {incr round} {
    if {$branch_allowed} {
      estimate_parasitics -placement
    }
    set mean [own_register_mean_arrival $clock]
    set changed 0
    foreach name $registers {
      set pin [dict get $clock_pins $name]
      set arrival [clock_pin_arrival $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$arrival > $mean + $target} {
        # Moving up costs the register's setup slack what it gains in arrival
        if {[worst_input_slack $iterm] < $arrival - $mean} continue
        set driver [clock_driver $iterm]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        lassign [$iterm getAvgXY] found x y
        # The parent's own driver must be near too: its leaf's input pin is
        # always near, and three feedback credit registers moved onto a net
        # whose driver stood 123 um away read 123 ps of clock slew at TT
        # (closure run 5)
        set parent_driver [$parent getFirstOutput]
        set parent_distance 1e12
        if {$parent_driver ne "NULL"} {
          lassign [$parent_driver getAvgXY] found parent_x parent_y
          set parent_distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        }
        if {[nearest_pin_distance $parent $x $y] > $::clock_cluster_diameter * [$block getDbUnitsPerMicron]
            || $parent_distance > $::clock_split_reach * [$block getDbUnitsPerMicron]} {
          set ::branch_register $iterm
          if {$branch_allowed && [branch_from_ancestor $iterm $mean]} {
            incr branched
            incr changed
          }
          continue
        }
        $iterm disconnect
        $iterm connect $parent
        incr moved
        incr changed
      } elseif {$arrival < $mean - $target} {
        add_delay_buffer [$iterm getInst] [[$iterm getMTerm] getName] [lindex $clock_buffers 0]
        incr delayed
        incr changed
      }
    }
    puts "clock eco: $clock round $round, $changed port registers moved"
    if {$changed == 0} break
  }
  if {$branch_allowed} {
    estimate_parasitics -placement
  }
  set worst 0.0
  set mean [own_register_mean_arrival $clock]
  foreach name $registers {
    set worst [expr {max($worst, abs([clock_pin_arrival [dict get $clock_pins $name]] - $mean))}]
  }
  puts [format "clock eco: %s, %d port registers, %d moved up, %d branched, %d delay buffers, worst %.1f ps from the mean of %.1f ps" \
    $clock [llength $registers] $moved $branched $delayed $worst $mean]
}

# Gated branches and leaf clusters, shifted whole onto the registers' mean
#
# The tree builder balances the fine clock gates' branches by its own delay
# model, and on the top's placement they came out up to 60 ps either side of
# the registers' mean: a path-table request queue's gate hung below 15 of the
# builder's delay buffers (+60 ps), the way tags' gates below 2 (-58 ps), and
# the routed tree kept those offsets within 10 ps (closure run 5). Each fine
# gate's branch, then each leaf buffer's cluster, whose span lies outside the
# target is moved as a whole, one buffer a round: an early one gets a delay
# buffer ahead of its clock pin, a late one loses one of those or takes its
# clock from a buffer of its own further up its chain.
# Registers keep their leaf, so the leaf nets are routed as before.
proc clock_sinks_below {net} {
  set ::clock_gates_below 0
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        if {[string match ICG* $master]} {
          incr ::clock_gates_below
        }
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

proc clock_output_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Buffers needed between two pins so that no wire is longer than the
# repeaters' reach, at least one
proc repeaters_between {from to} {
  lassign [$from getAvgXY] found from_x from_y
  lassign [$to getAvgXY] found to_x to_y
  set span [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {max(1, int(ceil($span / $::clock_repeater_reach)) - 1)}]
}

proc clock_input_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output_arrival {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [clock_pin_arrival [get_pins [$inst getName]/$output]]
}

# Earliest and latest arrival of the named registers
proc clock_group_span {names pins} {
  set low 1e9
  set high -1e9
  foreach name $names {
    if {![dict exists $pins $name]} continue
    set arrival [clock_pin_arrival [dict get $pins $name]]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

set clock_group_buffers 0
proc add_group_buffer {master input x y} {
  set block [ord::get_db_block]
  while {[$block findInst clkbuf_group_$::clock_group_buffers] ne "NULL"} {
    incr ::clock_group_buffers
  }
  set name clkbuf_group_$::clock_group_buffers
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_group_[string range $name 13 end]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc shift_clock_group {inst names pins mean target} {
  lassign [clock_group_span $names $pins] low high
  if {$low > 1e8 || ($high <= $mean + $target && $low >= $mean - $target)} {
    return 0
  }
  set shift [expr {$mean - ($low + $high) / 2.0}]
  if {abs($shift) < $::clock_delay_step / 2} {
    return 0
  }
  set input [clock_input_pin $inst]
  set net [$input getNet]
  set driver [clock_driver $input]
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  if {$shift > 0} {
    # Early: one more delay buffer beside its clock pin
    lassign [$input getAvgXY] found x y
    $input disconnect
    $input connect [add_group_buffer $master $net $x $y]
    set change "a delay buffer"
  } elseif {$driver ne "" && [string match clkbuf_group_* [$driver getName]] && [llength [$net getITerms]] == 2} {
    # Late behind a buffer of our own that feeds only it: that buffer goes
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set change "one delay buffer fewer"
  } else {
    # Late: a buffer of its own beside the driver of a net further up this
    # chain, where that saves at least two buffers. Hung straight on that
    # net, a dozen gates' pins and wires slowed it by more than they gained
    # (top trial). A net takes one new group a round, since each round's
    # gains are read before its loads are added: on release 1.2's top, nine
    # leaf clusters of one fine gate moved onto that gate's own output in one
    # round and seven in the next, and that net then read over 1 ns of slew.
    set own [clock_output_arrival $driver]
    set best ""
    set best_error [expr {abs($shift)}]
    set upper $input
    while 1 {
      set upper_driver [clock_driver $upper]
      if {$upper_driver eq "" || ![string match BUF* [[$upper_driver getMaster] getName]]} break
      set upper [$upper_driver findITerm A]
      set above [clock_driver $upper]
      if {$above eq ""} break
      # The new buffers stand evenly between that net's driver and the
      # group, so that no wire is longer than the repeaters' reach
      set count [repeaters_between [clock_output_pin $above] $input]
      set gain [expr {$own - [clock_output_arrival $above] - $count * $::clock_delay_step}]
      if {[dict exists $::clock_group_taps [$above getName]]} continue
      if {$gain >= 1.5 * $::clock_delay_step && abs($shift + $gain) < $best_error} {
        set best $above
        set best_error [expr {abs($shift + $gain)}]
      }
    }
    if {$best eq ""} {
      return 0
    }
    dict set ::clock_group_taps [$best getName] 1
    set output [clock_output_pin $best]
    lassign [$output getAvgXY] found above_x above_y
    lassign [$input getAvgXY] found input_x input_y
    set count [repeaters_between $output $input]
    set net [$output getNet]
    for {set step 1} {$step <= $count} {incr step} {
      set net [add_group_buffer $master $net \
        [expr {$above_x + ($input_x - $above_x) * $step / ($count + 1.0)}] \
        [expr {$above_y + ($input_y - $above_y) * $step / ($count + 1.0)}]]
    }
    $input disconnect
    $input connect $net
    set change "$count buffers from [[$output getNet] getName]"
  }
  puts [format "clock eco: %s, %d registers at %+.1f to %+.1f ps from the mean, %s" \
    [$inst getName] [llength $names] [expr {$low - $mean}] [expr {$high - $mean}] $change]
  return 1
}

proc balance_clock_groups {clock target} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[is_hardened $inst] || [string match ICG* $master]} continue
    dict set pins [$inst getName] $pin
  }

  # Fine gates: clock gates with no other gate below them
  set gates {}
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      # The builder's dummy loads and other clocks' registers don't count
      set registers {}
      foreach name [clock_sinks_below $output] {
        if {[dict exists $pins $name]} {
          lappend registers $name
        }
      }
      if {$::clock_gates_below == 0 && [llength $registers] > 0} {
        lappend gates $inst $registers
      }
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set registers {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $pins $name]} {
          lappend registers $name
        }
      }
      if {[llength $registers] > 0} {
        lappend leaves $inst $registers
      }
    }
  }

  # Gates first, then leaves, one step a round on fresh estimates
  estimate_parasitics -placement
  set shifted 0
  foreach groups [list $gates $leaves] {
    for {set round 0} {$round < 6} {incr round} {
      set ::clock_group_taps [dict create]
      set mean [own_register_mean_arrival $clock]
      set changed 0
      foreach {inst names} $groups {
        incr changed [shift_clock_group $inst $names $pins $mean $target]
      }
      estimate_parasitics -placement
      incr shifted $changed
      if {$changed == 0} break
    }
    set mean [own_register_mean_arrival $clock]
    set outside 0
    foreach {inst names} $groups {
      lassign [clock_group_span $names $pins] low high
      if {$low < 1e8 && ($high > $mean + $target || $low < $mean - $target)} {
        incr outside
      }
    }
    puts "clock eco: $clock, [expr {[llength $groups] / 2}] groups, $outside still beyond +-$target ps"
  }
  set mean [own_register_mean_arrival $clock]
  lassign [clock_group_span [dict keys $pins] $pins] low high
  puts [format "clock eco: %s, %d gated branches and leaf clusters shifted, registers at %+.1f to %+.1f ps from the mean" \
    $clock $shifted [expr {$low - $mean}] [expr {$high - $mean}]]
}

# Clock-path slew
#
# The constraints limit slew on every pin of the clock trees. The builder
# sizes its buffers for its own wire model only, and our own additions (SRAM
# buffers, the blocks' branch, delay buffers) can leave a long wire behind a
# small driver. Each tree net whose slowest load is over the target is mended
# from the root down, one step a round: a port gets a buffer beside its pin,
# a buffer or gate one size up, and a driver already at its largest size a
# chain of buffers towards its far loads, at most a reach apart.
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
if {![info exists clock_repeater_reach]} {
  set clock_repeater_reach 40
}

# Nets of the clock trees from the roots down, as STA nets, with hardened
# blocks' clock pins as leaves
proc clock_tree_nets {} {
  set nets {}
  set seen {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      lappend pending [get_nets [[$bterm getNet] getName]]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
      set cell [get_cells -of_objects $pin]
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
  }
  return $nets
}

proc clock_net_worst_load {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc add_repeater {master input x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clkbuf_slew_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkbuf_slew_$index]
  set net [odb::dbNet_create $block clknet_slew_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# One step on a slow net: returns what was done, or "" when nothing can be.
# On a routed database (placed 0) a driver is only sized. A chain there
# clocked a subtree two buffers late, and a split loaded the net above it
# with nothing to mend that net in the same round (release 1.2, first trial).
proc mend_clock_net {net {placed 1}} {
  global clock_buffers gate_sizes clock_repeater_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db_net [sta::sta_to_db_net $net]
  set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set loads [lmap iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]

  # A port: a buffer beside its pin takes every load
  if {[llength [$db_net getBTerms]] > 0 && [$db_net getFirstOutput] eq "NULL"} {
    if {!$placed} {
      return ""
    }
    set bterm [lindex [$db_net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getCoreArea]
    set x [expr {min(max($x, [$die xMin]), [$die xMax] - [$largest getWidth])}]
    set y [expr {min(max($y, [$die yMin]), [$die yMax] - [$largest getHeight])}]
    set output [add_repeater $largest $db_net $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    return "a buffer beside port [$bterm getName]"
  }

  set driver_iterm [$db_net getFirstOutput]
  if {$driver_iterm eq "NULL"} {
    return ""
  }
  set driver [$driver_iterm getInst]
  set master [[$driver getMaster] getName]
  set sizes [expr {[string match ICG* $master] ? $gate_sizes : $clock_buffers}]
  set bigger [next_size $master $sizes]
  if {$bigger ne ""} {
    replace_cell [$driver getName] $bigger
    return "[$driver getName] to $bigger"
  }

  # At its largest size: the loads beyond the reach go behind a chain of
  # buffers that ends at their centre
  lassign [$driver_iterm getAvgXY] found x y
  set reach [expr {$clock_repeater_reach * $dbu}]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= $reach} continue
    lappend far $iterm
    incr sum_x [expr {int($load_x)}]
    incr sum_y [expr {int($load_y)}]
  }
  if {!$placed} {
    return ""
  }
  if {[llength $far] == 0} {
    # Every load near: the farther half goes to a copy of the driver on
    # its own input net
    if {[llength $loads] < 2 || [string match ICG* $master]} {
      return ""
    }
    split_clock_driver $driver
    return "[$driver getName] split"
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set steps [expr {max(1, int(ceil((abs($centre_x - $x) + abs($centre_y - $y)) / double($reach))))}]
  set output $db_net
  for {set step 1} {$step <= $steps} {incr step} {
    set output [add_repeater $largest $output \
      [expr {$x + ($centre_x - $x) * $step / double($steps)}] \
      [expr {$y + ($centre_y - $y) * $step / double($steps)}]]
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  return "[llength $far] loads of [$driver getName] behind $steps buffers"
}

# On a routed database the extracted parasitics are read once, so one round
# is made there and the next stage's extraction shows the result
proc repair_clock_tree_slew {target {estimate 1}} {
  set rounds [expr {$estimate ? 6 : 1}]
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set mended 0
    set left {}
    foreach net [clock_tree_nets] {
      set worst [clock_net_worst_load $net]
      if {$worst <= $target} continue
      set change [mend_clock_net $net $estimate]
      if {$change eq ""} {
        lappend left [format "%s %.1f" [get_full_name $net] $worst]
        continue
      }
      puts [format "clock slew: %s at %.1f ps, %s" [get_full_name $net] $worst $change]
      incr mended
    }
    if {$mended == 0} break
  }
  foreach entry $left {
    puts "clock slew: $entry left as it is"
  }
  if {$estimate} {
    estimate_parasitics -placement
    report_clock_tree_slew $target
  }
}

proc report_clock_tree_slew {target} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach net [clock_tree_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $target} {
        incr over
        if {$over <= 30} {
          set iterm [sta::sta_to_db_pin $pin]
          set driver [[$iterm getNet] getFirstOutput]
          set distance 0.0
          set from port
          if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found driver_x driver_y
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
            set from "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
          }
          puts [format "clock slew:   %s %.1f ps from %s, %.0f um, %d loads" [get_full_name $pin] $slew $from \
            $distance [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]]
        }
      }
    }
  }
  puts [format "clock slew: %d tree pins over %.0f ps, worst %s at %.1f ps" $over $target $worst_pin $worst]
  return $over
}
