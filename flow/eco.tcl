# Timing ECO on the routed database: repair on its extracted parasitics, then
# route again only what changed
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set reports $build/reports

# Each round reads the parasitics extracted from its input database
foreach corner_name $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}] $::env(SPEF_INPUT)
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the parasitics,
# they picked one 42 ps early of sign-off's at the top (top trial E), and the
# ECO met port paths that sign-off then failed by 23 ps.
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Each net's pins with their cells' masters and places, before repair
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The global route is made again before repair. With the database's guides
# alone the resizer built parasitics from incomplete routes (RSZ-0074), and its
# first cell swap crashed in the router's change callback (GRouteDbCbk).
set top_layer [lindex $routing_layers end]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment
global_route -congestion_iterations 50

# Every change from here on is tracked, so the incremental route takes the new
# nets too. Started after the repairs, it missed the nets of hold buffers that
# legalization left where they were (10 opens in slice route 2).
global_route -start_incremental

# Clock-pin slew and port-register arrival first, since they move the
# clock edges that the repairs below work against. A split's new nets have no
# extracted parasitics in this round's analysis, and the release run's ECO
# split registers onto a 200 um net that its repairs never saw. So a round
# splits drivers only where a level's settings allow it and another
# round follows (its output is eco.odb and eco_clock_splits is set), which
# then sees the split nets extracted; otherwise drivers are only sized.
source flow/clock_eco.tcl
set split_allowed [expr {[info exists eco_clock_splits] && $eco_clock_splits
  && [file tail $::env(STAGE_OUTPUT)] eq "eco.odb"}]
size_up_clock_drivers $clock_slew_target $split_allowed
report_clock_tree_slew $eco_clock_slew_target

# Tree nets over the target whose driver is already the largest clock buffer
# are split in the same round, since sizing can't mend them. On release 1.2's
# trial 8 one such net at the top's centre drove 11 group buffers up to 37 um
# away, three of which read 87 ps at SS against the constraints' 85.
if {$split_allowed} {
  foreach net [clock_tree_nets] {
    if {[clock_net_worst_load $net] <= $eco_clock_slew_target} continue
    set driver_iterm [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver_iterm eq "NULL"} continue
    set driver [$driver_iterm getInst]
    if {[[$driver getMaster] getName] ne [lindex $clock_buffers end] || [string match *_split* [$driver getName]]} continue
    if {[split_clock_driver $driver]} {
      puts "clock slew: [get_full_name $net] split at [$driver getName]"
    }
  }
}
repair_clock_tree_slew $eco_clock_slew_target 0
foreach clock [all_clocks] {
  balance_port_registers [get_name $clock] $port_arrival_target
}

# Data slew over the Liberty limit, on long scan and fanout wires. At a 10%
# margin two feedback broadcast nets kept 327 ps against 320 (release run).
repair_design -slew_margin 20

# Setup is mended by sizing and Vt swaps only. Moves that remove or add
# buffers or clone gates rebuild nets from the database's global routes, and
# buffer removal crashed there (in GlobalRouter::getPinGridPositions). Pin
# swaps are left out because the swapped nets' extracted parasitics no longer
# match their pins: on release 1.2's trial 4 of the slice, one swap on
# desc_valid's path into root_enable_q read +16.3 ps in the repair and -3.3 ps
# once routed and extracted, where the path stood at +0.7 before it.
# The routes that the ECO changes moved hold by up to 3 ps more than its own
# analysis showed (route 2), and setup by 1.5 ps, so both keep a margin, of
# 10 ps unless a level sets its own.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
# Hold buffers may spend setup down to a level's own margin (none unless set)
if {![info exists eco_hold_setup_margin]} {
  set eco_hold_setup_margin 0
}
# Registers that a hardened block's outputs load may keep a larger hold
# margin than the rest (eco_block_fed_hold_margin), because flat timing reads
# those paths worse than timing on the block's views does. The margin is
# given as extra hold uncertainty on their clock pins for this repair alone,
# on top of the constraints' own.
set block_fed_clock_pins {}
if {[info exists eco_block_fed_hold_margin] && [llength $hardened_blocks] > 0} {
  set sdc_text [read [set file [open $::env(SDC)]]]
  close $file
  set hold_uncertainty [dict create]
  foreach {-> value clock_name} [regexp -all -inline -line \
      {^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks\s+(\S+)\]} $sdc_text] {
    dict set hold_uncertainty $clock_name $value
  }
  set extra [expr {$eco_block_fed_hold_margin - $eco_hold_margin}]
  # The registers that each block output reaches through logic, found on
  # the database's nets
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $register] getName] $register
  }
  set register_pins [dict create]
  set visited [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] getName] in $hardened_blocks} continue
        if {[dict exists $registers $name]} {
          foreach clock_pin [get_pins -quiet -of_objects [dict get $registers $name] -filter "is_clock"] {
            dict set register_pins [get_full_name $clock_pin] $clock_pin
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  # Clocks are looked up first, since each new uncertainty would make the
  # next lookup time the design again
  set pins_by_clock [dict create]
  dict for {name clock_pin} $register_pins {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      error "eco: $name is clocked by [llength $clocks] clocks"
    }
    dict lappend pins_by_clock [get_name [lindex $clocks 0]] $clock_pin
  }
  dict for {clock_name clock_pins} $pins_by_clock {
    if {![dict exists $hold_uncertainty $clock_name]} {
      error "eco: $::env(SDC) sets no hold uncertainty on $clock_name"
    }
    set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty $clock_name] + $extra}] $clock_pins
    lappend block_fed_clock_pins {*}$clock_pins
  }
  if {[llength $block_fed_clock_pins] == 0} {
    error "eco: no register is loaded by a hardened block"
  }
  puts "eco: [llength $block_fed_clock_pins] registers loaded by hardened blocks keep $eco_block_fed_hold_margin ps of hold margin, the rest $eco_hold_margin ps"
}
repair_timing -hold -hold_margin [expr {$eco_hold_margin + 3}] -setup_margin $eco_hold_setup_margin
if {[llength $block_fed_clock_pins] > 0} {
  unset_clock_uncertainty -hold $block_fed_clock_pins
}

