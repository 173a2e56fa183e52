# Kit and SRAM views of the engine, one corner a session

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram7_256x32 fakeram_256x64 fakeram7_64x256}
set threshold_flavors {L R SL}

proc read_engine_lefs {} {
  global platform_dir sram_masters threshold_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# corner is the kit's process tag: SS, TT or FF
proc read_engine_liberty {corner} {
  global platform_dir sram_masters threshold_flavors
  set lib_dir $platform_dir/lib/NLDM
  source $platform_dir/liberty_suppressions.tcl
  foreach flavor $threshold_flavors {
    set tag ${flavor}VT_$corner
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_nldm_211120.lib.gz
  }

  # The SRAMs have one typical view, which the SDC derates by 10%.
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Repair may resize scan flops and clock gates, but never uses the kit's weakest cells or the flop without a scan twin.
proc set_engine_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}
