# Slew and capacitance after the SRAM antenna diodes, on that stage's extraction
#
# Each diode is load on its net, and legalization puts it up to 70 um from its pin, since the
# rows along the SRAM pin edges are full: the nets into the SRAMs were sized by the fix stage for
# the SRAM pins alone. So every net that carries a diode, and every other net with a pin over a
# limit, is checked here at every corner, and
# - an SRAM input whose slew comes within SRAM_ELECTRICAL_MARGIN percent of its limit gets a
#   buffer (FIX_MACRO_BUFFER) beside it, which drives the pin and the diodes put beside it, so
#   that each diode stays on the pin's side of the buffer;
# - a driver whose load, or any other load's slew, comes within that margin of its limit gets a
#   strong buffer (ECO_WIRE_BUFFER) at its output, as the fix stage does.
# Only the changed nets are routed again, with antenna rounds after. Timing is left to the SRAM
# mend stage, on this stage's extraction: before the new nets are routed, a net whose loads moved
# behind a new buffer still carries its old wire, and a strong buffer that sped a slow net up by
# 0.1 ns at its SRAM pins read as meeting hold there. The stage extracts its routes and stops on
# any slew or capacitance violation at any corner.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
source flow/eco_lib.tcl
source flow/electrical_check.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage sram_antenna
hold_spares
apply_route_settings
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/sram_antenna/extracted_$corner.spef
}

set block [ord::get_db_block]
set report [open $stage_dir/sram_electrical.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc is_block_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Every signal net with an antenna diode (ANTENNA_CELL) on it, by name.
proc diode_nets {} {
  set nets [dict create]
  foreach cell [get_cells -quiet -filter "ref_name == $::env(ANTENNA_CELL)" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}

# The max slew and max capacitance checks of one net at one corner, as {check pin limit value
# slack} rows; a row that can't be read stops the stage.
proc net_checks {net corner} {
  # the report is run in another scope, so its arguments go in as values
  sta::with_output_to_variable text \
    [list report_check_types -max_slew -max_capacitance -net $net -corner $corner -max_count 100000 -no_line_splits]
  if {[lsearch -exact [split $text \n] "max slew"] < 0} {
    error "no slew checks read on [get_full_name $net] at $corner: $text"
  }
  set rows {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit} $line]} continue
    if {$line eq "max slew"} { set check slew; continue }
    if {$line eq "max capacitance"} { set check capacitance; continue }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> name limit value slack]
        || $check eq ""} {
      error "unread line in the electrical checks of [get_full_name $net] at $corner: $line"
    }
    lappend rows [list $check $name $limit $value $slack]
  }
  return $rows
}

# a pin of the net by the name that the check report prints
proc net_pin {net name} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string map {\\ {}} [get_full_name $pin]] eq [string map {\\ {}} $name]} { return $pin }
  }
  error "no pin $name on [get_full_name $net]"
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "no location for [get_full_name $pin]" }
  return [list $x $y]
}

# Every signal net with a pin over its slew or capacitance limit at some corner. The routes of
# the antenna stage move wires beside the nets they change, and two flop outputs without a diode
# read 0.31 pF against 0.30 after it in run r44.
proc violator_nets {} {
  set nets [dict create]
  foreach corner $::flow_corners {
    sta::with_output_to_variable text \
      [list report_check_types -max_slew -max_capacitance -corner $corner -violators -no_line_splits]
    foreach line [split $text \n] {
      if {![string match "*(VIOLATED)" $line]} continue
      set name [lindex [regexp -inline {^\S+} $line] 0]
      set slash [string last / $name]
      set cell [get_cells -quiet [string map {"[" "\\[" "]" "\\]"} [string range $name 0 [expr {$slash - 1}]]]]
      set pin [lmap item [get_pins -quiet -of_objects $cell] {
        expr {[string map {\\ {}} [get_full_name $item]] eq $name ? $item : [continue]}}]
      if {[llength $pin] != 1} { error "no single pin $name for the violation: $line" }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { error "no net on $name for the violation: $line" }
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}

set margin [expr {$::env(SRAM_ELECTRICAL_MARGIN) / 100.0}]
set nets [diode_nets]
note "nets with an antenna diode: [dict size $nets]"
set over [violator_nets]
note "nets with a pin over its slew or capacitance limit: [dict size $over]"
dict for {name net} $over {
  if {[dict exists $nets $name]} continue
  note "  without a diode: [string map {\\ {}} $name]"
  dict set nets $name $net
}

# the SRAM inputs and the drivers to repair, with the check that names each
set sram_pins [dict create]
set drivers [dict create]
set worst_sram ""
dict for {name net} $nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach corner $flow_corners {
    foreach row [net_checks $net $corner] {
      lassign $row check pin_name limit value slack
      if {$slack >= $margin * $limit} continue
      set pin [net_pin $net $pin_name]
      set why [format "%s %s %s %.2f against %.2f" $corner $check [string map {\\ {}} $pin_name] $value $limit]
      if {$check eq "slew" && [get_property $pin direction] eq "input" && [is_block_pin $pin]} {
        if {![dict exists $sram_pins $pin_name]} { dict set sram_pins $pin_name [list $net $pin $why] }
      } elseif {[llength $driver] == 1} {
        if {![dict exists $drivers $name]} { dict set drivers $name [list $net $driver $why] }
      } else {
        # a port drives the net: its slew is the constraints' input transition, judged below
        note "no driver cell on [string map {\\ {}} $name], not repaired: $why"
      }
    }
  }
}
note "SRAM inputs within $::env(SRAM_ELECTRICAL_MARGIN)% of the slew limit: [dict size $sram_pins]"
dict for {name item} $sram_pins { note "  [lindex $item 2]" }
note "drivers within $::env(SRAM_ELECTRICAL_MARGIN)% of a limit on their net: [dict size $drivers]"
dict for {name item} $drivers {
  note "  [string map {\\ {}} [get_full_name [lindex $item 1]]]: [lindex $item 2]"
}

set cells_at_start [llength [$block getInsts]]
set before [net_pins]
set old_cells [cell_masters]
global_route -start_incremental

# the SRAM pin that each diode of the antenna stage was put beside, from that stage's report
set diode_pins [dict create]
set file [open $build_dir/sram_antenna/sram_antenna.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^(sram_antenna_diode_\d+) at \(.*\) um, [0-9.]+ um from (\S+)$} $line -> diode pin]} {
    dict set diode_pins $diode $pin
  }
}
close $file
if {![dict size $diode_pins]} { error "no diode read from the antenna stage's report" }

