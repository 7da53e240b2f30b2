# Setup on a run's final layout with one factor of the session changed at a time (scripts/setup_gap.sh)

set corners $::env(GAP_CORNERS)
set out $::env(GAP_OUT)
file mkdir $out
set flow_build $::env(GAP_FLOW_BUILD)
set signoff_build $::env(GAP_SIGNOFF_BUILD)
set signoff_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# libraries: the kit's libs.ref views as the flow reads them, or the views named in sign-off's own script
proc signoff_libs {corner} {
  set script [open $::signoff_build/timing/func/[dict get $::signoff_corner $corner]/sta.tcl]
  set text [read $script]
  close $script
  regexp {set ::so::libs (\[list [^\n]*\])} $text -> command
  return [eval [string range $command 1 end-1]]
}

define_corners {*}$corners
foreach corner $corners {
  if {$::env(GAP_LIBS) eq "signoff"} {
    set libs [signoff_libs $corner]
  } else {
    set libs $::env([dict get {slow SLOW_LIBS typ TYPICAL_LIBS fast FAST_LIBS} $corner])
  }
  # the kit's views with each pin capacitance range cut to its nominal value (setup_gap.sh)
  if {$::env(GAP_LIBS) eq "nominal_caps"} {
    set libs [lreplace $libs 0 0 $::env(GAP_NOMINAL_LIBS)/[file tail [lindex $libs 0]]]
  }
  foreach lib $libs {
    puts "liberty $corner $lib"
    read_liberty -corner $corner $lib
  }
}
read_db $::env(GAP_ODB)

# parasitics: the flow's files hold scaled values, sign-off's the raw values under a scaled C_UNIT
proc spef_file {corner} {
  if {$::env(GAP_SPEF) eq "signoff"} {
    return $::signoff_build/parasitics/[dict get $::signoff_corner $corner].spef
  }
  if {$::env(GAP_SPEF) eq "mend"} {
    return $::flow_build/mend/extracted_$corner.spef
  }
  # The final stage extracts only slow and fast; the mend stage's typical file is of the same wires.
  if {[file exists $::flow_build/final/extracted_$corner.spef]} {
    return $::flow_build/final/extracted_$corner.spef
  }
  return $::flow_build/mend/extracted_$corner.spef
}
proc read_parasitics {} {
  foreach corner $::corners {
    puts "spef $corner [spef_file $corner]"
    read_spef -corner $corner [spef_file $corner]
  }
}

# constraints, as the flow's stages read them
set ::clock_tree_built 1
if {$::env(GAP_SDC) eq "flow"} {
  foreach file {flow/constraints/func.sdc flow/constraints/func_scan_off.sdc} { read_sdc $file }
  source flow/parasitics.tcl
  read_parasitics
}

# constraints, as sign-off's timing session reads them
if {$::env(GAP_SDC) eq "signoff"} {
  read_parasitics
  foreach {name value} {SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func} {
    set ::$name $value
    set ::env($name) $value
  }
  foreach file {flow/constraints/func.sdc flow/constraints/func_scan_off.sdc} { source $file }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}

sta::set_crpr_enabled $::env(GAP_CRPR)
write_sdc -no_timestamp -digits 6 $out/constraints.sdc

# endpoints: sign-off's two worst, the flow's second worst
set endpoints {
  magnitude {u_jacobi_array.g_engine\[1\].u_engine.cordic_magnitude\[21\]$_DFFE_PP_/D}
  reduced {u_combiner.u_multiply.reduced\[0\]\[79\]$_DFF_P_/D}
  tracker {u_channel_tracker.g_entry\[0\].data_held\[55\]$_DFF_P_/D}
}

# One line per path, its parts read back from the timer's own report
proc number {pattern text {missing nan}} {
  if {[regexp -- $pattern $text -> value]} { return $value }
  return $missing
}
proc summary {label text} {
  set launch [number {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay} $text]
  regexp {data arrival time(.*)} $text -> capture_part
  set capture [number {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay} $capture_part]
  set arrival [number {(-?\d+\.\d+)\s+data arrival time} $text]
  set required [number {(-?\d+\.\d+)\s+data required time} $text]
  # no line at all with CRPR off
  set crpr [number {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $text 0]
  set uncertainty [number {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty} $text]
  set setup [number {(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time} $text]
  set slack [number {(-?\d+\.\d+)\s+slack} $text]
  set data [expr {$arrival - $launch}]
  return [format "%-10s slack %8.4f arrival %8.4f required %8.4f launch_clock %7.4f data %7.4f capture_clock %7.4f crpr %7.4f uncertainty %7.4f setup_time %7.4f" \
    $label $slack $arrival $required $launch $data $capture $crpr $uncertainty $setup]
}

set summary_file [open $out/summary.txt w]
puts $summary_file "step [file tail $out] corners {$corners} libs $::env(GAP_LIBS) spef $::env(GAP_SPEF) sdc $::env(GAP_SDC) crpr $::env(GAP_CRPR) odb $::env(GAP_ODB)"
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $summary_file [format "worst      slack %8.4f endpoint %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]

foreach corner $corners {
  puts $summary_file [format "%-10s setup %8.4f hold %8.4f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

foreach {label pin} $endpoints {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -to [get_pins $pin] -format full -digits 4
  set text [sta::redirect_string_end]
  puts $summary_file [summary $label $text]
  report_checks -path_delay max -corner slow -to [get_pins $pin] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$label.rpt
}
close $summary_file

# the worst endpoints, to compare steps over many paths
set listing [open $out/endpoints.txt w]
foreach {corner side} {slow max fast min} {
  if {$corner ni $corners} continue
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    puts $listing [format "%s %s %s %.4f" $corner $side [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $listing
