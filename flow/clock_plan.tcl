# Planned clock trees: every clock pin of a clock reaches its root through the same number of stages

set ::clock_plan_count 0

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items split along the longer side into ceil(n / limit) groups of nearly equal size
# Items split along the longer side into ceil(n / limit) groups of nearly equal size, and
# further in halves while a group spans more than the diameter
proc split_even {items limit {diameter 1e30}} {
  set count [llength $items]
  if {$count == 0} { return {} }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $spread_x + $spread_y <= $diameter)} { return [list $items] }
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set left_groups [expr {$groups / 2}]
  set left_count [expr {int(round(double($count) * $left_groups / $groups))}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  return [concat [split_even [lrange $sorted 0 [expr {$left_count - 1}]] $limit $diameter] \
            [split_even [lrange $sorted $left_count end] $limit $diameter]]
}

# Bands between the macro rows. Rows closer than the gap count as one, bands narrower than it
# are left out, and a pin inside a row's gap belongs to the nearest band. The 5 um seam between
# rows B and C stays a band of its own, so that the registers in their lined-up gap get a
# tap of their own rather than leaves that reach across a row.
proc find_bands {gap} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
  }
  set merged {}
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + $gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set bands {}
  set floor [[$block getCoreArea] yMin]
  foreach row $merged {
    if {[lindex $row 0] > $floor + $gap} { lappend bands [list $floor [lindex $row 0]] }
    set floor [lindex $row 1]
  }
  if {[[$block getCoreArea] yMax] > $floor + $gap} { lappend bands [list $floor [[$block getCoreArea] yMax]] }
  puts "clock bands: [lmap band $bands {format %.0f-%.0f [expr {[lindex $band 0] / 1000.0}] [expr {[lindex $band 1] / 1000.0}]}]"
  set ::clock_plan_bands $bands
}

proc band_of {y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach band $::clock_plan_bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Groups never mix bands: each band's items are split on their own.
proc split_by_band {items limit {diameter 1e30}} {
  set by_band [dict create]
  foreach item $items { dict lappend by_band [band_of [lindex $item 2]] $item }
  set groups {}
  foreach band [lsort -integer [dict keys $by_band]] {
    lappend groups {*}[split_even [dict get $by_band $band] $limit $diameter]
  }
  return $groups
}

# One buffer at the centre of a group, driving the group's pins
proc group_buffer {net group master} {
  set block [ord::get_db_block]
  set index [incr ::clock_plan_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_plan_$index"]
  set branch [odb::dbNet_create $block "clknet_plan_$index"]
  $branch setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $branch
  }
  return [list [$buffer findITerm A] $x $y]
}

# Stages from a net to its clock pins. A clock gate counts as one stage, and its own tree is
# planned first, so that its clock pin joins this net's tree at the level that makes every path
# equally deep. Groups of at most `limit` pins get a buffer each, level by level, until the
# remaining pins fit on the net. A gate drives a single buffer, since its drive is weak, and moves
# beside it: its enable has the whole period, its clock output no margin.
proc plan_clock_net {net limit leaf_master upper_master diameter {top_limit 0}} {
  if {$top_limit == 0} { set top_limit $limit }
  set levels [dict create]
  set top 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set level [expr {[plan_clock_net $gated $limit $leaf_master $upper_master $diameter 1] + 1}]
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} { $inst setLocation {*}[[$load getInst] getLocation] }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      set level 0
    } else {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is neither a register, an SRAM nor a gate"
    }
    dict lappend levels $level [list $iterm {*}[pin_centre $iterm]]
    if {$level > $top} { set top $level }
  }
  set level 0
  set pending [expr {[dict exists $levels 0] ? [dict get $levels 0] : {}}]
  while {$level < $top || [llength $pending] > $top_limit} {
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set next {}
    set groups [expr {$level == 0 ? [split_by_band $pending $limit $diameter] : [split_by_band $pending $limit]}]
    if {[llength $groups] == [llength $pending] && $level >= $top} { set groups [split_even $pending $limit] }
    foreach group $groups {
      lappend next [group_buffer $net $group $master]
    }
    incr level
    if {[dict exists $levels $level]} { lappend next {*}[dict get $levels $level] }
    set pending $next
  }
  return $level
}

# A root buffer under the clock port drives the planned tree.
proc plan_clock_tree {port limit root_master leaf_master upper_master diameter band_gap} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] "clkbuf_plan_${port}_root"]
  set tree_net [odb::dbNet_create $block "clknet_plan_${port}_root"]
  $tree_net setSigType CLOCK
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min([$box yMin], [$core yMax] - 10000)}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $tree_net
  find_bands [expr {$band_gap * 1000}]
  set before $::clock_plan_count
  set depth [plan_clock_net $tree_net $limit $leaf_master $upper_master [expr {$diameter * 1000}]]
  puts "planned tree of $port: [expr {$::clock_plan_count - $before}] buffers, $depth stages below the root buffer"
  return $depth
}

