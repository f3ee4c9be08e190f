# GDS of one level, streamed by KLayout from the final DEF
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD)

# KLayout looks for a relative LEF path from the DEF's folder, so every path is made absolute
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set blocks {}
foreach block $hardened_blocks {
  lappend lefs [file normalize $::env(VIEWS)/$block.lef]
  lappend blocks [file normalize build/$block/final.gds]
}

exec klayout -zz -r flow/stream.py -rd def_file=$build/final.def -rd top=$::env(LEVEL) \
  -rd out=$build/final.gds -rd lyt=$platform/KLayout/asap7.lyt -rd lefs=$lefs \
  -rd libraries=$cell_gds -rd blocks=$blocks >@ stdout 2>@ stderr