# Only new and resized cells move while they are legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Where a level asks for it, the new cells keep a free site on each side
# while they are legalized, so that hold buffers are not packed against the
# pins of crowded logic
set added {}
if {[info exists eco_cell_padding] && $eco_cell_padding > 0} {
  foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left $eco_cell_padding -right $eco_cell_padding
}
detailed_placement
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, if the repair has not
# already taken them, and are routed again
proc clear_changed_wires {pins_before} {
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}
set changed [clear_changed_wires $pins_before]

global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $changed nets routed again"

# The route is made in rounds. A round stops on a pin that the router finds no
# access to (DRT-1231), on nets that the repair never touched (slice route 3),
# or ends with markers where a new or resized cell sits under the wires of a
# net that kept them (586 markers that 60 iterations never cleared, slice
# route 3). Either way the nets named lose their wires and the next round
# routes them. A round's iterations are capped, since what the router has not
# cleared by then it did not clear later.
proc route_round {round reports} {
  set log $reports/eco_route_$round.log
  set drc $reports/eco_drc_$round.rpt
  set command [list detailed_route -output_drc $drc -verbose 1 -droute_end_iter 20]
  set block [ord::get_db_block]
  set names {}
  set failed [catch {tee -file $log $command} message]
  if {$failed && $message eq "DRT-0206"} {
    # The router's own connectivity check found a net that it left open (a
    # new hold buffer's at the top's feedback pins, release 1.2's first
    # trial); that net loses its wires and the next round routes it
    set handle [open $log]
    foreach {line name} [regexp -all -inline -line {checkConnectivity break, net (\S+)} [read $handle]] {
      lappend names $name
    }
    close $handle
    if {[llength $names] == 0} {
      error "eco: DRT-0206 without a net named in $log"
    }
    puts "eco: round $round stopped on DRT-0206 at [llength $names] nets"
  } elseif {$failed} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    set handle [open $log]
    foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [read $handle]] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      lappend names [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    }
    close $handle
    if {[llength $names] == 0} {
      error "eco: DRT-1231 without a pin named in $log"
    }
    puts "eco: round $round stopped on DRT-1231 at [llength $names] pins"
  } else {
    set handle [open $drc]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {violation type:} $text]
    if {$markers == 0} {
      return {0 0}
    }
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
      lappend names $name
    }
    puts "eco: round $round left $markers markers on [llength [lsort -unique $names]] nets"
    if {[llength $names] == 0} {
      error "eco: round $round left $markers markers that name no net, see $drc"
    }
  }
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return [list [llength $names] $cleared]
}

# Where the same markers come back after the named nets were routed again
# (108 markers in the second and third rounds of slice route 4), every signal
# net is routed again on a new global route, from the repaired database as it
# stood before the rounds and in a session of its own
# (flow/eco_route_all.tcl), which then finishes the stage. In release 1.2's
# first release run of the slice, routing every net again in this session
# left the same 151 markers as its second round, on the kept guides and on
# new ones alike, where the new session ended with none.
proc route_all {reports repaired} {
  set log $reports/eco_route_all.log
  puts "eco: routing every net again in a session of its own, log $log"
  if {[catch {exec env ECO_REPAIRED=$repaired REPORTS=$reports \
      openroad -no_init -exit flow/eco_route_all.tcl > $log 2>@1} message]} {
    error "eco: the full route failed ($message), see $log"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^eco: routed clean on a new global route$} $text]} {
    error "eco: the full route ended without its verdict, see $log"
  }
  puts "eco: routed clean on a new global route, written to $::env(STAGE_OUTPUT)"
}

if {$changed == 0} {
  puts "eco: nothing to route"
} else {
  set repaired [file rootname $::env(STAGE_OUTPUT)]_repaired.odb
  write_db $repaired
  set rounds 2
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [route_round $round $reports] named cleared
    if {$named == 0} break
    if {$cleared == 0} {
      error "eco: round $round left $named markers on nets that have no wires to clear"
    }
  }
  if {$round > $rounds} {
    route_all $reports $repaired
    exit
  } else {
    file copy -force $reports/eco_drc_$round.rpt $reports/eco_drc.rpt
    puts "eco: routed clean in $round rounds"
  }
}

set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations, see $reports/eco_antennas.rpt"
}

# Every signal net with a driver and a load must have wires now
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}

write_db $::env(STAGE_OUTPUT)
