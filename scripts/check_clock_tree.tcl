# Clock insertion and skew of a layout at one corner, by clock, unit and port interface
source flow/common.tcl
set corner $::env(CLOCK_CHECK_CORNER)
set report_file $::env(CLOCK_CHECK_REPORT)
set lines {}
set failures 0

proc add_line {verdict figure clock name value budget detail} {
  if {$verdict eq "FAIL"} { incr ::failures }
  lappend ::lines [format "%-4s  %-13s %-8s %-28s %8s %8s  %s" $verdict $figure $clock $name $value $budget $detail]
}

proc judge {figure clock name value budget detail} {
  set verdict [expr {$value <= $budget ? "PASS" : "FAIL"}]
  add_line $verdict $figure $clock $name [format %.3f $value] [format %.3f $budget] $detail
}

proc finish {} {
  set heading [format "%-4s  %-13s %-8s %-28s %8s %8s  %s" verdict figure clock "unit or port" ns budget detail]
  set lines [linsert $::lines 0 $::title $heading]
  lappend lines "clock tree at the $::corner corner: [expr {$::failures ? "FAIL in $::failures lines" : "PASS"}]"
  set report [open $::report_file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

# one corner per session
foreach lib $::env(CLOCK_CHECK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_CHECK_ODB)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_CHECK_SDC) { read_sdc $sdc }

# parasitics
if {$::env(CLOCK_CHECK_PARASITICS) eq "placement"} {
  set_wire_parasitics
  estimate_parasitics -placement
  set title "clock tree of $::env(CLOCK_CHECK_ODB), $corner corner, placement estimate of the parasitics"
} else {
  # as sign-off extracts: nominal resistance with fixed cut resistances, capacitance by corner
  foreach item $::env(EXTRACT_CUT_RES) {
    lassign [split $item :] layer ohms
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set factor $::env(CLOCK_CHECK_C_FACTOR)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set spef [file rootname $report_file].spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    set title "clock tree of $::env(CLOCK_CHECK_ODB), $corner corner"
    add_line FAIL parasitics - - - - "nothing extracted, the database is not routed"
    finish
  }
  read_spef $spef
  file delete $spef
  set title "clock tree of $::env(CLOCK_CHECK_ODB), $corner corner, extracted parasitics with C times $factor"
}

# unit of a sink
set array_patterns {}
foreach array $::env(CLOCK_UNIT_ARRAYS) {
  lappend array_patterns "^([string map {. \\. [ \\[ ] \\]} $array]\\\[\[0-9\]+\\\])\\."
}
proc unit_of {name} {
  foreach pattern $::array_patterns {
    if {[regexp $pattern $name -> unit]} { return $unit }
  }
  if {[string match spare_* $name]} { return spare }
  if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
  return ""
}

# Synthesis names a register after the top-level wire that it drives, without its unit. Such a
# register goes to the unit whose registers start most paths into its D input, or failing that,
# end most paths from its output.
proc unit_by_paths {inst} {
  set votes [dict create]
  set data [get_pins -of_objects $inst -filter "name == D"]
  if {[llength $data]} {
    foreach start [get_fanin -to $data -startpoints_only -only_cells -flat] {
      set unit [unit_of [get_full_name $start]]
      if {$unit ni {"" spare}} { dict incr votes $unit }
    }
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {![dict size $votes] && [llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
      set unit [unit_of [get_full_name $end]]
      if {$unit ni {"" spare}} { dict incr votes $unit }
    }
  }
  set best top
  set best_count 0
  dict for {unit count} $votes {
    if {$count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  return $best
}

# A clock pin held by a tie cell, such as an SRAM's BIST clock, is no sink.
proc tied {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { return 0 }
    }
    return 1
  }
  return 0
}

# Sinks are register and SRAM clock pins. Skew and insertion take the late rising arrival at
# each pin. The mean and the port registers take the arrival midway between early and late, as
# at_mean_arrival in the constraints does.
set clocks $::env(CLOCK_CHECK_CLOCKS)
set sink_pins {}
set clocked {}
set sink_arrival {}
set sink_lines {}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set unreadable 0
foreach clock $clocks {
  set arrivals($clock) {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
    if {[tied $pin]} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    dict set clocked $name 1
    lappend sink_pins $pin
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || abs($arrival) >= 1e6 || $early eq "" || abs($early) >= 1e6} {
      incr unreadable
      if {$unreadable <= 10} { add_line FAIL arrival $clock [get_full_name $pin] - - "no arrival, the clock does not reach it" }
      continue
    }
    set unit [unit_of $name]
    if {$unit eq ""} { set unit [unit_by_paths $inst] }
    set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    lappend arrivals($clock) [list $arrival $unit $macro $name $x $y]
    dict set sink_arrival $name [list $clock [expr {($early + $arrival) / 2}]]
  }
  if {![llength $arrivals($clock)]} {
    add_line FAIL sinks $clock - - - "no register or SRAM clock pin with an arrival"
  }
}
if {$unreadable > 10} { add_line FAIL arrival - - - - "[expr {$unreadable - 10}] more clock pins without an arrival" }

# registers that no clock reaches
set unclocked 0
foreach inst [all_registers -edge_triggered] {
  if {[dict exists $clocked [get_full_name $inst]]} continue
  incr unclocked
  if {$unclocked <= 10} { add_line FAIL sinks - [get_full_name $inst] - - "register without a clock" }
}
if {$unclocked > 10} { add_line FAIL sinks - - - - "[expr {$unclocked - 10}] more registers without a clock" }

# A spare flop has only scan links until an ECO connects it, so for the skew inside one unit it
# counts in the unit of the nearest register that is neither spare nor SRAM, by Manhattan
# distance between cell centres.
foreach clock $clocks {
  set anchors {}
  foreach item $arrivals($clock) {
    lassign $item arrival unit macro name x y
    if {$unit ne "spare" && !$macro} { lappend anchors [list $x $y $unit] }
  }
  set placed {}
  foreach item $arrivals($clock) {
    lassign $item arrival unit macro name x y
    if {$unit ne "spare"} {
      lappend item 0 0
    } elseif {![llength $anchors]} {
      lappend item 1 -1
    } else {
      set nearest ""
      set best 1e30
      foreach anchor $anchors {
        lassign $anchor ax ay anchor_unit
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $anchor_unit
        }
      }
      lset item 1 $nearest
      lappend item 1 $best
    }
    lappend placed $item
  }
  set arrivals($clock) $placed
}
foreach clock $clocks {
  foreach item $arrivals($clock) {
    lassign $item arrival unit macro name x y spare distance
    lappend sink_lines [format "%s %.3f %s %s %.1f %.1f %s" $clock $arrival $unit $name $x $y \
      [expr {$spare ? [format "spare %.1f" $distance] : "-"}]]
  }
}

