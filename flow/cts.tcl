# Clock trees, then setup and hold repair with propagated clocks
source flow/load.tcl
set block [ord::get_db_block]

# SRAM clock pins leave their nets while the trees are built. The builder
# would otherwise give the macros a tree of their own, clocked well before the
# registers that talk to them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Hardened blocks' clock pins too: each is fed from its clock's root once the
# tree stands, so that the block's own tree runs in parallel with ours
set block_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} continue
  foreach name $block_clock_pins {
    set pin [$inst findITerm $name]
    lappend block_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# The builder buffers its own wires at the repeaters' reach, so that long
# branches keep their edges within the clock-path slew limit and stay balanced
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -distance_between_buffers $clock_repeater_reach -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# Leaf buffers onto their registers, before the SRAMs pick their nearest leaf
source flow/clock_eco.tcl
centre_leaf_buffers

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# above the nearest register leaf of its own clock (gated the same way), so
# that the macro is clocked with the registers that talk to it. Where that
# leaf is far away, hanging the pin straight on it costs a long, slow wire.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend pending $out
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [leaf_buffers $root] {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf below [$root getName] for [[$pin getInst] getName]"
  }
  set macro [$pin getInst]
  set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
  # The smallest clock buffer, since it drives one clock pin beside it. Two
  # count SRAMs' buffers of the leaf's size (BUFx16f) stacked beside their
  # chain's last BUFx16f at the slice's top edge read 0.606% of IR drop at
  # sign-off against the slice's 0.5% (release 1.2, trial 3).
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [$box xMax]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on its own buffer from %s, %.1f um from that leaf" [$macro getName] \
    [[$pin getMTerm] getName] [[[$best findITerm A] getNet] getName] [expr {$best_distance / 1000.0}]]
}

# Clocks propagated from here on: the constraints are read again, which also
# moves the port delays onto the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SRAMs far from every register leaf: the count SRAMs stand 70 to 100 um
# from theirs, and a buffer hung straight on that leaf's net reads its far
# wire as a slow edge and a late clock. Such a group of SRAM buffers (those
# on one net) gets a branch of its own: a chain of buffers at most a reach
# apart from the driver of an ancestor net, that ancestor being the one whose
# branch brings the SRAMs nearest the registers' mean arrival.
proc group_arrival {buffers} {
  set sum 0.0
  foreach buffer $buffers {
    set sum [expr {$sum + [clock_pin_arrival [get_pins [$buffer getName]/Y]]}]
  }
  return [expr {$sum / [llength $buffers]}]
}

proc build_chain {start_x start_y centre_x centre_y input} {
  global clock_repeater_reach clock_buffers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set steps [expr {max(1, int(ceil((abs($centre_x - $start_x) + abs($centre_y - $start_y)) / double($clock_repeater_reach * $dbu))))}]
  set chain {}
  set output $input
  for {set step 1} {$step <= $steps} {incr step} {
    set output [add_repeater $master $output \
      [expr {$start_x + ($centre_x - $start_x) * $step / double($steps)}] \
      [expr {$start_y + ($centre_y - $start_y) * $step / double($steps)}]]
    lappend chain [[ord::get_db_block] findInst [regsub {^clknet_} [$output getName] clkbuf_]]
  }
  return [list $output $chain]
}

