# Revision A1 on A0's final database, from spare cells alone
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
read_timing_views
read_db $::env(A1_START)
read_sdc $::env(SDC_FILE)
apply_route_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes $::env(A1_CHANGES)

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

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} { return [$mterm getName] }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}]
}

# spare groups: each kind's cell, and whether it is still free (inputs on the group's tie net)
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number kind]} continue
  dict set groups $number $kind $inst
}
proc spare_free {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> number
  set input_pins [expr {[string match *sdfrbpq* [[$inst getMaster] getName]] ? {D} : {A B A1 A2}}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $input_pins} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${number}_tie"} { return 0 }
  }
  return 1
}
set used [dict create]
set report [open $stage_dir/eco_a1.rpt w]

# Nearest group, measured from its centre, that has every kind asked for still free.
proc nearest_group {point kinds} {
  set best ""
  set best_distance 1e30
  dict for {number members} $::groups {
    set complete 1
    foreach kind $kinds {
      if {![dict exists $members $kind] || [dict exists $::used "spare_${number}_$kind"]
          || ![spare_free [dict get $members $kind]]} {
        set complete 0
        break
      }
    }
    if {!$complete} continue
    set distance [distance_um $point [centre [dict get $members tielo]]]
    if {$distance < $best_distance} {
      set best $number
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no spare group left with $kinds" }
  return [list $best $best_distance]
}

# A spare gate takes its inputs from the nets given and drives its output net. Spare gates are
# dont_touch from placement on, so the flag is lifted for the edit and set again.
set changed_nets {}
set gates_by_change [dict create]
proc take_spare {change number kind inputs output point} {
  set inst [dict get $::groups $number $kind]
  dict set ::used [$inst getName] $change
  dict lappend ::gates_by_change $change $inst
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} [concat $inputs [list [output_pin $inst] $output]] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $net} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend ::changed_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    lappend ::changed_nets $net
  }
  $inst setDoNotTouch $touch
  set line [format "spare %s for %s at %.1f um: %s" [$inst getName] $change [distance_um $point [centre $inst]] \
    [join [lmap {pin net} $inputs {string cat $pin "=" [$net getName]}] " "]]
  puts $line
  puts $::report $line
  return $inst
}

proc create_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}

# Functional loads of a register output: every pin but the scan input of the next chain link.
proc move_functional_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {$moved == 0} { error "[$from getName] has no functional load" }
  lappend ::changed_nets $from $to
  return $moved
}

