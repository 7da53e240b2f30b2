# Revision A1 on A0's final database, from spare cells alone
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
use_signoff_views
read_timing_views
read_db $::env(A1_START)
read_constraints
apply_route_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes $::env(A1_CHANGES)
source flow/eco_a1_lib.tcl

# Every cell keeps its master, place, orientation and status, fillers and spares included.
source eco/placement_check.tcl
set cells_before [placement_snapshot $block]

# The incremental global route follows every net that the edits below create or reconnect.
global_route -start_incremental

# registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1}} continue
  set name [$inst getName]
  set cut [string first {$_} $name]
  if {$cut > 0} { dict set registers [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]] $inst }
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "no register $name in the start database" }
  return [dict get $::registers $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}

proc mean_point {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set used [dict create]
set report [open $stage_dir/eco_a1.rpt w]

# Functional loads of a register output: every pin but the scan input of the next chain link,
# which can sit behind hold delay cells or buffers. Such a repeater belongs to the chain when
# everything that it drives does; behind a chain of repeaters that drive both kinds
# (mixed_chain below) the functional loads are taken at the chain's end, and functional_loads
# stops on such a repeater.
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return "" }
  return [[$inst findITerm X] getNet]
}

proc scan_only {net} {
  set scan 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [repeater_output [$iterm getInst]]
    set kind [expr {$output ne "" && $output ne "NULL" ? [scan_only $output] : 0}]
    if {[[$iterm getMTerm] getName] eq "SCD" || $kind == 1} {
      incr scan
    } elseif {$kind < 0} {
      return -1
    } else {
      incr other
    }
  }
  if {$scan && $other} { return -1 }
  return [expr {$scan > 0}]
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set output [repeater_output [$iterm getInst]]
    if {$output ne "" && $output ne "NULL"} {
      set kind [scan_only $output]
      if {$kind < 0} { error "[[$iterm getInst] getName] drives both a scan input and functional loads" }
      if {$kind} continue
    }
    lappend loads $iterm
  }
  return $loads
}
# A register output whose loads sit behind a chain of repeaters (hold delay cells) that each
# feed both the next chain link's scan input and functional loads: the nets from the register's
# output to the last such repeater's output. A register without one gives its output alone. A
# net with functional loads both before and behind such a repeater stops the ECO.
proc mixed_chain {net} {
  set chain [list $net]
  while 1 {
    set mixed {}
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      set output [repeater_output [$iterm getInst]]
      set kind [expr {$output ne "" && $output ne "NULL" ? [scan_only $output] : 0}]
      if {$kind < 0} {
        lappend mixed $iterm
      } elseif {$kind == 0} {
        incr direct
      }
    }
    if {![llength $mixed]} { return $chain }
    if {[llength $mixed] > 1 || $direct} {
      error "[$net getName] has functional loads both before and behind a repeater that also feeds a scan input"
    }
    set net [repeater_output [[lindex $mixed 0] getInst]]
    lappend chain $net
  }
}

# The hold delay that the repeaters of such a chain give the functional loads stays with the
# scan link, and the functional loads move behind the new gate, which reads the product bit from
# the chain's end. Bit 15 then reaches those loads without delay, so the gate reads it through
# A1_HOLD_DELAYS of the stream's A1 delay cells in series (spare_a1_dlygate4sd3_<2 x stream + k>).
proc delayed_overflow {stream overflow point} {
  if {$::env(A1_HOLD_DELAYS) > 2} { error "A1_HOLD_DELAYS is $::env(A1_HOLD_DELAYS), and A0 places two delay cells a stream" }
  set net $overflow
  for {set index 0} {$index < $::env(A1_HOLD_DELAYS)} {incr index} {
    set cell [required_cell dlygate4sd3 [expr {2 * $stream + $index}]]
    set output [create_net a1_scale_overflow_delay_$stream\_$index]
    take_spare saturation $cell [list A $net] $output $point
    set net $output
  }
  return $net
}
proc move_functional_loads {from to} {
  set loads [functional_loads $from]
  if {![llength $loads]} { error "[$from getName] has no functional load" }
  foreach iterm $loads { reconnect $iterm $to }
}