# Every net of the tree must carry parasitics. The tree is traced up from each sink through the
# clock pin of a gate and the input of a buffer or inverter, to the clock port.
set tree_nets [dict create]
set pending {}
foreach pin $sink_pins { lappend pending [[sta::sta_to_db_pin $pin] getNet] }
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  set net_name [string map {\\ ""} [$net getName]]
  if {[dict exists $tree_nets $net_name]} continue
  dict set tree_nets $net_name {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    dict set tree_nets $net_name [string map {\\ ""} "[$driver getName]/[[$iterm getMTerm] getName]"]
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      lappend pending [$clock_input getNet]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { lappend pending [$input getNet] }
    }
  }
  foreach bterm [$net getBTerms] { dict set tree_nets $net_name [$bterm getName] }
}
# The report lists each driver without parasitics, or with some of its loads missing, on a line
# of its own indented by one space.
sta::with_output_to_variable unannotated_report { report_parasitic_annotation -report_unannotated }
set unannotated_drivers {}
foreach line [split $unannotated_report \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} { dict set unannotated_drivers [string map {\\ ""} $driver] 1 }
}
set bare {}
dict for {net driver} $tree_nets {
  if {[dict exists $unannotated_drivers $driver]} { lappend bare $net }
}
if {![regexp {Found \d+ unannotated drivers} $unannotated_report]} {
  add_line FAIL parasitics - - - - "the annotation report cannot be read"
} elseif {[llength $bare]} {
  add_line FAIL parasitics - - - - "[llength $bare] of [dict size $tree_nets] clock nets without parasitics: [lrange [lsort $bare] 0 9]"
} else {
  add_line PASS parasitics - - - - "all [dict size $tree_nets] clock nets annotated"
}

