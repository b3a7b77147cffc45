source eco/procs.tcl

load_stage $build_dir/3_route.odb
read_spef -corner ss $build_dir/3_route.spef
read_spef -corner ff $build_dir/3_route.spef

# the margins of the release's own repair: setup at 0, hold with 5 ps to
# spare. The functional constraints with scan_en free also time every scan
# link at both corners; the shift mode adds only the hclk-to-clk links
# through the lockup latch, which the patch leaves as they are
set setup_margin 0
set hold_margin 5
if {![timing_summary "eco before repair" $setup_margin $hold_margin]} {
  puts "eco: nothing to repair"
  write_db $build_dir/5_4_eco.odb
  file copy -force $build_dir/3_route.spef $build_dir/5_4_eco.spef
  exit
}
report_checks -path_delay max -scenes ss -group_path_count 5 > $report_dir/eco1_repair_setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/eco1_repair_hold_before.rpt

# start cells are dont_touch, so the repair sizes and buffers only around
# the new cells
set new_cells {}
set channel [open $build_dir/new_cells.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set new_cells $name 1
}
close $channel
set before {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $new_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

legalize_new_cells $before
foreach inst $held {
  $inst setDoNotTouch 0
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && ![dict exists $new_cells $name]} {
    error "eco: start cell $name changed in the repair"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets rerouted by the repair"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco1_repair_congestion.rpt
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_new_nets $report_dir/eco1_repair_drc.rpt
global_connect

write_db $build_dir/5_4_eco.odb

extract $build_dir/5_4_eco.spef
timing_summary "eco after repair" 0 0
report_new_paths eco1_repair