proc remove_chain {chain} {
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set sram_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  dict lappend sram_groups [[[$inst findITerm A] getNet] getName] $inst
}
set sram_reach [expr {$clock_repeater_reach * [$block getDbUnitsPerMicron]}]
estimate_parasitics -placement
dict for {net_name buffers} $sram_groups {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  set far 0
  foreach buffer $buffers {
    lassign [[$buffer findITerm A] getAvgXY] found x y
    incr sum_x [expr {int($x)}]
    incr sum_y [expr {int($y)}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $sram_reach} {
      set far 1
    }
  }
  if {!$far} continue
  set centre_x [expr {$sum_x / [llength $buffers]}]
  set centre_y [expr {$sum_y / [llength $buffers]}]
  set clock_name [get_name [lindex [get_property [get_pins [[lindex $buffers 0] getName]/A] clocks] 0]]
  set mean [own_register_mean_arrival $clock_name]

  # Ancestors through buffers, never past a gate
  set ancestors [list $net]
  set upper $net
  while {[llength $ancestors] < 5} {
    set upper_driver [[$upper getFirstOutput] getInst]
    if {![string match BUF* [[$upper_driver getMaster] getName]]} break
    set upper [[$upper_driver findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} break
    lappend ancestors $upper
  }
  set best ""
  foreach ancestor $ancestors {
    lassign [[$ancestor getFirstOutput] getAvgXY] found start_x start_y
    lassign [build_chain $start_x $start_y $centre_x $centre_y $ancestor] output chain
    foreach buffer $buffers {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $output
    }
    estimate_parasitics -placement
    set error [expr {[group_arrival $buffers] - $mean}]
    puts [format "cts: SRAM group on %s, branch of %d from %s: %+.1f ps from the mean" \
      $net_name [llength $chain] [$ancestor getName] $error]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $ancestor
      set best_error $error
    }
    foreach buffer $buffers {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    remove_chain $chain
  }
  lassign [[$best getFirstOutput] getAvgXY] found start_x start_y
  lassign [build_chain $start_x $start_y $centre_x $centre_y $best] output chain
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
  }
  puts [format "cts: SRAM group on %s takes its branch from %s, %+.1f ps from the mean" $net_name [$best getName] $best_error]
}
estimate_parasitics -placement

# Clock-path slew over the target, from the roots down. The target keeps a
# margin under the constraints' limit for the routed parasitics.
repair_clock_tree_slew $clock_slew_tree_target

# Fine gates' branches and leaf clusters onto the registers' mean, where a
# level sets a target
if {[info exists clock_group_target]} {
  foreach clock [all_clocks] {
    balance_clock_groups [get_name $clock] $clock_group_target
  }
}

