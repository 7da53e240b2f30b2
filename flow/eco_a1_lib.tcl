# Procedures and state shared by the two passes of revision A1's ECO (flow/eco_a1.tcl, which
# makes the changes, and flow/eco_a1_hold.tcl, which moves loads under the hold margin behind
# free A1 delay cells). Sourced once the database is read, with block and dbu set.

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


# The A1 cells (spare_a1_<kind>_<n>). The spare groups (spare_<n>_<kind>) stay untouched, so
# that A1 keeps the coverage that A0 has.
set cluster [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_a1_(.+)_(\d+)$} [$inst getName] -> kind number]} {
    dict set cluster $kind $number $inst
  }
}
puts "A1 cluster: [join [lmap kind [dict keys $cluster] {string cat [dict size [dict get $cluster $kind]] " " $kind}] ", "]"

# A spare is free while every logic input sits on a spare tie net.
proc spare_free {inst} {
  if {[dict exists $::used [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    if {[$iterm getNet] eq "NULL" || ![regexp {^spare_(\d+_tie|a1_tie_\d+)$} [[$iterm getNet] getName]]} { return 0 }
  }
  return 1
}
proc cluster_cell {kind number} {
  if {![dict exists $::cluster $kind $number]} { return "" }
  set inst [dict get $::cluster $kind $number]
  return [expr {[spare_free $inst] ? $inst : ""}]
}
proc required_cell {kind number} {
  set inst [cluster_cell $kind $number]
  if {$inst eq ""} { error "no free A1 cell spare_a1_${kind}_$number" }
  return $inst
}

# wire length of a net, along the centre lines of its routed segments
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

# changed nets, each with its A0 wire measured before its first edit
set changed_nets {}
set wire_before [dict create]
proc changed {net} {
  if {![dict exists $::wire_before [$net getName]]} { dict set ::wire_before [$net getName] [wire_length $net] }
  lappend ::changed_nets $net
}

# Moves one pin to another net. Spare gates are dont_touch from placement on, so the flag is
# lifted for the edit and set again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    changed [$iterm getNet]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    changed $net
    $iterm connect $net
  }
  $inst setDoNotTouch $touch
}

# A spare takes its inputs from the nets given and drives its output net.
set gates_by_change [dict create]
proc take_spare {change inst inputs output point} {
  dict set ::used [$inst getName] $change
  dict lappend ::gates_by_change $change $inst
  foreach {pin net} [concat $inputs [list [output_pin $inst] $output]] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} { reconnect $iterm $net }
  }
  set line [format "spare %s %s for %s at %.1f um: %s" [$inst getName] [[$inst getMaster] getName] $change \
    [distance_um $point [centre $inst]] [join [lmap {pin net} $inputs {string cat $pin "=" [$net getName]}] " "]]
  puts $line
  puts $::report $line
  return $inst
}

proc create_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}


# The router's repair passes can move untouched nets beside the changed ones, and such a net
# can break an antenna rule (run r23's second A1 build: one engine register's D net at 516 on
# Metal3). A metal-only revision has no diode to add, so each round gives the nets over the
# ratio jumpers to a higher layer in their global routes, destroys their wires and routes them
# again, up to A1_ANTENNA_ROUNDS rounds. A net still over the ratio shows at sign-off.
proc antenna_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend names [string map {\\ ""} $name] }
  }
  close $file
  return $names
}
proc antenna_rounds {tag} {
  set block $::block
  set stage_dir $::stage_dir
  set report $::report
  for {set round 1} {$round <= $::env(A1_ANTENNA_ROUNDS)} {incr round} {
    set antennas [check_antennas -report_file $stage_dir/antenna${tag}_$round.rpt]
    set names [antenna_nets $stage_dir/antenna${tag}_$round.rpt]
    set line "antenna round $round: $antennas nets over the ratio: [join $names { }]"
    puts $line
    puts $report $line
    if {[llength $names] != $antennas} { error "the antenna report lists [llength $names] nets, check_antennas counted $antennas" }
    if {$antennas == 0} break
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_CELL) -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_antenna${tag}_$round.rpt
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "no net $name" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  }
  if {$round > $::env(A1_ANTENNA_ROUNDS)} {
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts $report "after $::env(A1_ANTENNA_ROUNDS) antenna rounds: $antennas nets over the ratio"
  }
}

proc write_outputs {} {
  connect_supplies
  check_supplies
  write_db $::stage_dir/final.odb
  write_def $::stage_dir/final.def
  write_verilog $::stage_dir/final.v
}

# Hold on the loads of the changed nets. A load that stays on a changed net keeps its A0 clock
# but can lose the wire that delayed its data: in run r35's A1 the scan link from
# u_combiner.scale_product_1[14] into spare_85_sdfrbpq_1 lost 0.111 ns once the multiplexer
# load moved off the net, and missed hold by 0.004 ns at sign-off. The worst hold slack at a pin
# over the session's corners, the loads under a margin, and the free A1 delay cell nearest to a
# point.
proc pin_hold {pin} {
  set worst 1e9
  foreach corner $::flow_corners {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1]
    if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
  }
  return $worst
}
proc short_hold_loads {nets margin} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slack [pin_hold [get_pins $name]]
      if {$slack < $margin} { lappend loads [list $iterm $name $slack] }
    }
  }
  return $loads
}
proc nearest_free_delay {point} {
  set best ""
  set best_distance 1e18
  if {![dict exists $::cluster dlygate4sd3]} { return "" }
  dict for {number inst} [dict get $::cluster dlygate4sd3] {
    if {![spare_free $inst]} continue
    set distance [distance_um $point [centre $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# worst slack of the paths through a pin at one corner
proc path_slack {pin side corner} {
  set paths [find_timing_paths -through $pin -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} { return "unconstrained" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
