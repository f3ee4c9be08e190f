# Placed instances of one database by the step that added them, against synthesis
#   LEVEL=rtx_slice DB=build/rtx_slice/final.odb [SYNTH=build/rtx_slice/synth.v]
#   openroad -no_init -exit scripts/cell_breakdown.tcl

source flow/platform.tcl
set level $::env(LEVEL)
set synth_netlist [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "build/$level/synth.v"}]
set_thread_count 1

# Synthesized instances, by name. Yosys escapes names with dots and brackets,
# and OpenROAD keeps brackets escaped, so both sides lose their backslashes.
set synthesized [dict create]
set synth_area 0.0
set handle [open $synth_netlist]
set in_level 0
while {[gets $handle line] >= 0} {
  if {[regexp {^module (\S+?)\(} $line -> module]} {
    set in_level [expr {$module eq $level}]
    continue
  }
  if {!$in_level} continue
  if {[regexp {^  (\S+) (\S+) +\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $handle
if {[dict size $synthesized] == 0} {
  error "cell breakdown: no instance of module $level in $synth_netlist"
}

read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell breakdown: $::env(DB) holds no block"
}
set micron [$block getDbUnitsPerMicron]
proc master_area {master} {
  global micron
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Kinds by the names that each step gives its cells. The resizer numbers its
# own (input12, hold4031), the clock-tree builder prefixes clkbuf_, clkload
# and delaybuf_ (tree balancing), and our clock ECO adds clkbuf_port_ and
# *_split buffers.
set kinds {
  logic         "logic from synthesis"
  clock_gates   "clock gates from synthesis"
  ties          "tie cells"
  port_buffers  "port buffers (input, output)"
  repair        "repair buffers (wire, load_slew, split, rebuffer, place, ...)"
  clones        "gate clones"
  clock_buffers "clock buffers (clkbuf_, delaybuf_, clock-ECO splits)"
  clock_loads   "clock dummy loads (clkload)"
  hold          "hold buffers"
  scan          "scan buffers, lockup latches, scan muxes"
  taps          "tap cells"
  fill          "fill and decap"
  macros        "SRAM macros"
  partitions    "hardened partitions"
  other         "other"
}
foreach {kind label} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set repair_patterns {wire[0-9]* load_slew[0-9]* split[0-9]* rebuffer[0-9]* place[0-9]* max_cap[0-9]* fanout[0-9]* buffer[0-9]* gain[0-9]* max_length[0-9]*}

proc classify {inst} {
  global synthesized macro_names repair_patterns
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return [expr {$cell in $macro_names ? "macros" : "partitions"}]
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} { return taps }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} { return fill }
  if {[string match TIE* $cell]} { return ties }
  if {[dict exists $synthesized $name]} {
    return [expr {[string match ICG* $cell] ? "clock_gates" : "logic"}]
  }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffers }
  if {[regexp {^clone[0-9]+$} $name]} { return clones }
  if {[string match clkload* $name]} { return clock_loads }
  if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} { return clock_buffers }
  if {[string match scan_* $name] || [regexp {^(DHL|DLL)} $cell]} { return scan }
  foreach pattern $repair_patterns {
    if {[string match $pattern $name] && [regexp {[0-9]+$} $name]} { return repair }
  }
  return other
}

set others {}
foreach inst [$block getInsts] {
  set kind [classify $inst]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [master_area [$inst getMaster]]}]
  if {$kind eq "other"} {
    lappend others "[$inst getName] ([[$inst getMaster] getName])"
  }
}

# Synthesized instances that the flow removed or renamed
set placed_names [dict create]
foreach inst [$block getInsts] {
  dict set placed_names [string map {\\ {}} [$inst getName]] 1
}
set missing 0
set synth_cells 0
dict for {name master} $synthesized {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "cell breakdown: $synth_netlist uses $master, which no LEF defines"
  }
  if {![$lib_master isBlock]} {
    incr synth_cells
    set synth_area [expr {$synth_area + [master_area $lib_master]}]
  }
  if {![dict exists $placed_names $name]} {
    incr missing
  }
}

# Hold buffers by the endpoints that their chains lead to, through logic where
# the resizer put them on a gate input, and the chain lengths
proc sink_kind {iterm} {
  global macro_names
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[$master getName] in $macro_names ? "SRAM input" : "partition input"}]
  }
  if {[string match ICG* [$master getName]]} { return "clock-gate enable" }
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return [expr {$pin in {SI SE} ? "flop $pin (scan)" : "flop $pin"}]
  }
  return ""
}

# Endpoints that a logic input leads to, through combinational cells
proc endpoint_kinds {start} {
  set kinds {}
  set pending [list $start]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set kind [sink_kind $iterm]
    if {$kind ne ""} {
      lappend kinds $kind
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend kinds "output port"
      }
    }
  }
  if {[llength $pending] > 0} {
    lappend kinds "wide fanout"
  }
  return [lsort -unique $kinds]
}

# Startpoints that drive a net, back through combinational cells
proc source_kind {iterm} {
  global macro_names
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] in $macro_names ? "SRAM output" : "partition output"}]
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} { return "flop" }
  return ""
}

proc startpoint_kinds {net} {
  set kinds {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      lappend kinds "input port"
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set kind [source_kind $driver]
      if {$kind ne ""} {
        lappend kinds $kind
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  if {[llength $pending] > 0} {
    lappend kinds "wide fan-in"
  }
  return [lsort -unique $kinds]
}

set hold_by_sink [dict create]
set chains_by_sink [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set driver_is_hold 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
      set driver_is_hold 1
    }
  }
  set sinks {}
  set length 0
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr length
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks {*}[endpoint_kinds $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks "output port"
    }
  }
  set sinks [lsort -unique $sinks]
  set key "[join [startpoint_kinds $input_net] " + "] -> [join $sinks " + "]"
  dict incr hold_by_sink $key
  # A chain is counted once, at its first buffer
  if {!$driver_is_hold} {
    dict lappend chains_by_sink $key $length
  }
}

# Report
puts "cell_breakdown: $level [file tail $::env(DB)] against [file tail $synth_netlist]"
puts [format "  %-14s %8s %10s  %s" kind cells area_um2 ""]
foreach {kind label} $kinds {
  puts [format "  %-14s %8d %10.1f  %s" $kind $count($kind) $area($kind) $label]
}
set placed_cells 0
set placed_area 0.0
foreach {kind label} $kinds {
  if {$kind in {taps fill macros partitions}} continue
  incr placed_cells $count($kind)
  set placed_area [expr {$placed_area + $area($kind)}]
}
puts [format "  %-14s %8d %10.1f  %s" placed $placed_cells $placed_area "standard cells without taps and fill"]
puts [format "  %-14s %8d %10.1f  %s" synthesized $synth_cells $synth_area "standard cells of the netlist"]
puts "  synthesized instances not in the database: $missing"
puts [format "  %-52s %8s %8s %8s" "hold buffers from -> toward" buffers chains longest]
foreach {key buffers} [lsort -stride 2 -index 1 -integer -decreasing $hold_by_sink] {
  set lengths [expr {[dict exists $chains_by_sink $key] ? [dict get $chains_by_sink $key] : {}}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  puts [format "  %-52s %8d %8d %8d" $key $buffers [llength $lengths] $longest]
}
foreach entry [lrange $others 0 19] {
  puts "  other: $entry"
}
# An unknown kind means the flow named a new step: the rules above must learn it
if {[llength $others] > 0} {
  error "cell breakdown: [llength $others] instances of no known kind"
}