# Change 1: each stream's scale byte ORs in bit 15 of its product, on the eight OR2 of the
# stream's A1 cells (stream 0 on spare_a1_or2_0 to 7, stream 1 on 8 to 15).
set fanout_limit 8
if {"saturation" in $changes} {
  puts "saturation of the LLR scales"
  foreach stream {0 1} {
    set overflow [output_net [register u_combiner.scale_product_$stream\[15\]]]

    # Register and OR2 paired nearest first, over all pairs of the stream.
    set pairs {}
    for {set index 0} {$index < 8} {incr index} {
      set spare [cluster_cell or2 [expr {8 * $stream + $index}]]
      if {$spare eq ""} continue
      for {set bit 7} {$bit <= 14} {incr bit} {
        set point [centre [register u_combiner.scale_product_$stream\[$bit\]]]
        lappend pairs [list [distance_um $point [centre $spare]] $bit $spare]
      }
    }
    set assigned [dict create]
    set taken {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance bit spare
      if {[dict exists $assigned $bit] || $spare in $taken} continue
      dict set assigned $bit $spare
      lappend taken $spare
    }

    for {set bit 7} {$bit <= 14} {incr bit} {
      set flop [register u_combiner.scale_product_$stream\[$bit\]]
      set product [output_net $flop]
      set saturated [create_net a1_scale_byte_$stream\_[expr {$bit - 7}]]
      set chain [mixed_chain $product]
      set point [centre $flop]
      set or_input $overflow
      if {[llength $chain] > 1} {
        set product [lindex $chain end]
        if {![info exists delayed($stream)]} { set delayed($stream) [delayed_overflow $stream $overflow $point] }
        set or_input $delayed($stream)
        set line "chain [[lindex $chain 0] getName]: scan link keeps [expr {[llength $chain] - 1}] delay cells, the gate reads [$product getName] and [$or_input getName]"
        puts $line
        puts $report $line
      }
      if {![dict exists $assigned $bit]} { error "no free A1 OR2 for bit $bit of stream $stream" }
      move_functional_loads $product $saturated
      take_spare saturation [dict get $assigned $bit] [list A $product B $or_input] $saturated $point
    }

    # Bit 15 now drives eight spares and a scan input, one load over the kit's fanout limit.
    # The scan input cannot move to a spare's output, since shifting would then OR in the
    # spare's other bit. The stream's A1 buffer (spare_a1_buf_<stream>) drives the four spares
    # farthest from the register instead.
    set loads [functional_loads $overflow]
    if {[llength $loads] + 1 > $fanout_limit} {
      set register_point [centre [register u_combiner.scale_product_$stream\[15\]]]
      set far [lmap iterm $loads {list [distance_um $register_point [centre [$iterm getInst]]] $iterm}]
      set far [lmap item [lrange [lsort -real -decreasing -index 0 $far] 0 3] {lindex $item 1}]
      set far_point [mean_point [lmap iterm $far {$iterm getInst}]]
      set buffered [create_net a1_scale_overflow_$stream]
      foreach iterm $far { reconnect $iterm $buffered }
      take_spare saturation [required_cell buf $stream] [list A $overflow] $buffered $far_point
    }
  }
}