# Clock wires cross the macro rows only through their gaps, so a long branch is measured along
# a path around the macros on a coarse grid and gets repeaters at the spacing along it.
proc route_grid {step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns [expr {[$core xMax] / $step + 1}]
  set rows [expr {[$core yMax] / $step + 1}]
  set blocked [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
  foreach box $boxes {
    for {set i [expr {[$box xMin] / $step}]} {$i <= [$box xMax] / $step} {incr i} {
      for {set j [expr {[$box yMin] / $step}]} {$j <= [$box yMax] / $step} {incr j} {
        dict set blocked $i,$j 1
      }
    }
  }
  return [list $step $columns $rows $blocked]
}

proc grid_path {grid from to} {
  lassign $grid step columns rows blocked
  set start [expr {[lindex $from 0] / $step}],[expr {[lindex $from 1] / $step}]
  set goal [expr {[lindex $to 0] / $step}],[expr {[lindex $to 1] / $step}]
  set came [dict create $start ""]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell eq $goal} break
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      set next $ni,$nj
      if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows || [dict exists $came $next]} continue
      if {[dict exists $blocked $next] && $next ne $goal} continue
      dict set came $next $cell
      lappend queue $next
    }
  }
  if {![dict exists $came $goal]} { return {} }
  set path {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $came $cell]} {
    lassign [split $cell ,] i j
    set path [linsert $path 0 [list [expr {$i * $step + $step / 2}] [expr {$j * $step + $step / 2}]]]
  }
  return $path
}

proc clock_tree_nets {root_net} {
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match *gcp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc repeat_long_branches {port spacing master_name grid} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [expr {$spacing * 1000}]
  set added 0
  set longest 0
  foreach net [clock_tree_nets [$block findNet "clknet_plan_${port}_root"]] {
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set from [inst_centre $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set to [pin_centre $iterm]
      if {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) <= $limit} continue
      set path [grid_path $grid $from $to]
      set length [expr {([llength $path] - 1) * [lindex $grid 0]}]
      if {$length > $longest} { set longest $length }
      set stages [expr {int(ceil(double($length) / $limit)) - 1}]
      if {$stages < 1} continue
      set step [expr {double([llength $path] - 1) / ($stages + 1)}]
      set upstream $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [lindex $path [expr {int(round($stage * $step))}]] x y
        set index [incr ::clock_plan_count]
        set buffer [odb::dbInst_create $block $master "clkbuf_plan_$index"]
        set branch [odb::dbNet_create $block "clknet_plan_$index"]
        $branch setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $branch
        set upstream $branch
        incr added
      }
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  puts [format "repeaters on long branches of %s: %d, longest branch %.0f um routed" $port $added [expr {$longest / 1000.0}]]
}

# Branches that arrive early take buffer stages at their input, at the highest point of the tree
# where the whole branch is early, until every branch is within one stage of the target. On
# global routes each round's new stages are routed before the next round reads the arrivals,
# since unrouted stages read early and the next round would then pad the branch again.
proc branch_lateness {net arrivals} {
  upvar $arrivals late
  set worst -1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set value [branch_lateness [[$inst findITerm X] getNet] late]
    } elseif {[string match *gcp* $master]} {
      set value [branch_lateness [[$inst findITerm GCLK] getNet] late]
    } else {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$value eq "" || abs($value) > 1e6} { set value -1e30 }
    }
    dict set late $iterm $value
    if {$value > $worst} { set worst $value }
  }
  return $worst
}

proc pad_branches {net target threshold master_name padded} {
  upvar $padded count
  upvar late late
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $late $iterm]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
        && ![string match *gcp* $master]} continue
    set gap [expr {$target - [dict get $late $iterm]}]
    if {$gap < -1e20 || $gap > 1e20} continue
    if {$gap >= $threshold} {
      delay_sink $iterm $master_name
      incr count
      continue
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      pad_branches [[$inst findITerm X] getNet] $target $threshold $master_name count
    } elseif {[string match *gcp* $master]} {
      pad_branches [[$inst findITerm GCLK] getNet] $target $threshold $master_name count
    }
  }
}

# Arrival at the given percentile of a clock's pins, and its latest arrival
proc arrival_percentile {port percentile} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $port] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} { lappend values $arrival }
  }
  set values [lsort -real $values]
  return [list [lindex $values [expr {int($percentile / 100.0 * ([llength $values] - 1))}]] [lindex $values end]]
}

# A buffer with a single buffer or gate beside it as its load is a stage that only keeps the
# tree equally deep. On branches later than the target it is taken out, so that the far end of
# the tree sets a lower target for the balancing that follows.
proc depth_stage {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkdelay_* [$inst getName]]} { return 0 }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  set master [[[$load getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match *gcp* $master]} { return 0 }
  lassign [inst_centre $inst] x y
  lassign [inst_centre [$load getInst]] load_x load_y
  return [expr {abs($x - $load_x) + abs($y - $load_y) <= $::clock_depth_stage_reach}]
}
set ::clock_depth_stage_reach 50000

proc bypass_stage {inst} {
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm X] getNet]
  foreach iterm [$downstream getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
}

