# Spare groups laid out band by band, so that every place where a cell can stand has a complete group nearby
source flow/common.tcl
load_stage pdn
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set limit [expr {($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $dbu}]
set sample_step [expr {$::env(SPARE_SAMPLE) * $dbu}]

# A group is measured at the mean of its cells' centres, which lies well west of the middle of
# its run because the flop at the east end is wider than the five gates together.
set masters {}
set group_width 0
set centre_sum 0.0
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  lappend masters $master
  set centre_sum [expr {$centre_sum + $group_width + [$master getWidth] / 2.0}]
  incr group_width [$master getWidth]
}
set centre_offset [expr {$centre_sum / [llength $masters]}]

# where a cell can stand
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set site_width [lindex $rows 0 5]
set end_room [expr {$::env(SPARE_END_ROOM) * $site_width}]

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

# Samples on every row's midline, as the floorplan check takes them.
set samples {}
foreach row $rows {
  lassign $row x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x $x0} {$x <= $x1} {incr x $sample_step} {
    lappend samples [list $x $y]
  }
}

# Groups are planned first and kept in buckets of the reach, so that a point looks at its own
# bucket and the eight around it.
set plan {}
set buckets {}
set taken {}
proc bucket_of {x y} {
  return [expr {int(floor($x / $::reach))}],[expr {int(floor($y / $::reach))}]
}
proc nearest_group {x y} {
  lassign [split [bucket_of $x $y] ,] bx by
  set best 1e30
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![dict exists $::buckets $key]} continue
      foreach number [dict get $::buckets $key] {
        lassign [dict get $::plan $number] index x_low gx gy
        set best [expr {min($best, hypot($gx - $x, $gy - $y))}]
      }
    }
  }
  return $best
}
proc free_run {index x_low} {
  if {![dict exists $::taken $index]} { return 1 }
  foreach used [dict get $::taken $index] {
    if {$x_low < [lindex $used 1] && [lindex $used 0] < $x_low + $::group_width + $::end_room} { return 0 }
  }
  return 1
}

# A group fills one run of sites in one row, as near to (x, y) as the row and its neighbours allow.
proc find_spot {x y} {
  set best {}
  set best_distance 1e30
  set index -1
  foreach row $::rows {
    incr index
    lassign $row x0 x1 y0 y1 orient site_width
    set x1 [expr {$x1 - $::end_room}]
    set row_centre [expr {($y0 + $y1) / 2.0}]
    set dy [expr {abs($row_centre - $y)}]
    if {$dy >= $best_distance || $x1 - $x0 < $::group_width} continue
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
      set want [expr {$x - $::centre_offset + $step * $::group_width}]
      set want [expr {max($x0, min($x1 - $::group_width, $want))}]
      set x_low [expr {$x0 + int(($want - $x0) / $site_width) * $site_width}]
      if {![free_run $index $x_low]} continue
      set distance [expr {hypot($x_low + $::centre_offset - $x, $row_centre - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $x_low]
      }
      break
    }
  }
  return $best
}

# Open samples are kept in the same buckets.
set open_samples {}
foreach point $samples { dict lappend open_samples [bucket_of {*}$point] $point }
set group_count 0
proc plan_group {spot} {
  lassign $spot index x_low
  lassign [lindex $::rows $index] x0 x1 y0 y1
  set gx [expr {$x_low + $::centre_offset}]
  set gy [expr {($y0 + $y1) / 2.0}]
  dict set ::plan $::group_count [list $index $x_low $gx $gy]
  dict lappend ::buckets [bucket_of $gx $gy] $::group_count
  incr ::group_count
  dict lappend ::taken $index [list $x_low [expr {$x_low + $::group_width + $::end_room}]]
  lassign [split [bucket_of $gx $gy] ,] bx by
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![dict exists $::open_samples $key]} continue
      set still {}
      foreach point [dict get $::open_samples $key] {
        if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy) > $::limit} { lappend still $point }
      }
      if {[llength $still]} {
        dict set ::open_samples $key $still
      } else {
        dict unset ::open_samples $key
      }
    }
  }
}

