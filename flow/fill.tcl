# Filler cells in every free site
set ::clock_tree_built 1
source flow/load.tcl

# Plain fillers only: decaps added after routing can break spacing to the wires.
# A filler matches the implant of the cells beside it, so each flavour has its own.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/fill.odb
