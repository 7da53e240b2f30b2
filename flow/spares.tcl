# Spare groups on a staggered grid, so that every place where a cell can stand has a complete group nearby
source flow/common.tcl
load_stage pdn
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set sample $::env(SPARE_SAMPLE)

set masters {}
set group_width 0
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  lappend masters $master
  incr group_width [$master getWidth]
}

# Where a cell can stand: every row left after the macro halos and the keep-out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# The spare flop clocks on clk_core and resets with the core registers, whose reset net drives
# the most reset pins until placement buffers it.
set clock_net [[$block findBTerm clk_core] getNet]
set reset_loads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict incr reset_loads [[$pin getNet] getName]
}
set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] 0]
set reset_net [$block findNet $reset_name]
puts "spare flops on clock [$clock_net getName] and reset $reset_name"

# A group fills one run of sites in one row. Its position is the centre of that run.
set taken {}
proc free_run {row_index x_low} {
  global taken group_width
  if {![dict exists $taken $row_index]} { return 1 }
  foreach used [dict get $taken $row_index] {
    if {$x_low < [lindex $used 1] && [lindex $used 0] < $x_low + $group_width + $::env(SPARE_END_ROOM) * [lindex $::rows 0 5]} { return 0 }
  }
  return 1
}
proc find_spot {x y} {
  global rows group_width dbu
  set best {}
  set best_distance 1e30
  set index 0
  foreach row $rows {
    lassign $row x0 x1 y0 y1 orient site_width
    set x1 [expr {$x1 - $::env(SPARE_END_ROOM) * $site_width}]
    set row_centre [expr {($y0 + $y1) / 2.0}]
    set dy [expr {abs($row_centre - $y)}]
    if {$dy < $best_distance && $x1 - $x0 >= $group_width} {
      foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
        set want [expr {$x - $group_width / 2.0 + $step * $group_width}]
        set want [expr {max($x0, min($x1 - $group_width, $want))}]
        set x_low [expr {$x0 + int(($want - $x0) / $site_width) * $site_width}]
        if {![free_run $index $x_low]} continue
        set distance [expr {hypot($x_low + $group_width / 2.0 - $x, $row_centre - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $x_low]
        }
        break
      }
    }
    incr index
  }
  return $best
}

