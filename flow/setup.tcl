set platform $::env(FLOW_HOME)/platforms/asap7
set out build/flow
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
}
set vts {L R SL}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

proc read_physical {} {
  global platform vts macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# corners by name: ss at 0.63 V 100 C, tt, ff; the macros have one typical view for all
proc read_corners {corners} {
  global platform vts macros
  define_corners {*}$corners
  set tags [dict create ss SS tt TT ff FF]
  foreach corner $corners {
    set tag [dict get $tags $corner]
    foreach vt $vts {
      set lib $platform/lib/NLDM
      read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# wire parasitics before routing; clock wires on M5
proc set_wire_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# cells that the flow must not place; scan flops may still be sized within SDFH
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
