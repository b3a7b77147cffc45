source eco/procs.tcl
source flow/scan_order.tcl

# the release's routed database with its parasitics; nothing of it moves
# but fill
load_stage $::env(ECO_START)
set db [ord::get_db]
read_spef -corner ss $::env(ECO_START_SPEF)
read_spef -corner ff $::env(ECO_START_SPEF)
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set chains_before {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains_before [llength [lindex [scan_chain $chain] 1]]
}

proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc qn {name} {
  return [[[flop $name] findITerm QN] getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# a new cell with its output on a new net
proc gate {master name inputs {output Y}} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] eco_$name]
  if {$inst eq "NULL"} {
    error "eco: cell eco_$name not made"
  }
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net eco_net_$name]
  [$inst findITerm $output] connect $net
  lappend ::added $inst
  return $net
}

# the pin is moved to a new net driven by a gate whose input A takes the
# pin's old net
proc insert_at {iterm master name inputs} {
  set old [$iterm getNet]
  $iterm disconnect
  set net [gate $master $name [dict merge [list A $old] $inputs]]
  $iterm connect $net
  lappend ::changed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return $net
}

proc pin_of {inst_name pin} {
  return [[flop $inst_name] findITerm $pin]
}

# the first net behind an input port that reaches more than a buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# the input pin of the buffer that drives an output port
proc port_driver_input {name} {
  set driver [[[$::block findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco: $name has no port buffer"
  }
  return [[$driver getInst] findITerm A]
}

# new scan flop on a leaf of its clock, with the enable of its chain
# neighbour
proc new_flop {name clock_from enable_from} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::scan_flop] $name]
  [$inst findITerm CLK] connect [[pin_of $clock_from CLK] getNet]
  [$inst findITerm SE] connect [[pin_of $enable_from SE] getNet]
  lappend ::added $inst
  lappend ::new_flops $name
  return $inst
}

set added {}
set changed_pins {}
set new_flops {}

# registers of the fabric side
set addr_valid_n [qn {u_ahb.addr_valid$_DFF_P_}]
set addr_write_n [qn {u_ahb.addr_write$_DFFE_PP_}]
set addr_word_n [qn {u_ahb.addr_word$_DFFE_PP_}]
set addr_hit_n [qn {u_ahb.addr_hit$_DFFE_PP_}]
set register0_n [qn {u_ahb.addr_register\[0\]$_DFFE_PP_}]
set register1_n [qn {u_ahb.addr_register\[1\]$_DFFE_PP_}]
set hrst [qn {u_hreset_sync.held$_DFF_P_}]
set restore_n [qn {u_ahb.restore_pending$_SDFFE_PP1P_}]
set stale0_n [qn {u_ahb.stale_count\[0\]$_SDFFE_PP0P_}]
set stale1_n [qn {u_ahb.stale_count\[1\]$_SDFFE_PP1P_}]
set set_req_n [qn {u_ahb.set_req$_SDFFE_PP0P_}]
set ack_sync_n [qn {u_ahb.u_set_ack_sync.q$_DFF_P_}]
set copy_valid_n [qn {u_ahb.copy_valid$_SDFFE_PP0P_}]
set ready [port_net ahb_ready]

set clear_request [new_flop {u_ahb.clear_request$_SDFFE_PP0P_} {u_ahb.set_req$_SDFFE_PP0P_} {u_ahb.set_req$_SDFFE_PP0P_}]
set set_data3 [new_flop {u_ahb.set_data\[3\]$_DFFE_PP_} {u_ahb.set_data\[2\]$_DFFE_PP_} {u_ahb.set_data\[2\]$_DFFE_PP_}]
set clear_n [new_net eco_net_clear_request_n]
[$clear_request findITerm QN] connect $clear_n
set set_data3_n [new_net eco_net_set_data3_n]
[$set_data3 findITerm QN] connect $set_data3_n

# a word write to CONFLICTS
set register0 [gate INVx1 register0 [list A $register0_n]]
set register1 [gate INVx1 register1 [list A $register1_n]]
set running [gate INVx1 running [list A $hrst]]
set clear [gate INVx1 clear_request [list A $clear_n]]
set valid_hit [gate NOR2x1 valid_hit [list A $addr_valid_n B $addr_hit_n]]
set write_word [gate NOR2x1 write_word [list A $addr_write_n B $addr_word_n]]
set at_conflicts [gate NOR2x1 at_conflicts [list A $register1_n B $register0]]
set clear_write [gate AND5x1 clear_write [list A $valid_hit B $write_word C $at_conflicts D $ready E $running]]