set groups {}
set buckets {}
set bucket_size [expr {$reach * $dbu}]
proc add_group {spot} {
  global rows block masters taken groups clock_net reset_net group_width
  lassign $spot index x_low
  lassign [lindex $rows $index] x0 x1 y0 y1 orient site_width
  set number [llength $groups]
  set tie_net [odb::dbNet_create $block spare_${number}_tie]
  set x $x_low
  foreach master $masters {
    set kind [string map {sg13g2_ ""} [$master getName]]
    set inst [odb::dbInst_create $block $master spare_${number}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "tielo"} { $iterm connect $tie_net }
        continue
      }
      switch $pin {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset_net }
        SCD - SCE { }
        default { $iterm connect $tie_net }
      }
    }
  }
  dict lappend taken $index [list $x_low [expr {$x_low + $group_width + $::env(SPARE_END_ROOM) * $site_width}]]
  set centre [list [expr {$x_low + $group_width / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  lappend groups $centre
  global buckets bucket_size
  dict lappend buckets [expr {int(floor([lindex $centre 0] / $bucket_size))}],[expr {int(floor([lindex $centre 1] / $bucket_size))}] $centre
}

# Staggered grid, a little inside the reach so that the sampling cannot hide a gap. A grid point
# over a macro or a halo gets no group of its own, and the gaps it leaves are filled below.
set core [$block getCoreArea]
set radius [expr {($reach - $sample / 2.0) * $dbu}]
set step_x [expr {sqrt(3.0) * $radius}]
set step_y [expr {1.5 * $radius}]
set line 0
for {set y [expr {[$core yMin] + $radius / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $step_y}]} {
  set shift [expr {($line % 2) * $step_x / 2.0}]
  for {set x [expr {[$core xMin] + $shift}]} {$x < [$core xMax] + $step_x / 2.0} {set x [expr {$x + $step_x}]} {
    set spot [find_spot $x $y]
    if {$spot eq ""} continue
    lassign [lindex $rows [lindex $spot 0]] x0 x1 y0 y1
    set centre_x [expr {[lindex $spot 1] + $group_width / 2.0}]
    if {hypot($centre_x - $x, ($y0 + $y1) / 2.0 - $y) < $radius / 3.0} { add_group $spot }
  }
  incr line
}
set lattice_groups [llength $groups]

# samples over the rows, then a group for every sample still out of reach
proc standing_samples {} {
  global rows sample dbu
  set points {}
  set step [expr {$sample * $dbu}]
  foreach row $rows {
    lassign $row x0 x1 y0 y1
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $step}]} {
      lappend points [list $x [expr {($y0 + $y1) / 2.0}]]
    }
    lappend points [list $x1 [expr {($y0 + $y1) / 2.0}]]
  }
  return $points
}
# Groups are kept in buckets of the reach, so a sample looks at its own bucket and the eight around it.
proc nearest_group {point} {
  global buckets bucket_size
  lassign $point px py
  set bx [expr {int(floor($px / $bucket_size))}]
  set by [expr {int(floor($py / $bucket_size))}]
  set best 1e30
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      if {![dict exists $buckets [expr {$bx + $i}],[expr {$by + $j}]]} continue
      foreach group [dict get $buckets [expr {$bx + $i}],[expr {$by + $j}]] {
        set distance [expr {hypot([lindex $group 0] - $px, [lindex $group 1] - $py)}]
        if {$distance < $best} { set best $distance }
      }
    }
  }
  return $best
}
set points [standing_samples]
set limit [expr {($reach - $sample / 2.0) * $dbu}]
set added 1
while {$added} {
  set added 0
  set open_points [lmap point $points {expr {[nearest_group $point] > $limit ? [list $point] : [continue]}}]
  foreach point $open_points {
    if {[nearest_group [lindex $point 0]] > $limit} {
      # Aim at the middle of the uncovered samples around this one, so one group closes more of the gap.
      lassign [lindex $point 0] px py
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other $open_points {
        lassign [lindex $other 0] ox oy
        if {hypot($ox - $px, $oy - $py) <= $limit && [nearest_group [lindex $other 0]] > $limit} {
          set sum_x [expr {$sum_x + $ox}]
          set sum_y [expr {$sum_y + $oy}]
          incr count
        }
      }
      set spot [find_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      if {$spot eq ""} { error "no room for a spare group near $point" }
      add_group $spot
      incr added
    }
  }
}
set worst 0.0
foreach point $points { set worst [expr {max($worst, [nearest_group $point])}] }

# share of the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set group_area [expr {$group_width * double([[lindex $masters 0] getHeight])}]
set spare_area [expr {[llength $groups] * $group_area}]
set share [expr {100.0 * $spare_area / $cell_area}]
set report [open $stage_dir/spares.rpt w]
puts $report "groups [llength $groups]"
puts $report "lattice_groups $lattice_groups"
puts $report [format "group_area_um2 %.2f" [expr {$group_area / $dbu / $dbu}]]
puts $report [format "spare_area_um2 %.1f" [expr {$spare_area / $dbu / $dbu}]]
puts $report [format "share_pct %.2f" $share]
puts $report [format "worst_distance_um %.2f" [expr {$worst / $dbu}]]
puts $report "samples [llength $points]"
close $report
puts [format "spare groups: %d (%d on the grid), share %.2f%% of cell area, farthest sample %.1f um" \
  [llength $groups] $lattice_groups $share [expr {$worst / $dbu}]]

connect_supplies
check_supplies
save_stage spares
