# Shared steps of the stages after placement

proc apply_route_settings {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
  foreach item $::env(LAYER_ADJUSTMENTS) {
    lassign [split $item :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Parasitics of a routed design from the kit's extraction rules, which hold one nominal model,
# extracted as sign-off extracts them: wire resistance from the rules (not the LEF), the cut
# resistances of EXTRACT_CUT_RES, and each corner's capacitance scaled by its factor while the
# resistance stays nominal (sign-off's slow SPEF carries C_UNIT 1.12 PF, its fast one 0.88).
# Run r15 scaled R and C by 1.11 and took wire resistance from the LEF: its clock branches came
# out up to 0.44 ns slower than sign-off's, so repair chased setup misses that sign-off did not
# see (-1.181 ns against -0.409) and passed hold misses that it did (+0.128 against -0.093 ns).
proc extract_routed_parasitics {} {
  set tech [ord::get_db_tech]
  foreach item $::env(EXTRACT_CUT_RES) {
    lassign [split $item :] layer ohms
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  set sample [extraction_sample]
  foreach item $::env(EXTRACT_C_FACTORS) {
    lassign [split $item :] corner factor
    if {$corner ni $::flow_corners} continue
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    check_extraction_scale $sample $factor $corner
    write_spef $::stage_dir/extracted_$corner.spef
    read_spef -corner $corner $::stage_dir/extracted_$corner.spef
  }

  # OpenRCX scales by the ratio to the factor set last in the session, and a new extraction
  # does not reset it. Without this, a second extraction came out 1/0.88 too high at every
  # corner (run record r37).
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  check_extraction_scale $sample 1.0 nominal
}

# Extracted capacitance of a few hundred nets, as the extraction left it
proc extraction_sample {} {
  set sample {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[incr count] % 200} continue
    set capacitance [$net getTotalCapacitance]
    if {$capacitance > 0} { lappend sample [list $net $capacitance] }
  }
  if {[llength $sample] < 100} { error "extraction left only [llength $sample] sampled nets with capacitance" }
  return $sample
}

# Stops unless every sampled net holds its extracted capacitance times the factor.
proc check_extraction_scale {sample factor corner} {
  set wrong 0
  foreach item $sample {
    lassign $item net extracted
    set ratio [expr {[$net getTotalCapacitance] / $extracted}]
    if {abs($ratio - $factor) > 1e-4 * $factor} {
      if {[incr wrong] <= 5} { puts [format "net %s: ground capacitance %.4f of the extracted value, not %.4f" [$net getName] $ratio $factor] }
    }
  }
  if {$wrong} { error "extraction at corner $corner: $wrong of [llength $sample] sampled nets scaled wrongly" }
}

# Slack at both corners, skew, fanout and slew misses, and the worst paths, with the
# parasitics already in place.
proc report_backend_timing {} {
  set report [open $::stage_dir/timing.rpt w]
  puts $report "setup_wns_ns [corner_slack slow max]"
  puts $report "setup_tns_ns [corner_tns slow max]"
  puts $report "hold_wns_ns [corner_slack fast min]"
  puts $report "hold_tns_ns [corner_tns fast min]"
  puts $report "setup_wns_fast_ns [corner_slack fast max]"
  puts $report "hold_wns_slow_ns [corner_slack slow min]"
  if {"typ" in $::flow_corners} { puts $report "hold_wns_typ_ns [corner_slack typ min]" }
  puts $report "design_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  close $report
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end \
    > $::stage_dir/setup_endpoints.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::stage_dir/setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::stage_dir/hold_paths.rpt
  report_clock_skew -setup -corner slow > $::stage_dir/skew.rpt
  report_clock_skew -hold -corner fast >> $::stage_dir/skew.rpt
  report_check_types -max_fanout -max_slew -max_capacitance -violators > $::stage_dir/electrical.rpt
}

# Setup repair can leave long strings of single-load buffers on one path, each string a few
# nanoseconds of pure delay. We take out every such string of three or more before repairing,
# and only before the session's first global route: once the router holds routes, removing a
# buffer crashed it in GlobalRouter::removeNet (runs r33 and r34, 13 and 15 strings), so the
# strings that a stage leaves go at the start of the next one.
proc remove_buffer_strings {} {
  set block [ord::get_db_block]
  set next [dict create]
  set previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} continue
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match rebuffer* [$load getName]] && ![$load isDoNotTouch]} {
        dict set next [$inst getName] [$load getName]
        dict set previous [$load getName] [$inst getName]
      }
    }
  }
  set names {}
  foreach name [lsort -unique [concat [dict keys $next] [dict keys $previous]]] {
    set before [dict exists $previous $name]
    set after [dict exists $next $name]
    if {($before && $after)
        || ($after && [dict exists $next [dict get $next $name]])
        || ($before && [dict exists $previous [dict get $previous $name]])} {
      lappend names $name
    }
  }
  puts "buffers in strings of three or more: [llength $names]"
  if {[llength $names]} { remove_buffers {*}$names }
}

# Clock arrival at each SRAM clock pin against the registers of the same clock, at the slow corner.
proc report_sram_clocks {file} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk_core] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    # registers that the clock never reaches in this mode read as infinite
    if {$arrival ne "" && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set report [open $file w]
  puts $report [format "registers %d mean %.3f min %.3f max %.3f ns" [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach cell [get_cells -hier *u_macro] {
    set pin [get_pins -of_objects $cell -filter "name == A_CLK"]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%s %.3f ns, %+.3f from the mean" [get_full_name $cell] $arrival [expr {$arrival - $mean}]]
  }
  close $report
}