# Change 2: the sticky overrun flag, D = Q | (slot_start & jobs_running), on the A1 flop and
# AND-OR (sg13g2_a21o_1, X = A1 & A2 | B1) beside the sequencer.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}
proc inverter_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} { return [output_net $inst] }
  }
  return "NULL"
}
if {"overrun" in $changes} {
  puts "overrun flag"
  set running [output_net [register u_config_sequencer.u_sequencer.jobs_running]]
  set sounding [output_net [register sounding_done]]
  set enable [output_net [register u_config_sequencer.tracking_enable]]

  # slot_start = sounding_done & tracking_enable, by its kept name, else by the gate of the two
  set start [$block findNet u_config_sequencer.u_sequencer.slot_start]
  set start_n "NULL"
  if {$start eq "NULL" || [driver_inst $start] eq "NULL"} {
    set start "NULL"
    foreach iterm [$sounding getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_nand2_* $master] && ![string match sg13g2_and2_* $master]} continue
      set inputs [lsort [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm B] getNet] getName]]]
      if {$inputs ne [lsort [list [$sounding getName] [$enable getName]]]} continue
      if {[string match sg13g2_and2_* $master]} {
        set start [output_net $inst]
      } else {
        set start_n [output_net $inst]
        set start [inverter_of $start_n]
      }
    }
  }
  if {$start eq "NULL" && $start_n eq "NULL"} { error "no gate of sounding_done and tracking_enable" }

  if {$start eq "NULL"} { error "slot_start exists only inverted, and the A1 AND-OR needs it true" }
  set flop [required_cell sdfrbpq 0]
  set and_or [required_cell a21o 0]
  set flag [output_net $flop]
  set point [centre $flop]
  set next_net [create_net a1_overrun_next]
  take_spare overrun $and_or [list A1 $start A2 $running B1 $flag] $next_net $point
  take_spare overrun $flop [list D $next_net] $flag $point

  # Status word 1 bit 31 must reach the transmit FIFO on a path of its own. Where A0 drives it
  # from a constant, synthesis stores it in the FIFO's first-word flag (bit 32), equal to it in
  # A0, and no spare can set one without the other. A tie cell in its place keeps the path,
  # and the flag takes over the tie cell's loads. The tie cell stays, driving no load.
  set reserved_tie ""
  foreach inst [$block getInsts] {
    if {[string match *u_overrun_reserved [$inst getName]]} { set reserved_tie $inst }
  }
  if {$reserved_tie eq ""} {
    set reason "no tie cell u_overrun_reserved drives status word 1 bit 31"
    if {![dict exists $registers {mac_tx_data[31]}]
        && ![dict exists $registers {u_config_sequencer.u_tx_fifo.memory[0][32]}]} {
      append reason ", and the transmit FIFO stores that bit in its first-word flag"
      append reason " (no register mac_tx_data\[31\] or memory\[0\]\[32\])"
    } else {
      append reason " (repair_tie_fanout replaces a tie cell that is not dont_touch)"
    }
    error "$reason: the overrun flag cannot be read"
  }
  set reserved [output_net $reserved_tie]
  set moved 0
  foreach iterm [$reserved getITerms] {
    if {[$iterm isOutputSignal]} continue
    reconnect $iterm $flag
    incr moved
  }
  if {$moved == 0} { error "[$reserved_tie getName] drives no load" }
  # The tie cell keeps its net, now without loads, so that the netlist still holds it with a
  # connection: a cell with no connected pin drops out of the netlist and counts as removed.
  set changed_nets [lsearch -all -inline -not -exact $changed_nets $reserved]
  set removed_wire [list [$reserved getName] [dict get $wire_before [$reserved getName]]]
  set wire [$reserved getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set line "readout: $moved loads of [$reserved_tie getName] moved to [$flag getName]"
  puts $line
  puts $report $line
}

# Counts against the limits of one change: 30 gates and one flop.
dict for {change insts} $gates_by_change {
  set flops [llength [lsearch -all -glob [lmap inst $insts {[$inst getMaster] getName}] *sdfrbpq*]]
  set gates [expr {[llength $insts] - $flops}]
  set kinds [dict create]
  foreach inst $insts { dict incr kinds [[$inst getMaster] getName] }
  puts $report "change $change gates $gates of 30 flops $flops of 1 kinds [dict get $kinds]"
  puts "change $change: $gates gates (limit 30), $flops flops (limit 1), [dict get $kinds]"
  if {$gates > 30 || $flops > 1} { error "change $change takes more than 30 gates or one flop" }
}
set changed_nets [lsort -unique $changed_nets]