# a transfer may start: out of reset, restored, fresh copy, no handshake
set restored_fresh [gate NAND3x1 restored_fresh [list A $restore_n B $stale0_n C $stale1_n]]
set handshake_busy [gate NAND2x1 handshake_busy [list A $set_req_n B $ack_sync_n]]
set may_send [gate NOR3x1 may_send [list A $hrst B $restored_fresh C $handshake_busy]]
set may_send_n [gate INVx1 may_send_n [list A $may_send]]
set clear_send [gate NOR2x1 clear_send [list A $clear_n B $may_send_n]]
set clear_send_n [gate INVx1 clear_send_n [list A $clear_send]]

# clear request: set by the write, dropped by its send
set clear_keep [gate NOR2x1 clear_keep [list A $clear_n B $may_send]]
set clear_next [gate OA21x2 clear_next [list A1 $clear_write A2 $clear_keep B $running]]
[$clear_request findITerm D] connect $clear_next

# a send for a clear alone raises the request and loads CONFIG again
insert_at [pin_of {u_ahb.set_req$_SDFFE_PP0P_} D] OR2x2 set_req_send [list B $clear_send]
for {set bit 0} {$bit < 3} {incr bit} {
  set part_n [qn "u_ahb.config_part\\\[$bit\\\]\$_SDFFE_PP0P_"]
  set part_send [gate NOR2x1 part_send$bit [list A $clear_send_n B $part_n]]
  set pin [pin_of "u_ahb.set_data\\\[$bit\\\]\$_DFFE_PP_" D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [gate AO21x1 set_data$bit [list A1 $clear_send_n A2 $old B $part_send]]
  lappend changed_pins [[$pin getInst] getName]/D
}

# the clear bit of the transfer register, loaded by every send
set differs {}
for {set bit 0} {$bit < 3} {incr bit} {
  set part_n [qn "u_ahb.config_part\\\[$bit\\\]\$_SDFFE_PP0P_"]
  set copy_n [qn "u_ahb.copy_part\\\[$bit\\\]\$_SDFFE_PP0P_"]
  lappend differs [gate XOR2x1 differs$bit [list A $part_n B $copy_n]]
}
set stale_or_differs [gate OR3x1 stale_or_differs [list A $copy_valid_n B [lindex $differs 0] C [lindex $differs 1]]]
set send_cause [gate OR3x1 send_cause [list A [lindex $differs 2] B $clear C $stale_or_differs]]
set send [gate AND2x2 send [list A $may_send B $send_cause]]
set data3_hold [gate NOR2x1 set_data3_hold [list A $send B $set_data3_n]]
[$set_data3 findITerm D] connect [gate AO21x1 set_data3_next [list A1 $send A2 $clear B $data3_hold]]

# STATUS bit 0 stays high while a clear waits or any transfer travels; in
# the first cycle of a request the stale count has not yet been reloaded
set status_at [gate AND3x1 status_at [list A $register1_n B $register0 C $addr_write_n]]
set clear_pending [gate NAND2x1 clear_pending [list A $clear_n B $set_req_n]]
set status_clear [gate AND3x1 status_clear [list A $valid_hit B $status_at C $clear_pending]]
insert_at [port_driver_input {ahb_rdata[0]}] OR2x2 rdata0 [list B $status_clear]

# ID reads interface version 2
set id_read [gate AND4x1 id_read [list A $valid_hit B $addr_write_n C $register1 D $register0]]
set id_read_n [gate INVx1 id_read_n [list A $id_read]]
insert_at [port_driver_input {ahb_rdata[8]}] AND2x2 rdata8 [list B $id_read_n]
insert_at [port_driver_input {ahb_rdata[9]}] OR2x2 rdata9 [list B $id_read]

# compute side: the clear is taken with the setting
set ack_n [qn {u_settings.set_ack$_SDFFE_PP0P_}]
set request_sync_n [qn {u_settings.u_set_req_sync.q$_DFF_P_}]
set held3 [new_flop {u_settings.held_data\[3\]$_DFFE_PP_} {u_settings.held_data\[2\]$_DFFE_PP_} {u_settings.held_data\[0\]$_DFFE_PP_}]
set held3_n [new_net eco_net_held_data3_n]
[$held3 findITerm QN] connect $held3_n
set ack [gate INVx1 ack [list A $ack_n]]
set take [gate NOR2x1 take [list A $request_sync_n B $ack]]
set transfer_clear [gate INVx1 transfer_clear [list A $set_data3_n]]
set held3_keep [gate NOR2x1 held_data3_keep [list A $take B $held3_n]]
[$held3 findITerm D] connect [gate AO21x1 held_data3_next [list A1 $take A2 $transfer_clear B $held3_keep]]

# accept out of reset: the acknowledge's next state while a transfer is
# taken, so the clear needs no copy of the idle logic
set held3_true [gate INVx1 held_data3 [list A $held3_n]]
set ack_next [[pin_of {u_settings.set_ack$_SDFFE_PP0P_} D] getNet]
set conflicts_clear [gate AND3x1 conflicts_clear [list A $ack_next B $take C $held3_true]]

# the counter: its gate opens and its registers load zero, stall or not
set counter u_frontend.u_conflicts.g_slice\\\[0\\\]
insert_at [pin_of "$counter.u_gate.u_icg" ENA] OR2x2 conflicts_enable [list B $conflicts_clear]
set keep_count {}
foreach half {0 1} {
  lappend keep_count [gate INVx2 conflicts_keep$half [list A $conflicts_clear]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  insert_at [pin_of "$counter.slice_q\\\[$bit\\\]\$_SDFF_PP0_" D] AND2x2 conflicts_next$bit \
    [list B [lindex $keep_count [expr {$bit / 16}]]]
}

# scan: the two hclk flops end the hclk head ahead of the lockup latch, and
# the compute flop follows held_data[0]
set lockup [$block findInst scan_lockup]
set head_end [[$lockup findITerm D] getNet]
[$lockup findITerm D] disconnect
[$clear_request findITerm SI] connect $head_end
[$set_data3 findITerm SI] connect $clear_n
[$lockup findITerm D] connect $set_data3_n
set held0_n [qn {u_settings.held_data\[0\]$_DFFE_PP_}]
set next_member ""
foreach iterm [$held0_n getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next_member $iterm
  }
}
if {$next_member eq ""} {
  error "eco: held_data[0] ends no scan link"
}
$next_member disconnect
[$held3 findITerm SI] connect $held0_n
$next_member connect $held3_n

puts "eco: [llength $added] cells added, [llength $new_flops] of them scan flops"
puts "eco: [llength $changed_pins] start pins moved to new nets"

set chains_after {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains_after [llength [lindex [scan_chain $chain] 1]]
}
puts "eco: chain lengths before $chains_before, after $chains_after"
set shortest [tcl::mathfunc::min {*}$chains_after]
set longest [tcl::mathfunc::max {*}$chains_after]
if {100.0 * ($longest - $shortest) / $shortest > 2.0} {
  error "eco: chains differ by more than 2%"
}

write_db $build_dir/1_patch.odb

# fill comes out here and goes back after routing; a gap that takes no new
# cell gets the same fill cells again, by name and place
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed"

# each new cell starts at the mean of the start cells that it connects to,
# then of all its neighbours
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lappend points [$cell getLocation]
      }
    }
  }
  return $points
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set points [neighbours $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# start cells are held; timing is repaired on the routed database, with
# extracted parasitics
legalize_new_cells $before

# start cells that changed, which the frozen placement counts
set moved 0
set resized 0
set removed 0
foreach {name was} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* [lindex $was 0]]} {
      incr removed
      puts "eco: start cell $name removed"
    }
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $was 0]} {
    incr resized
    puts "eco: start cell $name resized"
  }
  if {[$inst getLocation] ne [lrange $was 1 2]} {
    incr moved
    puts "eco: start cell $name moved"
  }
}
puts "eco: start cells removed $removed, resized $resized, moved $moved"
if {$removed + $resized + $moved > 0} {
  error "eco: start cells changed"
}

# nets on new cells and moved pins are routed; the global router removes
# their old wires itself
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [dict size $touched] nets to route"
file delete -force $report_dir/eco1_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco1_congestion.rpt
puts "eco: global routing left [count_markers $report_dir/eco1_congestion.rpt] congested gcell edges"

set kept 0
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr kept
  }
}
puts "eco: $kept touched nets kept their wires through global routing, removed for the detailed router"

set channel [open $build_dir/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $channel [$inst getName]
  }
}
close $channel
write_db $build_dir/2_place.odb
