source flow/settings.tcl
set_thread_count $backend_threads

# a fix stage on the routed database, after the ECO rounds. Steps: find
# (the clock gates whose sinks' slew at TT exceeds the bar, on the ECO's
# extracted wires, and the routed V1 cuts that stand closer than the V1 bar
# corner to corner to another V1), edit (clone those gates and reroute
# their nets, and reroute the nets of those cuts with V1 blocked at them,
# as well as any named nets) and check (find again on the result, which
# must find none)
source flow/v1_corner.tcl
set step $::env(FIX_STEP)
set slew_bar [flow_setting FLOW_FIX_CLOCK_SLEW 0]
set v1_bar [flow_setting FLOW_FIX_V1_CORNER 0]
set reroute_nets [flow_setting FLOW_FIX_REROUTE_NETS {}]
set via_blocks [flow_setting FLOW_FIX_VIA_BLOCKS {}]
set gate_list $build_dir/5_5_fix_gates.txt
set cut_list $build_dir/5_5_fix_cuts.txt
set start [expr {$step eq "check" ? "5_5_fix" : "5_4_eco"}]

read_db $build_dir/$start.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

if {$step in {find check}} {
  # typical Liberty, unzipped here, since the other stages need only SS and FF;
  # sign-off bounds the clock slew at the registers at TT
  file mkdir $lib_dir/tt
  set typical_libs {}
  foreach lib $slow_libs {
    set name [string map {_SS_ _TT_} [file tail $lib]]
    set source [lindex [glob -nocomplain $platform_dir/lib/NLDM/$name $platform_dir/lib/NLDM/$name.gz] 0]
    if {$source eq ""} {
      error "fix: no typical Liberty for [file tail $lib]"
    }
    set copy $lib_dir/tt/$name
    if {[file extension $source] eq ".gz"} {
      exec gunzip -c $source > $copy
    } else {
      file copy -force $source $copy
    }
    lappend typical_libs $copy
  }
  foreach lib [concat $typical_libs $macro_libs] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$start.spef

  set found {}
  set worst {}
  foreach gate [clock_gates] {
    set slew 0.0
    foreach pin [sink_pins [[$gate findITerm GCLK] getNet]] {
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    lappend worst [list [$gate getName] $slew]
    if {$slew > $slew_bar} {
      lappend found [$gate getName]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 4] {
    puts [format "fix %s: gate %s, sink slew %.1f ps at TT" $step {*}$entry]
  }
  puts "fix $step: [llength $found] clock gates over $slew_bar ps at TT"

  set cuts {}
  if {$v1_bar > 0} {
    set def_file $build_dir/5_5_fix_$step.def
    write_def $def_file
    set cuts [v1_corner_find $def_file [expr {int(round($v1_bar * $dbu / 1000.0))}]]
    file delete $def_file
    foreach cut $cuts {
      lassign $cut net x y distance partner
      puts [format "fix %s: V1 of %s at %.3f %.3f, %.1f nm corner to corner from a V1 of %s" \
        $step $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {1000.0 * $distance / $dbu}] $partner]
    }
    puts "fix $step: [llength $cuts] V1 cuts closer than $v1_bar nm corner to corner"
  }

  if {$step eq "check"} {
    if {[llength $found] || [llength $cuts]} {
      error "fix: [llength $found] clock gates still over the bar ($found) and [llength $cuts] V1 cuts under it"
    }
    exit
  }
  set channel [open $gate_list w]
  puts $channel [join $found "\n"]
  close $channel
  set channel [open $cut_list w]
  foreach cut $cuts {
    puts $channel [lrange $cut 0 2]
  }
  close $channel
  exit
}

set channel [open $gate_list]
set gates [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
set channel [open $cut_list]
set cuts [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# nothing found and nothing named: the routed database passes unchanged
if {![llength $gates] && ![llength $cuts] && ![llength $reroute_nets] && ![llength $via_blocks]} {
  puts "fix: nothing to fix, the database is kept as it is"
  write_db $build_dir/5_5_fix.odb
  file copy -force $build_dir/$start.spef $build_dir/5_5_fix.spef
  exit
}

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_layer 0.2

global_route -start_incremental

# each gate over the bar is cloned as the tree stage clones, the clone taking
# the half of its registers beyond the median along the longer side and
# sitting at their centre, on the same clock, enable and test nets
set touched {}
set clones {}
foreach name $gates {
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set clone [odb::dbInst_create $block [$gate getMaster] "${name}_fix"]
  set clone_net [odb::dbNet_create $block "[$net getName]_fix"]
  $clone_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    set input [[$gate findITerm $pin] getNet]
    [$clone findITerm $pin] connect $input
    dict set touched [$input getName] $input
  }
  [$clone findITerm GCLK] connect $clone_net
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink sink_x sink_y iterm
    $iterm disconnect
    $iterm connect $clone_net
    incr x $sink_x
    incr y $sink_y
  }
  $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  lappend clones $clone
  dict set touched [$net getName] $net
  dict set touched [$clone_net getName] $clone_net
  puts "fix: $name cloned, [llength $moved] of [llength $sinks] registers to ${name}_fix"

  # a balancing buffer in front of the gate now drives two gates and the
  # wire to the clone; as a BUFx2 it gave their clock pins 115 ps of slew
  # and the clone's registers 27 ps more delay, so it becomes a BUFx6f,
  # which keeps their arrival within 3 ps of the gate's before
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L}} {
      $driver swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
      lappend clones $driver
      foreach pin [$driver getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
          dict set touched [$pin_net getName] $pin_net
        }
      }
      puts "fix: [$driver getName] in front of $name is now a BUFx6f"
    }
  }
}

