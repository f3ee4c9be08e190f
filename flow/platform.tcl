# ASAP7 files, used in place

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# Flops and clock buffers come from the first flavour in the list
set flavours {L R SL}

set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

set macro_names {fakeram_256x64 fakeram7_64x28 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libs $platform/lib/NLDM/$name.lib
}

# Liberty by corner: SS is 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C
foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach flavour $flavours {
    set tag ${flavour}VT
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend cell_libs($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib.gz
    }
    lappend cell_libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
}

# Barred cells: the platform's small variants, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
