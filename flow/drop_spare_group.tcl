# A copy of the placed block without its most isolated spare group, for the floorplan check to fail on
read_db $::env(BUILD)/detail_place/detail_place.odb
set block [ord::get_db_block]

set centres {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
  set box [$inst getBBox]
  dict lappend centres $number [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set best_number ""
set best_gap 0
dict for {number points} $centres {
  lassign [lindex $points 0] x y
  set gap 1e30
  dict for {other others} $centres {
    if {$other eq $number} continue
    lassign [lindex $others 0] ox oy
    set gap [expr {min($gap, hypot($ox - $x, $oy - $y))}]
  }
  if {$gap > $best_gap} {
    set best_gap $gap
    set best_number $number
  }
}
foreach inst [$block getInsts] {
  if {[string match "spare_${best_number}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "removed spare group $best_number"
write_def $::env(BUILD)/detail_place/dropped_spare.def