# Change 1: each stream's scale byte ORs in bit 15 of its product. An OR2 takes a bit where
# one is near, else a NOR2 and an INV of one group.
if {"saturation" in $changes} {
  puts "saturation of the LLR scales"
  foreach stream {0 1} {
    set overflow [output_net [register u_combiner.scale_product_$stream\[15\]]]
    for {set bit 7} {$bit <= 14} {incr bit} {
      set flop [register u_combiner.scale_product_$stream\[$bit\]]
      set product [output_net $flop]
      set saturated [create_net a1_scale_byte_$stream\_[expr {$bit - 7}]]
      move_functional_loads $product $saturated
      set point [centre $flop]
      lassign [nearest_group $point {or2_1}] single single_distance
      lassign [nearest_group $point {nor2_1 inv_1}] pair pair_distance
      if {$single_distance <= $pair_distance + $::env(A1_OR2_PREFERENCE)} {
        take_spare saturation $single or2_1 [list A $product B $overflow] $saturated $point
      } else {
        set inverted [create_net a1_scale_byte_$stream\_[expr {$bit - 7}]_n]
        take_spare saturation $pair nor2_1 [list A $product B $overflow] $inverted $point
        take_spare saturation $pair inv_1 [list A $inverted] $saturated $point
      }
    }

    # The kit's Liberty allows a fanout of 8, and bit 15 now drives eight spares and a scan
    # input. A spare OR2 with both inputs on bit 15 buffers the four spares farthest from it.
    set register_point [centre [register u_combiner.scale_product_$stream\[15\]]]
    set far {}
    foreach iterm [$overflow getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      lappend far [list [distance_um $register_point [centre [$iterm getInst]]] $iterm]
    }
    set far [lrange [lsort -real -decreasing -index 0 $far] 0 3]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
      lassign [centre [[lindex $item 1] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set far_point [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
    set buffered [create_net a1_scale_overflow_$stream]
    foreach item $far {
      set iterm [lindex $item 1]
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $buffered
      $inst setDoNotTouch $touch
    }
    lassign [nearest_group $far_point {or2_1}] group distance
    take_spare saturation $group or2_1 [list A $overflow B $overflow] $buffered $far_point
  }
}

# Change 2: the sticky overrun flag on a spare flop, D = Q | (slot_start & jobs_running), with
# both terms taken inverted as the A0 netlist already has them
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

  # slot_start = sounding_done & tracking_enable, found as the NAND2 of the two
  set start_n "NULL"
  foreach iterm [$sounding getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
    set inputs [lsort [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm B] getNet] getName]]]
    if {$inputs eq [lsort [list [$sounding getName] [$enable getName]]]} { set start_n [output_net $inst] }
  }
  if {$start_n eq "NULL"} { error "no NAND2 of sounding_done and tracking_enable" }
  set running_n [inverter_of $running]
  if {$running_n eq "NULL"} { error "jobs_running has no inverter" }

  set flop_point [centre [driver_inst $start_n]]
  lassign [nearest_group $flop_point {sdfrbpq_1 nor2_1 or2_1}] group distance
  set flag [output_net [dict get $groups $group sdfrbpq_1]]
  set set_net [create_net a1_overrun_set]
  set next_net [create_net a1_overrun_next]
  take_spare overrun $group nor2_1 [list A $start_n B $running_n] $set_net $flop_point
  take_spare overrun $group or2_1 [list A $flag B $set_net] $next_net $flop_point
  take_spare overrun $group sdfrbpq_1 [list D $next_net] $flag $flop_point

  # Status word 1 bit 31 must reach the transmit FIFO on a path of its own. Where A0 drives it
  # from a constant, synthesis stores it in the FIFO's first-word flag (bit 32), equal to it in
  # A0, and no spare can set one without the other. A tie cell in its place keeps the path, and
  # the flag takes over the tie cell's loads.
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
  foreach iterm [$reserved getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $flag
  }
  lappend changed_nets $reserved $flag
  puts $report "readout [$reserved_tie getName] loads moved to [$flag getName]"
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

# Route only the changed nets: new guides for them, their old wires taken away. The router
# still moves some neighbours and the clock roots (93 nets on run r11). With the guides taken
# off every other net, it left 112 spacing violations that it could not mend.
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# no cell added, removed, moved or resized
set differences [placement_differences $cells_before [placement_snapshot $block]]
foreach line $differences { puts $line }
puts $report "cells_checked [dict size $cells_before] differences [llength $differences]"
if {[llength $differences]} { error "[llength $differences] cells differ from the start database" }

connect_supplies
check_supplies
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# wire length of each changed net, along the centre lines of its routed segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / $::dbu}]
}
foreach net $changed_nets {
  puts $report [format "wire %s %.1f um" [$net getName] [wire_length $net]]
}

# slack of every changed path on the extracted wires
extract_routed_parasitics
proc path_slack {pin side corner} {
  set paths [find_timing_paths -through $pin -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} { return "unconstrained" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
dict for {change insts} $gates_by_change {
  foreach inst $insts {
    set pin_name [expr {[string match *sdfrbpq* [[$inst getMaster] getName]] ? "D" : [output_pin $inst]}]
    set pin [get_pins [$inst getName]/$pin_name]
    puts $report [format "slack %s %s/%s setup_slow %s hold_fast %s" $change [$inst getName] $pin_name \
      [path_slack $pin max slow] [path_slack $pin min fast]]
  }
}
close $report
report_backend_timing
