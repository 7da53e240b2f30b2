# Shared setup for the OpenROAD stages of sanya_bfrx

set stage_dir $::env(STAGE_DIR)
set build_dir $::env(BUILD)
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
  set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) { read_lef $lef }
  read_timing_views
}

# The ECO and fix stages also time the typical corner, which sign-off judges too.
set flow_corners {slow fast}
set timing_views {slow SLOW_LIBS typ TYPICAL_LIBS fast FAST_LIBS}
proc read_timing_views {} {
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib $::env([dict get $::timing_views $corner]) { read_liberty -corner $corner $lib }
  }
}

# sign-off's standard-cell views, from the clock tree on
proc use_signoff_views {} {
  set ::timing_views {slow SIGNOFF_SLOW_LIBS typ SIGNOFF_TYPICAL_LIBS fast SIGNOFF_FAST_LIBS}
}

# Parasitics estimate fitted to a routed run's extraction, for every corner of the session. The
# estimator takes no via capacitance and no term per net, so the layer values carry the average
# via and coupling capacitance of the fitted nets (run record r31).
set flow_dir [file dirname [file normalize [info script]]]
proc set_wire_parasitics {} {
  source $::flow_dir/parasitics.tcl
}

# sign-off's functional mode, with scan_en and test_mode held low
proc read_constraints {} {
  foreach file $::env(FLOW_SDC) { read_sdc $file }
}

proc load_stage {previous} {
  read_timing_views
  read_db $::build_dir/$previous/$previous.odb
  read_constraints
  set_wire_parasitics
  set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}

# Stop on an unclocked register, an unconstrained endpoint or a loop.
proc check_constraints {} {
  sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  }
  puts $report
  if {[string trim $report] ne ""} {
    error "check_setup is not clean"
  }
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

# Spare gates keep their size through repair. The spare flops stay free: a dont_touch flop stops
# the clock tree builder and the buffering of the scan net into it. Each flop ends its group, so
# an upsized flop grows into movable cells only.
proc hold_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc corner_slack {corner side} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}

proc corner_tns {corner side} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
}

# Setup at the slow corner, hold at the fast one, and the worst paths for the RTL owners.
proc report_stage_timing {} {
  estimate_parasitics -placement
  set report [open $::stage_dir/timing.rpt w]
  puts $report "setup_wns_ns [corner_slack slow max]"
  puts $report "setup_tns_ns [corner_tns slow max]"
  puts $report "hold_wns_ns [corner_slack fast min]"
  puts $report "hold_tns_ns [corner_tns fast min]"
  puts $report "design_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
  close $report
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end \
    > $::stage_dir/setup_endpoints.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::stage_dir/setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::stage_dir/hold_paths.rpt
}

# Setup repair can hang long chains of rebuffer cells on one net, each adding 0.1 ns. We take
# out every rebuffer cell that drives only another one and repair again by sizing alone.
proc remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend names $name
    }
  }
  puts "removing [llength $names] chained rebuffer cells"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  estimate_parasitics -placement
}
