# Plain OpenSTA reading of a hand-off constraint file, held to the port slacks of the flow's constraints
set design $::env(DESIGN)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_verilog $handoff/$design.v
link_design $design
read_sdc $::env(SDC)
read_spef $handoff/${design}_$corner.spef

# port slacks against the flow's, both sides of each
set expected [dict create]
set listing [open $::env(PORT_SLACKS)]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name setup hold
  dict set expected $name [list $setup $hold]
}
close $listing

set compared 0
set worst 0.0
set worst_port ""
set least_setup 1e30
set least_hold 1e30
set ports [concat [all_inputs -no_clocks] [all_outputs]]
if {[llength $ports] != [dict size $expected]} {
  error "[llength $ports] ports here against [dict size $expected] under the flow's constraints"
}
foreach port $ports {
  set name [get_full_name $port]
  if {![dict exists $expected $name]} { error "$name has no slack under the flow's constraints" }
  lassign [dict get $expected $name] setup hold
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  foreach flow [list $setup $hold] plain $slacks {
    if {abs($flow) > 1e20 || abs($plain) > 1e20} {
      if {abs($flow) > 1e20 && abs($plain) > 1e20} continue
      error "$name is timed under one set of constraints only ($flow and $plain)"
    }
    incr compared
    if {abs($plain - $flow) > $worst} {
      set worst [expr {abs($plain - $flow)}]
      set worst_port $name
    }
  }

  # A port held by case analysis shows a slack on no real path, so it stays out of the figures.
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  lassign $slacks plain_setup plain_hold
  if {abs($plain_setup) < 1e20} { set least_setup [expr {min($least_setup, $plain_setup)}] }
  if {abs($plain_hold) < 1e20} { set least_hold [expr {min($least_hold, $plain_hold)}] }
}
puts [format "%s: %d port slacks, worst setup %.4f ns, worst hold %.4f ns, largest difference to the flow's constraints %.4f ns (%s)" \
  [file tail $::env(SDC)] $compared $least_setup $least_hold $worst $worst_port]
if {$worst > $tolerance} {
  error "[file tail $::env(SDC)] moves the slack of $worst_port by [format %.4f $worst] ns"
}
