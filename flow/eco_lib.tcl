# Steps of a repair round on a routed database, for the ECO (flow/eco.tcl) and the last fixes
# (flow/fix.tcl)

# Each net is known by its pins and where they stand, to count the nets that a repair or
# legalization touched.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Cells that were there before keep their place through legalization.
proc legalize_new_cells {old_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# The incremental global route gives new guides to the changed nets and keeps the others. In a
# timing round the router then routes every net again from its guides. Reading back its own
# wires stopped it at ports and at the SRAMs' off-grid pins (DRT-1010, a non-orthogonal wire it
# had written itself), and with those nets routed again too, a round with about 1,000 changed
# nets left nets open (DRT-0206, run r15) after 20 minutes. An antenna round changes a few nets
# only, as the A1 ECO does: there the changed nets, the port nets and the SRAM nets are routed
# again and every other wire stays, so that the round does not break the rule on new nets, with
# a full route as the fallback if the router stops.
proc macro_net {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc route_changed_nets {before scope} {
  set changed {}
  dict for {name items} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    lappend changed $name
  }
  set changed [lsort $changed]
  puts "nets with new or moved pins: [llength $changed]"
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.rpt
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {$scope eq "changed" && [lsearch -exact -sorted $changed [$net getName]] < 0
        && ![llength [$net getBTerms]] && ![macro_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "nets routed again: $cleared ($scope)"
  set route {detailed_route -output_drc $::stage_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1}
  if {$scope eq "changed"} {
    if {![catch $route message]} return
    puts "route of the changed nets stopped ($message), every net routed again"
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  eval $route
}

# A driver left over its slew or capacitance limit by a long wire, or spending more than
# stage_delay ns on one stage of a failing setup path, gets a strong buffer at its output.
# Repair places its own buffers along the straight line from driver to load, and where that line
# crosses an SRAM it fails (RSZ-0075 "makeBufferedNet failed", run r15): there a nand3_1 drove
# 197 fF of wire routed round a macro row, 2.2 ns of the worst setup path and a slew miss at
# sign-off. Clock nets, macro outputs and ports are left to the tree and to repair. The tool
# appends a number to each buffer and net name given.
#
# Until the round's wires are routed, the new nets carry no parasitics and the long wire reads
# as free, so timing repair would take the buffers out again: they are held through repair, and
# the caller frees the cells returned.
proc buffer_long_drivers {prefix stage_delay} {
  set drivers [dict create]
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} { dict set drivers [get_full_name $driver] $driver }
  }
  set electrical [dict size $drivers]
  if {$stage_delay > 0} {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $::env(ECO_STAGE_PATHS) \
                    -endpoint_path_count 1 -slack_max 0] {
      set points [get_property $path points]
      for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin direction] ne "output"} continue
        set delay [expr {[get_property [lindex $points [expr {$i + 1}]] arrival]
                         - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        if {$delay > $stage_delay} { dict set drivers [get_full_name $pin] $pin }
      }
    }
  }
  set added 0
  dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master getName] eq $::env(ECO_WIRE_BUFFER)} continue
    set iterm [sta::sta_to_db_pin $driver]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} continue
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[catch {insert_buffer -buffer_cell $::env(ECO_WIRE_BUFFER) -net [get_nets -of_objects $driver] \
                  -location $location -buffer_name ${prefix}buf_ -net_name ${prefix}net_} message]} {
      puts "no buffer after $name: $message"
      continue
    }
    incr added
  }
  puts "$prefix: [dict size $drivers] drivers ($electrical over a limit), $added wire buffers added"
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}buf_* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

# Hold repair can leave a few endpoints missing (RSZ-0064), as it did on three SRAM address
# pins in run r28. Each such pin gets a delay cell in front of it, the smallest of the list that
# meets hold at every corner, as long as setup at the pin stays met. The new nets carry no
# parasitics until they are routed.
proc worst_pin_slack {pin side} {
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

proc hold_miss_pins {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend pins [get_full_name $pin]
  }
  return [lsort -unique $pins]
}

# A mend changes the slew on nets that other paths share, so a few passes are made.
proc mend_hold_misses {cells margin {passes 3}} {
  set mended 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [hold_miss_pins $margin]
    if {![llength $pins]} break
    incr mended [mend_hold_pins $pins $cells $margin]
  }
  puts "delay cells added before hold misses: $mended"
}

proc mend_hold_pins {pins cells margin} {
  set mended 0
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    if {[catch {insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                  -buffer_name hold_mend_ -net_name hold_mend_net_} message]} {
      puts "no delay cell before $name: $message"
      continue
    }
    set inst ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set inst [[$other getInst] getName] }
    }
    set kept [lindex $cells 0]
    foreach cell $cells {
      replace_cell $inst $cell
      if {[worst_pin_slack $pin max] < 0} {
        replace_cell $inst $kept
        break
      }
      set kept $cell
      if {[worst_pin_slack $pin min] >= $margin} break
    }
    puts [format "hold mend %s: %s, hold %.3f ns, setup %.3f ns" $name $kept [worst_pin_slack $pin min] \
      [worst_pin_slack $pin max]]
    incr mended
  }
  return $mended
}

# Hold under the target left at any corner on the stage's own extraction stops the flow, with its path.
proc stop_on_hold_misses {file target} {
  set misses 0
  set report [open $file w]
  foreach corner $::flow_corners {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $target]
    incr misses [llength $paths]
    foreach path $paths {
      puts $report [format "%s %s %.3f" $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $report
  foreach corner $::flow_corners {
    report_checks -path_delay min -corner $corner -slack_max $target -group_path_count 20 -endpoint_path_count 1 \
      -digits 3 >> $file
  }
  if {$misses} { error "$misses endpoints stay under $target ns of hold after the fix stage (paths in $file)" }
}
