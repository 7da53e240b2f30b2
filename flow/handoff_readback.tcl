# Read a written timing model back and hold its pins to the abstract's
set design $::env(DESIGN)
set liberty $::env(LIBERTY)
read_liberty $liberty
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} { error "$liberty has no cell $design" }

set lef [open $::env(LEF)]
set abstract_pins {}
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { lappend abstract_pins $name }
}
close $lef

# Bus ports are listed with their bits, and only the bits are pins of the abstract.
set buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} { lappend buses [get_name $port] }
}
$ports finish
set model_pins [lmap pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {$name in $buses} continue
  set name
}]

set missing [lmap name $abstract_pins { if {$name in $model_pins} continue; set name }]
set extra [lmap name $model_pins { if {$name in $abstract_pins} continue; set name }]
if {[llength $missing] || [llength $extra]} {
  error "$liberty against the abstract: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
set arcs [llength [$cell timing_arc_sets]]
if {!$arcs} { error "$liberty has no timing arcs" }
puts "$liberty: cell $design, [llength $model_pins] pins as in the abstract, $arcs arc sets"