# Bands: the rows of one y range with the same span, where spans closer than twice the reach
# (around the keep-out) count as one.
set spans_by_row {}
foreach row $rows {
  lassign $row x0 x1 y0 y1
  dict lappend spans_by_row "$y0 $y1" [list $x0 $x1]
}
set bands {}
set open_bands {}
foreach key [lsort -real -index 0 [dict keys $spans_by_row]] {
  lassign $key y0 y1
  set merged {}
  foreach span [lsort -integer -index 0 [dict get $spans_by_row $key]] {
    if {[llength $merged] && [lindex $span 0] - [lindex $merged end 1] < 2 * $reach} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  set next_open {}
  foreach span $merged {
    if {[dict exists $open_bands $span] && [lindex [dict get $bands [dict get $open_bands $span]] 3] == $y0} {
      set number [dict get $open_bands $span]
      dict set bands $number [lreplace [dict get $bands $number] 3 3 $y1]
    } else {
      set number [dict size $bands]
      dict set bands $number [list {*}$span $y0 $y1]
    }
    dict set next_open $span $number
  }
  set open_bands $next_open
}

# Staggered lines across a band of the given length and height: the outer lines stand an edge
# distance inside the band, the lines between them are evenly spaced, and every other line is
# shifted by half a pitch. The edge distance is chosen for the longest pitch, and the line count
# for the fewest groups.
proc band_lattice {length height radius} {
  set best {}
  for {set lines 1} {$lines <= 12} {incr lines} {
    if {$lines == 1} {
      if {$height / 2.0 >= $radius} continue
      set half_pitch [expr {sqrt($radius * $radius - $height * $height / 4.0)}]
      set edge [expr {$height / 2.0}]
      set spacing 0.0
    } else {
      set half_pitch 0.0
      for {set i 0} {$i <= 200} {incr i} {
        set edge_try [expr {$height / 2.0 * $i / 200}]
        set spacing_try [expr {($height - 2 * $edge_try) / ($lines - 1)}]
        if {$edge_try >= $radius || $spacing_try >= 2 * $radius} continue
        set at_edge [expr {sqrt($radius * $radius - $edge_try * $edge_try)}]
        set between [expr {sqrt(max(0.0, 2 * $spacing_try * $radius - $spacing_try * $spacing_try))}]
        if {$between > $spacing_try} {
          set between [expr {min(2 * $radius, $radius + sqrt($radius * $radius - $spacing_try * $spacing_try))}]
        }
        set candidate [expr {min($at_edge, $between)}]
        if {$candidate > $half_pitch} {
          set half_pitch $candidate
          set edge $edge_try
          set spacing $spacing_try
        }
      }
      if {$half_pitch == 0.0} continue
    }
    set columns [expr {max(1, int(ceil($length / (2 * $half_pitch))))}]
    set count [expr {$lines * $columns + $lines / 2}]
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $lines $columns $edge $spacing]
    }
  }
  return $best
}

# Largest band first. Each band covers what the bands before it left open: its box spans the rows
# in which a third or more of its samples are still open, and the last few points go to the fill.
# Lines are designed 1 um inside the limit because each snaps to the nearest row midline.
set order [lsort -real -decreasing -index 1 [lmap {number band} $bands {
  lassign $band x0 x1 y0 y1
  list $number [expr {double($x1 - $x0) * ($y1 - $y0)}]
}]]
set report_bands {}
foreach item $order {
  lassign [dict get $bands [lindex $item 0]] x0 x1 y0 y1
  set total {}
  set open {}
  foreach point $samples {
    lassign $point x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    dict incr total $y
  }
  dict for {key points} $open_samples {
    foreach point $points {
      lassign $point x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      dict lappend open $y $x
    }
  }
  set box_x0 1e30
  set box_x1 -1e30
  set box_y0 1e30
  set box_y1 -1e30
  dict for {y xs} $open {
    if {3 * [llength $xs] < [dict get $total $y]} continue
    set box_x0 [expr {min($box_x0, [tcl::mathfunc::min {*}$xs])}]
    set box_x1 [expr {max($box_x1, [tcl::mathfunc::max {*}$xs])}]
    set box_y0 [expr {min($box_y0, $y)}]
    set box_y1 [expr {max($box_y1, $y)}]
  }
  if {$box_y1 < $box_y0} continue
  set length [expr {$box_x1 - $box_x0}]
  lassign [band_lattice $length [expr {$box_y1 - $box_y0}] [expr {$limit - $dbu}]] count lines columns edge spacing
  set half_pitch [expr {$length / (2.0 * $columns)}]
  set before [dict size $plan]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$lines == 1 ? ($box_y0 + $box_y1) / 2.0 : $box_y0 + $edge + $line * $spacing}]
    for {set i [expr {1 - $line % 2}]} {$i <= 2 * $columns} {incr i 2} {
      set spot [find_spot [expr {$box_x0 + $i * $half_pitch}] $y]
      if {$spot ne ""} { plan_group $spot }
    }
  }
  lappend report_bands [format "band %.1f..%.1f x %.1f..%.1f um, open %.1f x %.1f um: %d lines, edge %.1f um, spacing %.1f um, pitch %.1f um, %d groups" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [expr {$length / $dbu}] \
    [expr {($box_y1 - $box_y0) / $dbu}] $lines [expr {$edge / $dbu}] [expr {$spacing / $dbu}] [expr {2 * $half_pitch / $dbu}] \
    [expr {[dict size $plan] - $before}]]
  puts [lindex $report_bands end]
}
set lattice_groups [dict size $plan]

