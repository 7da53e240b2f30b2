# Timing of one stage's database in one mode at the slow, typical and fast corners

source flow/common.tcl
source flow/backend.tcl
set mode $::env(MODE_NAME)
set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(MODE_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(MODE_ODB)
set ::clock_tree_built [expr {$::env(MODE_PARASITICS) ne "placement"}]
foreach file $::env(MODE_SDC) { read_sdc $file }
set_wire_parasitics

# parasitics as the stage saw them, or extracted as sign-off extracts
switch $::env(MODE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    set tech [ord::get_db_tech]
    foreach item $::env(EXTRACT_CUT_RES) {
      lassign [split $item :] layer ohms
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    foreach item $::env(MODE_C_FACTORS) {
      lassign [split $item :] corner factor
      adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
      set spef $::stage_dir/modes_${mode}_$corner.spef
      write_spef $spef
      read_spef -corner $corner $spef
      file delete $spef
    }
  }
  default { error "unknown parasitics $::env(MODE_PARASITICS)" }
}

# Endpoints that miss setup or hold, worst first, as "path endpoint slack" lines.
proc violators {corner side} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    lappend lines [format "%s %s %.3f" [string map {max setup min hold} $side] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $lines
}

set report [open $::stage_dir/mode_$mode.rpt w]
set listing [open $::stage_dir/mode_${mode}_violators.txt w]
foreach corner $corners {
  set setup [violators $corner max]
  set hold [violators $corner min]
  puts $report [format "%s %s setup_wns_ns %s setup_tns_ns %s setup_violators %d hold_wns_ns %s hold_tns_ns %s hold_violators %d" \
    $mode $corner [corner_slack $corner max] [corner_tns $corner max] [llength $setup] \
    [corner_slack $corner min] [corner_tns $corner min] [llength $hold]]
  foreach line [concat $setup $hold] { puts $listing "$corner $line" }
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 3 \
    > $::stage_dir/mode_${mode}_${corner}_setup.rpt
  foreach port $::env(MODE_FROM) {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -from [get_ports $port]]
      if {![llength $paths]} { error "no timed path from $port in mode $mode" }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $report [format "%s %s from_%s setup_ns %.3f hold_ns %.3f" $mode $corner $port {*}$slacks]
  }
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3 \
    > $::stage_dir/mode_${mode}_${corner}_hold.rpt
}
close $listing
close $report