proc trim_branches {net target threshold removed} {
  upvar $removed count
  upvar late late
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $late $iterm]} continue
    if {[dict get $late $iterm] < $target + $threshold} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[depth_stage $inst]} {
      bypass_stage $inst
      incr count
    } elseif {[string match sg13g2_buf_* $master]} {
      trim_branches [[$inst findITerm X] getNet] $target $threshold count
    } elseif {[string match *gcp* $master]} {
      trim_branches [[$inst findITerm GCLK] getNet] $target $threshold count
    }
  }
}

proc trim_late_branches {port percentile threshold rounds} {
  set root [[ord::get_db_block] findNet "clknet_plan_${port}_root"]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set late [dict create]
    branch_lateness $root late
    lassign [arrival_percentile $port $percentile] target latest
    set count 0
    global_route -start_incremental
    trim_branches $root $target $threshold count
    detailed_placement
    global_route -end_incremental
    puts [format "%s trim round %d: target %.3f ns, latest %.3f ns, %d depth stages taken out" $port $round \
      $target $latest $count]
    if {$count == 0} break
  }
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Upper buffers drive sg13g2_buf_16 for the delay of the late branches. On a branch that is early
# by the margin or more, every upper buffer whose net is short enough for the smaller size takes
# it, which costs less power than the balancing stages that the branch would take otherwise.
proc net_reach {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc downsize_subtree {net small reach resized} {
  upvar $resized count
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      downsize_subtree [[$inst findITerm GCLK] getNet] $small $reach count
      continue
    }
    if {![string match sg13g2_buf_* $master]} continue
    set output [[$inst findITerm X] getNet]
    set upper 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ni {CLK A_CLK}} { set upper 1 }
      if {[$load isInputSignal] && [string match *gcp* [[[$load getInst] getMaster] getName]]} { set upper 1 }
    }
    if {!$upper} continue
    if {$master eq "sg13g2_buf_16" && [string match clkbuf_plan_* [$inst getName]] && [net_reach $output] <= $reach} {
      replace_cell [get_cells [$inst getName]] $small
      incr count
    }
    downsize_subtree $output $small $reach count
  }
}

proc downsize_branches {net target margin small reach resized} {
  upvar $resized count
  upvar late late
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $late $iterm]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match *gcp* $master]} continue
    set output [expr {[string match *gcp* $master] ? [[$inst findITerm GCLK] getNet] : [[$inst findITerm X] getNet]}]
    if {[dict get $late $iterm] <= $target - $margin} {
      if {$master eq "sg13g2_buf_16" && [string match clkbuf_plan_* [$inst getName]] && [net_reach $output] <= $reach} {
        replace_cell [get_cells [$inst getName]] $small
        incr count
      }
      downsize_subtree $output $small $reach count
    } else {
      downsize_branches $output $target $margin $small $reach count
    }
  }
}

proc downsize_early_branches {port percentile margin small reach} {
  set root [[ord::get_db_block] findNet "clknet_plan_${port}_root"]
  estimate_parasitics -global_routing
  set late [dict create]
  branch_lateness $root late
  set target [lindex [arrival_percentile $port $percentile] 0]
  set count 0
  global_route -start_incremental
  downsize_branches $root $target $margin $small [expr {$reach * 1000}] count
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts [format "%s: %d upper buffers on branches %.2f ns or more before the target %.3f ns take %s" $port $count \
    $margin $target $small]
}

proc balance_clock_tree {port percentile threshold master_name rounds leaf_sizes {routed 0}} {
  set root [[ord::get_db_block] findNet "clknet_plan_${port}_root"]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
    set late [dict create]
    branch_lateness $root late
    set target [lindex [arrival_percentile $port $percentile] 0]
    set count 0
    if {$routed} { global_route -start_incremental }
    pad_branches $root $target $threshold $master_name count
    if {$routed} {
      detailed_placement
      global_route -end_incremental
    }
    puts [format "%s balance round %d: target %.3f ns, %d branches take a stage" $port $round $target $count]
    if {$count == 0} break
  }

  # The pins beyond the target are mostly on slow leaves, whose buffer takes the next size up.
  foreach round {1 2} {
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
    set upsized 0
    foreach net [clock_leaf_nets] {
      if {[clock_root $net] ne $port} continue
      set latest -1e30
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6 && $arrival > $latest} { set latest $arrival }
      }
      if {$latest < $target + $threshold / 2} continue
      set driver [clock_driver $net]
      set size [lsearch $leaf_sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size + 1 >= [llength $leaf_sizes]} continue
      replace_cell [get_cells [$driver getName]] [lindex $leaf_sizes [expr {$size + 1}]]
      incr upsized
    }
    if {$routed} {
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental
    }
    puts [format "%s: %d late leaves take a larger buffer" $port $upsized]
  }

  # The global-route estimate leaves the nets that balancing edited on the estimator's list of
  # stale nets, and the next repair stops on that list (EST-0104). Only the placement estimate
  # clears it, so it runs first.
  estimate_parasitics -placement
  if {$routed} { estimate_parasitics -global_routing }
}
