# Clock trees, SRAM clock pins on the register tree, timing repair at both corners
source flow/common.tcl
source flow/backend.tcl
read_timing_views
read_db $build_dir/place/placed.odb
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
hold_spares
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_buffer_strings

# The tree builder would put the SRAMs on a macro tree of their own, clocked early. We take
# their clock pins off before the tree and hang each on a register leaf beside it afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "[llength $sram_pins] SRAM clock pins taken off the clock nets"

# trees: leaves of eight sinks at most, for the kit's fanout limit
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -repair_clock_nets

# Leaf nets of one tree: nets behind clock buffers from the root, not through clock gates,
# that drive register clock pins.
proc clock_leaves {root_name} {
  set leaves {}
  set pending [list [$::block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* $master]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Each SRAM goes to the nearest leaf that still has room under the fanout limit.
set leaves [clock_leaves [lindex $sram_pins 0 1]]
set hung 0
foreach item $sram_pins {
  lassign $item pin root_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock leaf with room for [[$pin getInst] getName]" }
  $pin connect $best
  incr hung
  puts [format "%s on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
if {$hung != [llength $sram_pins]} { error "only $hung SRAM clock pins are back on a tree" }
split_wide_clock_nets $::env(CTS_CLUSTER_SIZE)

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
buffer_slow_clock_sinks $::env(CTS_SINK_SLEW) $::env(CTS_SINK_BUFFER)
estimate_parasitics -placement
report_sram_clocks $stage_dir/sram_clock.rpt

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(CTS_REPAIR_PASSES)
remove_buffer_strings
puts "after setup repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
puts "after hold repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
detailed_placement

# Legalization moves the hold buffers off their spots, so hold is repaired once more.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
check_constraints
estimate_parasitics -placement
report_backend_timing
report_sram_clocks $stage_dir/sram_clock.rpt

save_stage cts
