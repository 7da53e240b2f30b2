# Global routes, pins and cells of one run's global-route database, for scripts/fit_parasitics.py
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
read_timing_views
read_db $::env(FIT_RUN)/global_route/global_route.odb
read_sdc $::env(SDC_FILE)

# The database keeps guides, not routes, so we route again with the stage's settings. The
# total wire length must equal the stage log's.
apply_route_settings
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations 100 -verbose
write_global_route_segments $stage_dir/segments.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $stage_dir/units.txt w]
puts $out "dbu_per_um $dbu"
close $out

# pins and bounding box of each signal net
set out [open $stage_dir/nets.csv w]
puts $out "net,type,pins,xmin,ymin,xmax,ymax"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $out [format "%s,%s,%d,%.2f,%.2f,%.2f,%.2f" [$net getName] [$net getSigType] [llength $xs] \
    [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] \
    [expr {[lindex $xs end] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
}
close $out

# standard cells, for the placement density
set out [open $stage_dir/cells.csv w]
puts $out "xmin,ymin,xmax,ymax"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "%.2f,%.2f,%.2f,%.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# Length per layer and cuts per via layer as the estimator counts them, pin wires included: one
# layer at a time with 1 fF/um and the cut layer below it with 1 ohm, all others next to nothing.
set levels {Metal1 {} Metal2 Via1 Metal3 Via2 Metal4 Via3 Metal5 Via4}
foreach {layer cut} $levels {
  foreach {other other_cut} $levels {
    set_layer_rc -layer $other -resistance 1E-10 -capacitance 1E-10
    if {$other_cut ne ""} { set_layer_rc -via $other_cut -resistance 1E-10 }
  }
  set_layer_rc -layer $layer -resistance 1E-10 -capacitance 1E-03
  if {$cut ne ""} { set_layer_rc -via $cut -resistance 1E-03 }
  estimate_parasitics -global_routing -spef_file $stage_dir/unit_$layer.spef
  file delete $stage_dir/unit_${layer}_fast.spef
}