# A buffer beside each SRAM input, driving the pin, the diodes put beside it and any other diode
# that stands nearer to it than to any other SRAM input of the net.
set buffered 0
dict for {name item} $sram_pins {
  lassign $item net pin why
  lassign [pin_xy $pin] px py
  set block_pins [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    expr {[is_block_pin $load] ? $load : [continue]}}]
  set loads [list $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set diode [[sta::sta_to_db_pin $load] getInst]
    if {[$diode getMaster] ne [[ord::get_db] findMaster $::env(ANTENNA_CELL)]} continue
    if {[dict exists $diode_pins [$diode getName]]} {
      if {[dict get $diode_pins [$diode getName]] eq [string map {\\ {}} [get_full_name $pin]]} { lappend loads $load }
      continue
    }
    lassign [pin_xy $load] dx dy
    set nearest ""
    set best 1e18
    foreach other $block_pins {
      lassign [pin_xy $other] ox oy
      set distance [expr {abs($ox - $dx) + abs($oy - $dy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq $pin} { lappend loads $load }
  }
  insert_buffer -buffer_cell $::env(FIX_MACRO_BUFFER) -net $net -load_pins $loads \
    -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
    -buffer_name sram_pin_buf_ -net_name sram_pin_net_
  incr buffered
  note "buffer beside [string map {\\ {}} $name] for it and [expr {[llength $loads] - 1}] diodes"
  if {[llength $loads] == 1} { note "  no diode on the pin's side of the buffer" }
}

# A strong buffer at each driver named, for all its loads.
set strong 0
dict for {name item} $drivers {
  lassign $item net driver why
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[[$inst getMaster] isBlock]} { error "an SRAM output drives [get_full_name $net]: $why" }
  lassign [pin_xy $driver] x y
  insert_buffer -buffer_cell $::env(ECO_WIRE_BUFFER) -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_drive_buf_ -net_name sram_drive_net_
  incr strong
}
set held {}
foreach inst [$block getInsts] {
  if {[string match sram_pin_buf_* [$inst getName]] || [string match sram_drive_buf_* [$inst getName]]} {
    lappend held $inst
  }
}
note "buffers beside SRAM inputs: $buffered, strong buffers at drivers: $strong"
if {[llength $held] != $buffered + $strong} { error "[llength $held] buffers found, [expr {$buffered + $strong}] inserted" }

legalize_new_cells $old_cells
route_changed_nets $before changed

# the distance from each new buffer to the pin or driver that it serves
foreach inst $held {
  set box [$inst getBBox]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set far 0
  # a buffer beside an SRAM serves the SRAM pin on its output net, one at a driver that driver
  if {[string match sram_pin_buf_* [$inst getName]]} {
    set served [lmap iterm [[$output getNet] getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  } else {
    set served [lmap iterm [[$input getNet] getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getInst] ne $inst ? $iterm : [continue]}}]
  }
  foreach iterm $served {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))
                        / [$block getDbUnitsPerMicron]}]
    if {$distance > $far} { set far $distance }
  }
  puts $report [format "%s (%s) %.1f um from the pin it serves" [$inst getName] [[$inst getMaster] getName] $far]
}

for {set round 1} {$round <= $::env(FIX_ANTENNA_ROUNDS)} {incr round} {
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  puts "antenna round $round: $antennas nets over the ratio"
  if {$antennas == 0} break
  set before [net_pins]
  set old_cells [cell_masters]
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_new_cells $old_cells
  route_changed_nets $before changed
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
note "after the electrical repair: $antennas antenna nets, [expr {[llength [$block getInsts]] - $cells_at_start}] cells added"
if {$antennas} { error "$antennas nets stay over the antenna ratio ($stage_dir/antenna.rpt)" }

connect_supplies
check_supplies
save_stage sram_electrical
extract_routed_parasitics
report_backend_timing
close $report
stop_on_electrical_violations $stage_dir/electrical_violations.rpt