# insertion and skew per clock and unit
set skew_budget $::env(CLOCK_SKEW_BUDGET)
set unit_budget $::env(CLOCK_UNIT_SKEW_BUDGET)
set insertion_budget $::env(CLOCK_INSERTION_BUDGET)
proc summary {items} {
  set times [lmap item $items { lindex $item 0 }]
  set macros [tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]]
  set spares [tcl::mathop::+ {*}[lmap item $items { lindex $item 6 }]]
  set min [tcl::mathfunc::min {*}$times]
  set max [tcl::mathfunc::max {*}$times]
  return [list $min $max [format "%d sinks (%d SRAM, %d spare), late arrival %.3f to %.3f" \
    [llength $times] $macros $spares $min $max]]
}
foreach clock $clocks {
  if {![llength $arrivals($clock)]} continue
  lassign [summary $arrivals($clock)] min max detail
  judge insertion $clock all $max $insertion_budget $detail
  judge skew $clock all [expr {$max - $min}] $skew_budget $detail

  set units [dict create]
  foreach item $arrivals($clock) { dict lappend units [lindex $item 1] $item }
  foreach unit [lsort [dict keys $units]] {
    lassign [summary [dict get $units $unit]] min max detail
    judge unit_skew $clock $unit [expr {$max - $min}] $unit_budget $detail
  }
}

# Mean arrival over the registers, SRAMs left out, each midway between early and late. The
# constraints' mean_clock_arrival must read the same, or the port budgets count from another
# mean than the one checked here.
set mean_tolerance 0.001
foreach clock $clocks {
  set times {}
  foreach item $arrivals($clock) {
    lassign $item arrival unit macro name
    if {!$macro} { lappend times [lindex [dict get $sink_arrival $name] 1] }
  }
  if {![llength $times]} continue
  set register_mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set constraints_mean [mean_clock_arrival $clock]
  set difference [expr {abs($register_mean($clock) - $constraints_mean)}]
  add_line [expr {$difference <= $mean_tolerance ? "PASS" : "FAIL"}] mean $clock all \
    [format %.3f $register_mean($clock)] - [format "%d registers, midway between early and late; mean_clock_arrival %.4f" \
      [llength $times] $constraints_mean]
}

# port registers against the mean of their clock's registers
set port_budget $::env(CLOCK_PORT_SPREAD_BUDGET)
foreach interface $::env(CLOCK_CHECK_PORTS) {
  set ports [get_ports -quiet ${interface}_*]
  if {![llength $ports]} {
    add_line FAIL port_distance - $interface - - "no port ${interface}_*"
    continue
  }
  set cells {}
  set inputs [get_ports -quiet ${interface}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${interface}_* -filter "direction == output"]
  if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat] }
  if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat] }
  set by_clock [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $sink_arrival $name]} continue
    lassign [dict get $sink_arrival $name] clock arrival
    dict set by_clock $clock $name $arrival
  }
  if {![dict size $by_clock]} {
    add_line FAIL port_distance - $interface - - "no register on a path of ${interface}_*"
    continue
  }
  dict for {clock registers} $by_clock {
    set times [dict values $registers]
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    set mean $register_mean($clock)
    set distance [expr {max($max - $mean, $mean - $min)}]
    judge port_distance $clock $interface $distance $port_budget \
      [format "%d registers, arrival %.3f to %.3f (spread %.3f), clock's mean %.3f" \
        [dict size $registers] $min $max [expr {$max - $min}] $mean]
  }
}

# every sink with its arrival and place, for the tree's designer
if {[info exists ::env(CLOCK_CHECK_SINKS)]} {
  set listing [open $::env(CLOCK_CHECK_SINKS) w]
  puts $listing "clock arrival_ns unit sink x_um y_um spare_distance_um"
  puts $listing [join $sink_lines \n]
  close $listing
}

# earliest and latest sinks
foreach clock $clocks {
  set sorted [lsort -real -index 0 $arrivals($clock)]
  foreach item [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    lassign $item arrival unit macro name
    add_line info sink $clock $unit [format %.3f $arrival] - $name
  }
}

finish