# Blocks: a buffer beside each clock pin, straight from the clock's root net.
# The block's registers then see that arrival plus the latency that its views
# give, and our own tree is held back by delay buffers at its root until its
# registers' mean arrival is the same.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc block_pin_arrival {clock} {
  set sum 0.0
  set count 0
  foreach {pin root} $::block_clocks {
    if {[[$pin getMTerm] getName] ne $clock} continue
    set sum [expr {$sum + [get_property [get_pins [[$pin getInst] getName]/$clock] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc add_clock_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# The block pins hang on a branch of their own, split off at the port by one
# buffer, so that their long wires do not load our tree's root.
set delay_master [[ord::get_db] findMaster $clock_root_buffer]
foreach clock $block_clock_pins {
  if {[llength $block_clocks] == 0} break
  set root [[$block findBTerm $clock] getNet]
  set tree_loads [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  lassign [[lindex $tree_loads 0] getAvgXY] found x y
  # The branch runs from beside our tree's root to the centre of the block
  # pins as a chain of buffers at most a reach apart. One buffer beside the
  # root drove 200 um of wire to the south slices' pin buffers, which read
  # 435 ps of input slew (closure run 1); one at the centre took the clock
  # port's wire 160 um along with it, and read 328 ps itself (closure run 3).
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin root_net} $block_clocks {
    if {[[$pin getMTerm] getName] ne $clock} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    incr sum_x [expr {int($pin_x)}]
    incr sum_y [expr {int($pin_y)}]
    incr count
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set reach [expr {$clock_branch_reach * [$block getDbUnitsPerMicron]}]
  set steps [expr {max(1, int(ceil((abs($centre_x - $x) + abs($centre_y - $y)) / double($reach))))}]
  set branch [add_clock_buffer $delay_master clkbuf_blocks_$clock $root [expr {int($x)}] [expr {int($y)}]]
  for {set step 1} {$step <= $steps} {incr step} {
    set branch [add_clock_buffer $delay_master clkbuf_blocks_${clock}_$step $branch \
      [expr {int($x + ($centre_x - $x) * $step / double($steps))}] \
      [expr {int($y + ($centre_y - $y) * $step / double($steps))}]]
  }
  # From the centre each pin gets a chain of its own, of buffers at most a
  # repeater's reach apart, the last beside the pin. Hung straight on the
  # centre, the pin buffers read 122 ps of clock slew at their inputs.
  set repeater_reach [expr {$clock_repeater_reach * [$block getDbUnitsPerMicron]}]
  foreach {pin root_net} $block_clocks {
    if {[[$pin getMTerm] getName] ne $clock} continue
    set instance [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_steps [expr {max(1, int(ceil((abs($pin_x - $centre_x) + abs($pin_y - $centre_y)) / double($repeater_reach))))}]
    set pin_net $branch
    for {set step 1} {$step < $pin_steps} {incr step} {
      set pin_net [add_clock_buffer $delay_master clkbuf_[$instance getName]_${clock}_$step $pin_net \
        [expr {int($centre_x + ($pin_x - $centre_x) * $step / double($pin_steps))}] \
        [expr {int($centre_y + ($pin_y - $centre_y) * $step / double($pin_steps))}]]
    }
    $pin connect [add_clock_buffer $delay_master clkbuf_[$instance getName]_$clock $pin_net \
      [expr {int($pin_x)}] [expr {int($pin_y)}]]
  }

  # The blocks' branch runs long wires, which read faster once routed than
  # their placement estimate; a level may set by how much
  if {![info exists clock_branch_routed_gain]} {
    set clock_branch_routed_gain 0
  }
  set file [open $::env(VIEWS)/[lindex $hardened_blocks 0]_ss.latency]
  set block_latency [read $file]
  close $file
  estimate_parasitics -placement

  # Whichever side is early gets delay buffers at its start
  set branch_start [[$block findInst clkbuf_blocks_$clock] findITerm A]
  set index 0
  while 1 {
    set ours [mean_register_arrival $clock]
    set theirs [expr {[block_pin_arrival $clock] + [dict get $block_latency $clock] - $clock_branch_routed_gain}]
    if {abs($ours - $theirs) < $clock_delay_step / 2} break
    set net [add_clock_buffer $delay_master clkbuf_delay_${clock}_$index $root [expr {int($x)}] [expr {int($y)}]]
    if {$ours < $theirs} {
      foreach iterm $tree_loads {
        $iterm disconnect
        $iterm connect $net
      }
      set tree_loads [list [[$block findInst clkbuf_delay_${clock}_$index] findITerm A]]
    } else {
      $branch_start disconnect
      $branch_start connect $net
      set branch_start [[$block findInst clkbuf_delay_${clock}_$index] findITerm A]
    }
    incr index
    estimate_parasitics -placement
  }
  puts [format "cts: %s block registers at %.1f ps (pins %.1f, views %.1f), ours at %.1f, %d delay buffers" \
    $clock $theirs [block_pin_arrival $clock] [dict get $block_latency $clock] $ours $index]
}

# Slow clock pins and port registers outside the window are mended before
# any repair, while the port paths have slack to give
set tree_stage_mending [expr {![info exists tree_stage_mending] || $tree_stage_mending}]
if {$tree_stage_mending} {
  estimate_parasitics -placement
  size_up_clock_drivers $clock_slew_target
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    balance_port_registers [get_name $clock] $port_arrival_target 1
  }
}

detailed_placement
estimate_parasitics -placement

# Legalizing the stacked delay buffers moves some branches again. The groups
# that balancing hangs on nets further up load those nets, so their slew is
# mended and the groups balanced once more.
if {[info exists clock_group_target]} {
  foreach clock [all_clocks] {
    balance_clock_groups [get_name $clock] $clock_group_target
  }
  repair_clock_tree_slew $clock_slew_tree_target
  foreach clock [all_clocks] {
    balance_clock_groups [get_name $clock] $clock_group_target
  }
  repair_clock_tree_slew $clock_slew_tree_target
  detailed_placement
  estimate_parasitics -placement
  # Those shifts move port registers with their groups: on release 1.2's
  # trial 6 the port registers stood within 36.1 ps of the mean before them
  # and up to 90 ps late on the routed top, where flat timing, whose
  # reference register stood 42 ps before the top's mean at FF, failed hold
  # on an input port path into one of them by 9.6 ps. So they are balanced
  # again last.
  if {$tree_stage_mending} {
    foreach clock [all_clocks] {
      balance_port_registers [get_name $clock] $port_arrival_target 1
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
# The blocks' balance comes last, since group shifts, slew repair and
# legalization after it moved the slices' pins 11 ps and our registers 2 ps
# (release 1.1). Whole delay buffers step by about 20 ps, so the last few ps
# are taken by the size of one buffer on either side.
proc block_offset {clock} {
  global block_latency clock_branch_routed_gain
  set theirs [expr {[block_pin_arrival $clock] + [dict get $block_latency $clock] - $clock_branch_routed_gain}]
  return [expr {[mean_register_arrival $clock] - $theirs}]
}
# Whole delay buffers first, on whichever side is early, since the group
# shifts and slew repair after the first balance can move our registers by
# more than a buffer's size can take back: with clock wires estimated at
# M3's resistance they moved them 57.8 ps later (release 1.2, trial 3), and
# sizing took back only 21 ps of it. A new buffer goes between the port's
# net and the blocks' branch, or between that net and our tree.
proc rebalance_blocks {clock} {
  global block delay_master clock_delay_step
  set root [[$block findBTerm $clock] getNet]
  set start [$block findInst clkbuf_blocks_$clock]
  while {[[[$start findITerm A] getNet] getName] ne [$root getName]} {
    set driver [[[[$start findITerm A] getNet] getFirstOutput] getInst]
    if {![string match clkbuf_delay_${clock}_* [$driver getName]]} {
      error "cts: [$start getName] is not on $clock's port net"
    }
    set start $driver
  }
  set index 0
  while {[$block findInst clkbuf_delay_${clock}_$index] ne "NULL"} {
    incr index
  }
  set added 0
  while {$added < 8} {
    estimate_parasitics -placement
    set offset [block_offset $clock]
    if {abs($offset) < $clock_delay_step / 2} break
    lassign [$start getLocation] x y
    set net [add_clock_buffer $delay_master clkbuf_delay_${clock}_$index $root $x $y]
    set buffer [$block findInst clkbuf_delay_${clock}_$index]
    if {$offset > 0} {
      [$start findITerm A] disconnect
      [$start findITerm A] connect $net
      set start $buffer
    } else {
      foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $start || [$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr index
    incr added
  }
  puts [format "cts: %s %d delay buffers at the end of the stage, our registers %+.1f ps from the blocks'" \
    $clock $added [block_offset $clock]]
}
foreach clock $block_clock_pins {
  if {[llength $block_clocks] == 0} break
  rebalance_blocks $clock
}
detailed_placement
set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach clock $block_clock_pins {
  if {[llength $block_clocks] == 0} break
  estimate_parasitics -placement
  set before [block_offset $clock]
  set candidates [list [$block findInst clkbuf_blocks_$clock]]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_delay_${clock}_* [$inst getName]]} {
      lappend candidates $inst
    }
  }
  foreach inst $candidates {
    set name [$inst getName]
    set best [[$inst getMaster] getName]
    set best_offset [block_offset $clock]
    foreach size $trim_sizes {
      replace_cell $name $size
      estimate_parasitics -placement
      set offset [block_offset $clock]
      if {abs($offset) < abs($best_offset)} {
        set best $size
        set best_offset $offset
      }
    }
    replace_cell $name $best
  }
  estimate_parasitics -placement
  puts [format "cts: %s our registers %+.1f ps from the blocks' at the end of the stage, %+.1f after sizing" \
    $clock $before [block_offset $clock]]
}
detailed_placement

# Legalization moves the stacked buffers apart, which can leave one far
# from its driver
repair_clock_tree_slew $clock_slew_tree_target
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_min_period
report_clock_tree_slew $clock_slew_tree_target

if {$tree_stage_mending} {
  repair_design {*}$design_repair
}
if {![info exists hold_repair]} {
  set hold_repair {}
}
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_repair
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/cts.odb