# only the clones and the resized buffers go to the legalizer
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $clones $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# the nets of the V1 cuts found, and any named nets, are routed again
# whole. The detailed router does not model the deck's V1 corner spacing
# and would take the same pin access again, so a V1 blockage covers each
# found cut (and each named place, x y in um) while the nets are routed,
# and is removed after
set blocks {}
foreach cut $cuts {
  lassign $cut name x y
  lappend reroute_nets $name
  lappend blocks $x $y
}
foreach {x y} $via_blocks {
  lappend blocks [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
foreach name [lsort -unique $reroute_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  dict set touched $name $net
}
set blockages {}
set cut_layer [[ord::get_db_tech] findLayer V1]
set half [expr {15 * $dbu / 1000}]
foreach {x y} $blocks {
  lappend blockages [odb::dbObstruction_create $block $cut_layer \
    [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  puts [format "fix: V1 blocked at %.3f %.3f while routing" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the global router reroutes the touched nets and frees their old tracks;
# their remaining wires are then removed for the detailed router, as in the
# ECO rounds
puts "fix: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/5_5_fix_drc.rpt -droute_end_iter 64 -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set markers 0
set channel [open $report_dir/5_5_fix_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel
puts "fix: $markers violations after detailed routing"
if {$markers > 0} {
  error "fix: $markers routing violations remain, see $report_dir/5_5_fix_drc.rpt"
}
global_connect
check_antennas -report_file $report_dir/5_5_fix_antennas.rpt
write_db $build_dir/5_5_fix.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_5_fix.spef
read_spef -corner ss $build_dir/5_5_fix.spef
read_spef -corner ff $build_dir/5_5_fix.spef

# the fix repairs nothing, so it fails on any negative slack
set failed 0
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "fix %s: setup wns %.1f, hold wns %.1f" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
report_checks -path_delay max -scenes ss -group_path_count 5 > $report_dir/5_5_fix_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/5_5_fix_hold.rpt
if {$failed} {
  file delete $build_dir/5_5_fix.odb
  error "fix: negative slack after the fix"
}
