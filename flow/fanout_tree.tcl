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

# Every signal net above the threshold that feeds no clock pin and no port, and the nets behind
# the test and reset ports, which reach across the die whatever their load count.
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
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set from_port [expr {[$net getName] in $port_nets}]
  if {[llength [$net getBTerms]] && !$from_port} continue
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match *CLK* [[$iterm getMTerm] getName]]} { set clocked 1 }
  }
  if {!$clocked && ($loads >= $::env(TREE_MIN_LOADS) || ($from_port && $loads > $::env(TREE_FANOUT)))} {
    buffer_tree $net $leaf $upper $::env(TREE_FANOUT)
  }
}
