# Synthesis of one level at the slow corner
yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
file mkdir $build/lib

# Slow-corner Liberty, unpacked for ABC
set slow_libs {}
foreach lib $cell_libs(SS) {
  set name [file tail [regsub {\.gz$} $lib {}]]
  if {![file exists $build/lib/$name]} {
    exec gzip -dcf $lib > $build/lib/$name
  }
  lappend slow_libs $build/lib/$name
}
set seq_lib [lsearch -inline $slow_libs *SEQ_[lindex $flavours 0]VT*]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# RTL
read_verilog -sv {*}$::env(RTL_FILES)

# A trial may set the slice's window; the RTL default stands otherwise
set parameters {}
if {$level eq "rtx_slice" && [info exists ::env(WINDOW)] && $::env(WINDOW) ne ""} {
  set parameters [list -chparam WINDOW $::env(WINDOW)]
}
hierarchy -check -top $level {*}$parameters
foreach block $hardened_blocks {
  blackbox $block
}
hierarchy -check -top $level

# Equal macros with equal inputs would otherwise be merged into one
setattr -set keep 1 {*}[lmap cell [concat $macro_names $hardened_blocks] {string cat t: $cell}]

# Generic synthesis, flattened inside the level
synth -flatten -top $level -run :fine
opt -full

synth -top $level -run fine: -noabc
opt -purge

# Fine clock gates, then every gate's test enable on scan_en
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] "\n"] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# Flops, then logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic maps to the first flavour; the resizer moves cells to the others by slack.
set map_libs [lsearch -all -inline $slow_libs *_[lindex $flavours 0]VT_*]
set abc_libs [concat {*}[lmap lib $map_libs {list -liberty $lib}]]
abc -D $clock_period_ps {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge

# Scan flops: each DFFHQN becomes the SDFH of the same strength, with its shift
# enable on scan_en. Until the chains are stitched by placement, a flop's scan
# input is its own QN.
techmap -map flow/scan_flops.v
foreach flop [split [string trim [tee -q -s result.string select -list t:SDFH*]] "\n"] {
  connect -port [lindex [split $flop /] 1] SE scan_en
}

# Constants and checks
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
check -assert -mapped
set stat_libs [concat {*}[lmap lib [concat $slow_libs $macro_libs] {list -liberty $lib}]]
tee -o $build/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
