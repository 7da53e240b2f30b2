# Revision A1, second pass: hold on the loads of the changed nets
#
# A metal-only revision adds no cell, so each load that the first pass (flow/eco_a1.tcl) lists
# under A1_HOLD_MARGIN at any corner moves behind the nearest free A1 delay cell
# (spare_a1_dlygate4sd3_<n>), whose input joins the changed net. This pass reads the database
# that the first pass wrote before it extracted, since an extraction drops the router's patches
# from the wires it keeps (flow/fix.tcl). It routes the nets that it changes, runs the antenna rounds, checks
# that no cell changed against the first pass's database (which the first pass checked against
# A0's), writes the database again, extracts, and stops if a load of a changed net stays under
# the margin.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
use_signoff_views
read_timing_views
read_db $stage_dir/final.odb
read_constraints
apply_route_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/eco_a1_lib.tcl
source eco/placement_check.tcl
set cells_before [placement_snapshot $block]
set used [dict create]
set report [open $stage_dir/eco_a1.rpt a]
set hold_margin $::env(A1_HOLD_MARGIN)

proc read_lines {path} {
  set lines {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne ""} { lappend lines $line }
  }
  close $file
  return $lines
}

# the first pass's changed nets, by name, and its loads under the margin ("instance/pin slack")
set first_nets {}
foreach name [read_lines $stage_dir/changed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the first pass's database" }
  lappend first_nets $net
}
set short [read_lines $stage_dir/hold_loads.txt]
if {![llength $short]} {
  puts "no load of a changed net under the hold margin of $hold_margin ns: nothing to move"
  close $report
  exit
}

set mend_nets {}
set outputs {}
global_route -start_incremental
foreach line $short {
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set slack [string range $line [expr {$cut + 1}] end]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "no instance for $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $name" }
  set point [centre $inst]
  set delay [nearest_free_delay $point]
  if {$delay eq ""} { error [format "no free A1 delay cell for %s at hold %.3f ns" $name $slack] }
  set net [$iterm getNet]
  set output [create_net a1_hold_[expr {[llength $mend_nets] / 3}]]
  set tie [[$delay findITerm A] getNet]
  take_spare hold $delay [list A $net] $output $point
  reconnect $iterm $output
  lappend mend_nets $net $output $tie
  lappend outputs $output
  set line [format "hold load %s at %.3f ns moved behind %s" $name $slack [$delay getName]]
  puts $line
  puts $report $line
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_hold.rpt
foreach net [lsort -unique $mend_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $stage_dir/route_drc_hold.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
antenna_rounds _hold

set differences [placement_differences $cells_before [placement_snapshot $block]]
foreach line $differences { puts $line }
puts $report "after the hold moves: cells_checked [dict size $cells_before] differences [llength $differences]"
if {[llength $differences]} { error "[llength $differences] cells differ from the first pass's database" }
write_outputs

# The nets that this pass changed and the first pass did not list, with their wire (and A0's,
# which equals the first pass's for a net that it left alone), as the first pass lists its own:
# the netlist comparison with A0 reads these lines.
set first_names [lmap net $first_nets {$net getName}]
foreach net [lsort -unique $changed_nets] {
  if {[$net getName] in $first_names} continue
  puts $report [format "wire %s %.1f um (A0 %.1f um)" [$net getName] [wire_length $net] \
    [dict get $wire_before [$net getName]]]
}

extract_routed_parasitics
foreach net $outputs {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts $report [format "slack hold move %s/%s setup_slow %s hold_fast %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [path_slack $pin max slow] [path_slack $pin min fast]]
  }
}
set still [short_hold_loads [lsort -unique [concat $first_nets $mend_nets]] $hold_margin]
foreach item $still {
  lassign $item iterm name slack
  puts $report [format "hold load %s still at %.3f ns" $name $slack]
}
close $report
report_backend_timing
if {[llength $still]} { error "[llength $still] loads of changed nets stay under the hold margin of $hold_margin ns" }
