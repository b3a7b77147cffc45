# the 1.2 GHz grade sets these from its make target; the defaults build
# release 1.0.1
proc flow_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set func_sdc [flow_setting FLOW_FUNC_SDC constraints/func.sdc]
set vt_flavours [flow_setting FLOW_VT LVT]
set outline [flow_setting FLOW_OUTLINE {}]
# power straps over the cells on M6 to M8: width, spacing to the other rail's
# strap, and pitch of each layer
set grid_straps [flow_setting FLOW_GRID_STRAPS {M6 {0.288 5.112 10.8} M7 {0.544 10.256 21.6} M8 {1.6 3.8 10.8}}]
# pitch of the spare-cell grid in um; none without it
set spare_pitch [flow_setting FLOW_SPARE_PITCH {}]
set threads [flow_setting FLOW_PLACE_THREADS 4]
set backend_threads [flow_setting FLOW_BACKEND_THREADS 8]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/interp"}]
set report_dir $build_dir/reports
set lib_dir $build_dir/lib
file mkdir $report_dir

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL} $flavour]_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# liberty, unzipped under build by make
set slow_libs {}
set fast_libs {}
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_*.lib]
    lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_FF_*.lib]
  }
}
set seq_slow_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# cells the flow may not pick; flops stay DFFHQNx1 until scan swaps them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}
# SLVT cells only where setup repair picks them by slack
set slvt_cells [expr {"SLVT" in $vt_flavours ? {*_ASAP7_75t_SL} : {}}]
proc allow_slvt {allowed} {
  if {![llength $::slvt_cells]} {
    return
  }
  if {$allowed} {
    unset_dont_use $::slvt_cells
    set_dont_use $::dont_use
  } else {
    set_dont_use $::slvt_cells
  }
}
# SLVT share of the standard cells after a repair, counted as the own check
# counts it: fill, tap and decap cells and macros left out
proc report_slvt_share {label} {
  if {![llength $::slvt_cells]} {
    return
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %d SLVT cells of %d, %.2f%%" $label $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set site asap7sc7p5t
set utilization 0.54
set aspect 1.6
set notch 0.4
set core_margin 1.08
set macro_halo 2.16
set memory_channel 10.0
set tap_cell TAPCELL_ASAP7_75t_L
# fill of each flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour $vt_flavours {
  set suffix [dict get {LVT L SLVT SL} $flavour]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set tap_distance 25

# scan
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set scan_chains 8
set async_inputs {rst_n hrst_n}

# routing; M8 and M9 carry only power
set min_layer M2
set max_layer M7
set min_clock_layer M4
set power_layers {M8 M9}
