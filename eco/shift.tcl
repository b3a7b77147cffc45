source eco/procs.tcl

# the shift mode adds the hclk-to-clk scan links through the lockup latch
# to what the functional constraints time; the stage fails on a miss
load_stage $build_dir/5_4_eco.odb shift
read_spef -corner ss $build_dir/5_4_eco.spef
read_spef -corner ff $build_dir/5_4_eco.spef
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/eco1_shift_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 > $report_dir/eco1_shift_hold_ss.rpt
if {[timing_summary "eco shift" 0 0]} {
  error "eco: the shift mode misses, see $report_dir/eco1_shift_hold_ff.rpt"
}
