# Abstract and netlist of the final layout
source flow/common.tcl
set design $::env(DESIGN)
read_db $build_dir/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist without fill and other cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $stage_dir/$design.v

write_abstract_lef $stage_dir/$design.lef

# pins and obstructions of the abstract as written
set lef [open $stage_dir/$design.lef]
set pin ""
set in_obstruction 0
set pin_layers [dict create]
set pin_use [dict create]
set obstructions [dict create]
foreach line [split [read $lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    USE { if {$pin ne ""} { dict set pin_use $pin [lindex $words 1] } }
    OBS { set in_obstruction 1 }
    LAYER {
      set layer [lindex $words 1]
      if {$pin ne ""} { dict lappend pin_layers $pin $layer }
    }
    RECT { if {$in_obstruction} { dict lappend obstructions $layer [lrange $words 1 4] } }
    END {
      if {[llength $words] == 1} {
        set in_obstruction 0
      } elseif {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $lef

# The chip feeds the block from TopMetal2 down to its TopMetal1 straps, so every supply pin
# must be on TopMetal1 and nowhere else.
set supplies 0
dict for {name use} $pin_use {
  if {$use ni {POWER GROUND}} continue
  incr supplies
  set layers [lsort -unique [dict get $pin_layers $name]]
  if {$layers ne "TopMetal1"} { error "supply pin $name of the abstract is on $layers" }
}
if {$supplies != 2} { error "the abstract has $supplies supply pins" }

# Every routing obstruction of the block, the process-monitor keep-out on Metal1 to Metal4,
# must stay covered by the abstract's obstructions on its layer.
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lappend blocked $layer
  set open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set open [odb::subtractSet $open [odb::newSetFromRect $x0 $y0 $x1 $y1]]
    }
  }
  set uncovered [odb::getRectangles $open]
  if {[llength $uncovered]} {
    error "obstruction on $layer at [$box xMin] [$box yMin] is open in the abstract over [llength $uncovered] rectangles"
  }
  puts [format "obstruction %s %.3f %.3f %.3f %.3f covered in the abstract" $layer \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  if {$layer ni $blocked} { error "the block has no keep-out obstruction on $layer" }
}
puts "abstract: [dict size $pin_use] pins, $supplies on TopMetal1, obstructions on [dict keys $obstructions]"
