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

# The tree builder balances gated subtrees against the rest with chains of delay buffers
# (delaybuf_*), which it sizes for the tree before the leaves and branches were sized. After the
# sizing some chains delay their subtree too much: in run r21 ten of them stood before the
# combiner queue's head gate, and its port registers (dmp_data) arrived 0.62 ns after the mean
# at the slow corner, where sign-off allows 0.5 ns. A delay buffer is taken out by joining its
# loads to its input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A port register later than its clock's mean arrival by more than the budget has one delay
# buffer taken out of its clock path, or where there is none, the lowest buffer on the path that
# is not at the largest size upsized one step, and again until it is within the budget. Latency
# and mean are sign-off's (midway between early and late, at the slow corner), since the flow's
# own mean of late arrivals read 0.3 ns higher. Trim delay cells of the flow stay as they are,
# and a path changed once in a round is not changed again in that round.
proc speed_up_late_port_registers {clock interfaces budget sizes} {
  set registers [port_registers $interfaces]
  # The trunk, from the port to the first branching, delays every register alike.
  set trunk [dict create]
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    dict set trunk [$inst getName] 1
    set net [[$inst findITerm X] getNet]
  }
  set resized 0
  set removed 0
  for {set round 1} {$round <= 12} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set late 0
    set worst 0
    set changed [dict create]
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $registers [$inst getName]] || ![dict exists $corners slow]} continue
      set distance [expr {([dict get $corners slow] - $mean) * 1e9}]
      set worst [expr {max($worst, $distance)}]
      if {$distance <= $budget} continue
      incr late
      set delay ""
      set upsize ""
      set shared 0
      set net [[$inst findITerm CLK] getNet]
      while {1} {
        set driver [clock_driver $net]
        if {$driver eq "" || [dict exists $trunk [$driver getName]]} break
        if {[dict exists $changed [$driver getName]]} { set shared 1 }
        set master [[$driver getMaster] getName]
        if {[string match *gcp* $master]} {
          set net [[$driver findITerm CLK] getNet]
          continue
        }
        if {[string match delaybuf_* [$driver getName]]} {
          if {$delay eq ""} { set delay $driver }
        } elseif {$upsize eq "" && ![string match clkdelay_* [$driver getName]]} {
          set position [lsearch $sizes $master]
          if {$position >= 0 && $position < [llength $sizes] - 1} { set upsize $driver }
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$shared} continue
      if {$delay ne ""} {
        set input [[$delay findITerm A] getNet]
        foreach iterm [$input getITerms] { dict set changed [[$iterm getInst] getName] 1 }
        bypass_buffer $delay
        incr removed
      } elseif {$upsize ne ""} {
        dict set changed [$upsize getName] 1
        set master [[$upsize getMaster] getName]
        replace_cell [get_cells [$upsize getName]] [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
        incr resized
      }
    }
    puts [format "%s port registers over %.3f ns after the mean %.3f ns: %d, worst %.3f ns" $clock $budget \
      [expr {$mean * 1e9}] $late $worst]
    if {$late == 0} break
  }
  puts "for port registers: $removed delay buffers taken out, $resized clock buffers upsized"
}

# Routed leaf wires come out longer than placement estimates them. A leaf whose sinks see more
# than the limit at the slow corner is upsized one step at a time, so that the clock-pin slew
# keeps its margin to sign-off's limit at the typical corner (run r21: 152 ps against 150).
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
