# Buffer trees for the nets with thousands of loads: resets, scan_en and test_mode

# The loads are split in halves along the longer side until eight or fewer are left, each group
# gets a buffer at its centre, and the buffers are grouped the same way up to the driver. Left to
# electrical repair, these nets became chains of small buffers several nanoseconds long.
proc split_group {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_group [lrange $sorted $half end] $limit]]
}

proc buffer_tree {net leaf_master upper_master limit} {
  set block [ord::get_db_block]
  set name [$net getName]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set level 0
  set master $leaf_master
  set count 0
  while {[llength $items] > $limit} {
    set next {}
    set index 0
    foreach group [split_group $items $limit] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      # The buffer and its net need different names, or the written netlist declares one twice.
      set buffer [odb::dbInst_create $block $master "${name}_tree_buffer_${level}_$index"]
      set branch [odb::dbNet_create $block "${name}_tree_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set items $next
    set master $upper_master
    incr level
  }
  puts "buffer tree on $name: $count buffers in $level levels"
}

# Buffers already on a net's loads, added by timing-driven placement as strings of small
# buffers, come off before the tree is built.
proc buffer_cone {net} {
  set buffers {}
  set loads 0
  set clocked 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
          && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
        lappend buffers [$inst getName]
        lappend pending [$output getNet]
        continue
      }
      incr loads
      if {[string match *CLK* [[$iterm getMTerm] getName]]} { set clocked 1 }
    }
  }
  return [list $buffers $loads $clocked]
}

# The driver of a reset tree, with the registers and gates just ahead of it (the synchronizer and
# its test bypass), moves to the centre of the loads, so that the tree starts there.
proc move_driver_to_loads {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$driver eq "" || $count == 0} return
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set moved [list $driver]
  set pending [list [list $driver 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] inst depth
    set pending [lrange $pending 1 end]
    if {$depth >= 3} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} continue
      set input [$iterm getNet]
      if {[$input getSigType] ne "SIGNAL" || [llength [$input getBTerms]]} continue
      if {[llength [$input getITerms]] > 4} continue
      foreach other [$input getITerms] {
        if {![$other isOutputSignal]} continue
        set source [$other getInst]
        if {$source in $moved || [[$source getMaster] isBlock]} continue
        lappend moved $source
        lappend pending [list $source [expr {$depth + 1}]]
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
  }
  puts [format "%d cells ahead of %s moved to the centre of its loads (%.0f, %.0f um)" [llength $moved] \
    [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc reset_net {net} {
  set resets 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
  }
  return [expr {$loads && $resets * 10 >= $loads * 9}]
}

# Every signal net whose loads, through buffers, reach the threshold and that feeds no clock pin
# and no port, and the nets behind the test and reset ports, which reach across the die whatever
# their load count.
set block [ord::get_db_block]
set leaf [[ord::get_db] findMaster $::env(TREE_LEAF_BUFFER)]
set upper [[ord::get_db] findMaster $::env(TREE_UPPER_BUFFER)]
set port_nets {}
foreach port $::env(TREE_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
    set net [[[$first getInst] findITerm X] getNet]
  }
  lappend port_nets [$net getName]
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set from_port [expr {[$net getName] in $port_nets}]
  if {[llength [$net getBTerms]] && !$from_port} continue
  set driver_is_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set driver_is_buffer 1
    }
  }
  if {$driver_is_buffer && !$from_port} continue
  lassign [buffer_cone $net] buffers loads clocked
  if {$clocked} continue
  if {$loads >= $::env(TREE_MIN_LOADS) || ($from_port && $loads > $::env(TREE_FANOUT))} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { set source [lindex [$net getBTerms] 0] }
    lappend tree_nets [list $source $buffers $from_port]
  }
}

# The net is found again from its source pin, since removing buffers can merge it into another.
foreach item $tree_nets {
  lassign $item source buffers from_port
  if {[llength $buffers]} {
    puts "[llength $buffers] buffers removed ahead of the tree on [[$source getNet] getName]"
    remove_buffers {*}$buffers
  }
  set net [$source getNet]
  if {!$from_port && [reset_net $net]} { move_driver_to_loads $net }
  buffer_tree $net $leaf $upper $::env(TREE_FANOUT)
}