# fanout of every changed net against the kit's limit
foreach net $changed_nets {
  set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  if {$loads > $fanout_limit} { error "[$net getName] drives $loads loads, over the limit of $fanout_limit" }
}

# Route the changed nets from new guides, and the port and SRAM pin nets again as the A0 ECO
# does: reading back the router's own wires at ports and at the SRAMs' off-grid pins stopped
# it (DRT-1010). Every other wire stays. If the router stops all the same, every net is routed
# again, which A1 allows as long as no cell changes.
proc macro_net {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$net ni $changed_nets && ![llength [$net getBTerms]] && ![macro_net $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts $report "nets changed [llength $changed_nets] routed_again $cleared"
if {[catch {detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]} {
  puts "detailed route on the changed nets stopped: $message"
  puts $report "route of the changed nets stopped ($message), every net routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}

antenna_rounds ""

# no cell added, removed, moved or resized
set differences [placement_differences $cells_before [placement_snapshot $block]]
foreach line $differences { puts $line }
puts $report "cells_checked [dict size $cells_before] differences [llength $differences]"
if {[llength $differences]} { error "[llength $differences] cells differ from the start database" }

write_outputs

set total_before 0.0
set total_after 0.0
foreach net $changed_nets {
  set before [dict get $wire_before [$net getName]]
  set after [wire_length $net]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  puts $report [format "wire %s %.1f um (A0 %.1f um)" [$net getName] $after $before]
}
if {[info exists removed_wire]} {
  lassign $removed_wire name before
  set total_before [expr {$total_before + $before}]
  puts $report [format "wire %s removed, its net left with the tie cell alone (A0 %.1f um)" $name $before]
}
puts $report [format "wire total %.1f um (A0 %.1f um)" $total_after $total_before]

# slack of every changed path on the extracted wires
extract_routed_parasitics

# Loads of the changed nets under A1_HOLD_MARGIN at any corner, for the second pass
# (flow/eco_a1_hold.tcl), which reads the database written above rather than this extracted
# session.
set hold_margin $::env(A1_HOLD_MARGIN)
set short [short_hold_loads $changed_nets $hold_margin]
set line "loads of changed nets under the hold margin of $hold_margin ns: [llength $short]"
puts $line
puts $report $line
set file [open $stage_dir/hold_loads.txt w]
foreach item $short {
  lassign $item iterm name slack
  puts $file [format "%s %.4f" $name $slack]
}
close $file
set file [open $stage_dir/changed_nets.txt w]
foreach net $changed_nets { puts $file [$net getName] }
close $file

dict for {change insts} $gates_by_change {
  foreach inst $insts {
    set pin_names [expr {[string match *sdfrbpq* [[$inst getMaster] getName]] ? {D Q} : [output_pin $inst]}]
    foreach pin_name $pin_names {
      set pin [get_pins [$inst getName]/$pin_name]
      puts $report [format "slack %s %s/%s setup_slow %s hold_fast %s" $change [$inst getName] $pin_name \
        [path_slack $pin max slow] [path_slack $pin min fast]]
    }
  }
}

# The loads that stayed on a changed net, such as a product register's scan input, see a new
# wire too, so each changed net gets the worst slack over all its loads.
proc worse {a b} {
  if {$a eq "unconstrained"} { return $b }
  if {$b eq "unconstrained"} { return $a }
  return [expr {min($a, $b)}]
}
foreach net $changed_nets {
  set setup unconstrained
  set hold unconstrained
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set setup [worse $setup [path_slack $pin max slow]]
    set hold [worse $hold [path_slack $pin min fast]]
  }
  puts $report [format "slack net %s setup_slow %s hold_fast %s" [$net getName] $setup $hold]
}
close $report
report_backend_timing
