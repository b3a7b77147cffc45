source eco/procs.tcl

load_stage $build_dir/2_place.odb

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

route_new_nets $report_dir/eco1_route_drc.rpt
global_connect
check_antennas -report_file $report_dir/eco1_route_antennas.rpt
write_db $build_dir/3_route.odb

extract $build_dir/3_route.spef
timing_summary "eco routed" 0 0
report_new_paths eco1_route
