# asap7 views, shared by the yosys and openroad scripts

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_build build/platform

# the first flavour gives the flops, ties and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set sram_masters {fakeregfile_128x64 fakeregfile_64x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_build/lib/$master.lib
}

proc cell_libs {corner} {
  global platform_build vt_flavours vt_names
  set libs {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend libs $platform_build/lib/asap7sc7p5t_[format $group $name $corner].lib
    }
  }
  return $libs
}

proc seq_lib {corner} {
  global platform_build vt_flavours vt_names
  set name [dict get $vt_names [lindex $vt_flavours 0]]
  return $platform_build/lib/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}

# the xp and x1p cells have poor pin access, DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]

set primary_vt [lindex $vt_flavours 0]
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set site_name asap7sc7p5t