# Fill: for the first open sample, the free spot within reach that closes the most open samples.
while {[dict size $open_samples]} {
  lassign [lindex [dict values $open_samples] 0 0] px py
  lassign [split [bucket_of $px $py] ,] bx by
  set near {}
  foreach i {-2 -1 0 1 2} {
    foreach j {-2 -1 0 1 2} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {[dict exists $open_samples $key]} { lappend near {*}[dict get $open_samples $key] }
    }
  }
  set best {}
  set best_count 0
  set index -1
  foreach row $rows {
    incr index
    lassign $row x0 x1 y0 y1
    set x1 [expr {$x1 - $end_room}]
    set gy [expr {($y0 + $y1) / 2.0}]
    if {abs($gy - $py) > $limit || $x1 - $x0 < $group_width} continue
    for {set want [expr {$px - $limit - $centre_offset}]} {$want <= $px + $limit} {set want [expr {$want + 6 * $site_width}]} {
      set x_low [expr {max($x0, min($x1 - $group_width, $want))}]
      set x_low [expr {$x0 + int(($x_low - $x0) / $site_width) * $site_width}]
      set gx [expr {$x_low + $centre_offset}]
      if {hypot($gx - $px, $gy - $py) > $limit || ![free_run $index $x_low]} continue
      set count 0
      foreach point $near {
        if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy) <= $limit} { incr count }
      }
      if {$count > $best_count} {
        set best_count $count
        set best [list $index $x_low]
      }
    }
  }
  if {$best eq ""} { error "no room for a spare group near ([expr {$px / $dbu}], [expr {$py / $dbu}])" }
  plan_group $best
}
set filled_groups [expr {[dict size $plan] - $lattice_groups}]

# Drop every group whose samples all lie within reach of another, fewest samples first.
set cover {}
set group_samples {}
set sample_index 0
foreach point $samples {
  lassign $point x y
  lassign [split [bucket_of $x $y] ,] bx by
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![dict exists $buckets $key]} continue
      foreach number [dict get $buckets $key] {
        lassign [dict get $plan $number] index x_low gx gy
        if {hypot($gx - $x, $gy - $y) <= $limit} {
          dict incr cover $sample_index
          dict lappend group_samples $number $sample_index
        }
      }
    }
  }
  incr sample_index
}
set dropped 0
dict for {number group} $plan {
  if {![dict exists $group_samples $number]} { dict set group_samples $number {} }
}
set by_size [lsort -integer -index 1 [lmap number [dict keys $plan] {
  list $number [llength [dict get $group_samples $number]]
}]]
foreach item $by_size {
  set number [lindex $item 0]
  set needed 0
  foreach index [dict get $group_samples $number] {
    if {[dict get $cover $index] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} continue
  foreach index [dict get $group_samples $number] { dict incr cover $index -1 }
  dict unset plan $number
  incr dropped
}

# Every sample must still be within the limit.
set buckets {}
dict for {number group} $plan { dict lappend buckets [bucket_of [lindex $group 2] [lindex $group 3]] $number }
set worst 0.0
foreach point $samples { set worst [expr {max($worst, [nearest_group {*}$point])}] }
if {$worst > $limit} { error [format "a sample is %.2f um from the nearest spare group" [expr {$worst / $dbu}]] }

# groups, with every input tied low
set count 0
dict for {key group} $plan {
  lassign $group index x_low
  lassign [lindex $rows $index] x0 x1 y0 y1 orient
  set tie_net [odb::dbNet_create $block spare_${count}_tie]
  set x $x_low
  foreach master $masters {
    set kind [string map {sg13g2_ ""} [$master getName]]
    set inst [odb::dbInst_create $block $master spare_${count}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "tielo"} { $iterm connect $tie_net }
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset_net }
        SCD - SCE { }
        default { $iterm connect $tie_net }
      }
    }
  }
  incr count
}

# share of the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set group_area [expr {$group_width * double([[lindex $masters 0] getHeight])}]
set spare_area [expr {$count * $group_area}]
set share [expr {100.0 * $spare_area / $cell_area}]
set report [open $stage_dir/spares.rpt w]
puts $report "groups $count"
puts $report "lattice_groups $lattice_groups"
puts $report "filled_groups $filled_groups"
puts $report "dropped_groups $dropped"
puts $report [format "group_area_um2 %.2f" [expr {$group_area / $dbu / $dbu}]]
puts $report [format "spare_area_um2 %.1f" [expr {$spare_area / $dbu / $dbu}]]
puts $report [format "share_pct %.2f" $share]
puts $report [format "worst_distance_um %.2f" [expr {$worst / $dbu}]]
puts $report "samples [llength $samples]"
foreach line $report_bands { puts $report $line }
close $report
puts [format "spare groups: %d (%d on band lines, %d filled, %d dropped), share %.2f%% of cell area, farthest sample %.1f um" \
  $count $lattice_groups $filled_groups $dropped $share [expr {$worst / $dbu}]]

connect_supplies
check_supplies
save_stage spares
