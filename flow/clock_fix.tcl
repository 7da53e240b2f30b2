# Clock-tree repairs on the routed database, for the last-fix stage (flow/fix.tcl)

# Registers on the paths of the given port interfaces, by instance name
proc port_registers {interfaces} {
  set registers [dict create]
  foreach interface $interfaces {
    set inputs [get_ports -quiet ${interface}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${interface}_* -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat] }
    if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat] }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm CLK] ne "NULL"} { dict set registers [$inst getName] $inst }
    }
  }
  return $registers
}

# Sized leaves and branches slowed the longest branches of the tree, and sign-off holds every
# port register within 0.5 ns of its clock's mean arrival (run r19: 0.578 ns at the slow corner).
# A port register later than the mean by more than the budget gets the buffers on its clock
# path upsized one step at a time, leaf first, until it is within the budget or every buffer
# on the path is at the largest size. Trim delay cells are left as they are.
proc speed_up_late_port_registers {clock interfaces budget sizes} {
  set registers [port_registers $interfaces]
  set resized 0
  for {set round 1} {$round <= 8} {incr round} {
    set mean [mean_arrival $clock]
    set late 0
    dict for {name inst} $registers {
      set pin [get_pins $name/CLK]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6 || $arrival - $mean <= $budget} continue
      incr late
      set net [[$inst findITerm CLK] getNet]
      while {1} {
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match *gcp* $master]} {
          set net [[$driver findITerm CLK] getNet]
          continue
        }
        set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
        if {[lsearch $sizes $master] >= 0 && $next ne "" && ![string match clkdelay_* [$driver getName]]} {
          replace_cell [get_cells [$driver getName]] $next
          incr resized
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    puts [format "%s port registers later than %.3f ns after the mean %.3f ns: %d" $clock $budget $mean $late]
    if {$late == 0} break
  }
  puts "clock buffers upsized for port registers: $resized"
}

# Routed leaf wires come out longer than placement estimates them. A leaf whose sinks see more
# than the limit at the slow corner is upsized one step at a time, so that the clock-pin slew
# keeps its margin to sign-off's limit at the typical corner.
proc upsize_slow_leaves {limit sizes} {
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    set slow 0
    foreach net [clock_leaf_nets] {
      if {[max_sink_slew $net] <= $limit} continue
      incr slow
      set driver [clock_driver $net]
      set next [lindex $sizes [expr {[lsearch $sizes [[$driver getMaster] getName]] + 1}]]
      if {$next eq ""} continue
      replace_cell [get_cells [$driver getName]] $next
      incr resized
    }
    puts [format "leaves with a sink over %.3f ns at the slow corner: %d" $limit $slow]
    if {$slow == 0} break
  }
  puts "leaf buffers upsized for slew: $resized"
}
