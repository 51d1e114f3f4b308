set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
  set macro_masters $::env(MACRO_MASTERS)
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# liberty by corner
set corner_tags {ss SS tt TT ff FF}
set threshold_flavors {RVT LVT SLVT}

proc corner_libraries {corner} {
  global lib_dir corner_tags threshold_flavors macro_libs
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $threshold_flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
  }
  # the macros have one typical view, used at every corner
  return [concat $files $macro_libs]
}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libraries [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# cells and layers
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# wire values for estimates, kohm and fF per um, fitted to the kit's extraction
proc set_wire_values {} {
  foreach {layer resistance capacitance} {
    M1 0.0704 1.0e-6
    M2 0.0462 0.185
    M3 0.0363 0.154
    M4 0.0203 0.189
    M5 0.0193 0.172
    M6 0.0119 0.176
    M7 0.0125 0.147
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }

  # M8 and M9 carry only the supply mesh, but drop analysis stops without a resistance
  set_layer_rc -layer M8 -resistance 0.0084
  set_layer_rc -layer M9 -resistance 0.0089

  foreach {via resistance} {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082 V8 0.0063} {
    set_layer_rc -via $via -resistance $resistance
  }

  set_wire_rc -signal -resistance 0.0323 -capacitance 0.173
  set_wire_rc -clock -layer M5
}

# the layout tool's own timer settings, which its make include names
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}
