# Worst paths of one run timed on its extracted detailed routes and on its global routes under
# each parasitics estimate, in sign-off's functional mode, for scripts/estimate_trial.py
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
set run $::env(TRIAL_RUN)
set format {-format full_clock_expanded -fields {input_pin net} -digits 4}

proc report_pairs {pairs delay corner file} {
  file delete $file
  set input [open $pairs]
  while {[gets $input line] >= 0} {
    lassign $line start end
    set from [get_pins -quiet $start]
    if {![llength $from]} { set from [get_ports $start] }
    set to [get_pins -quiet $end]
    if {![llength $to]} { set to [get_ports $end] }
    report_checks -path_delay $delay -corner $corner {*}$::format -from $from -to $to >> $file
  }
  close $input
}

read_timing_views
if {$::env(TRIAL_SIDE) eq "routed"} {
  read_db $run/detail_route/detail_route.odb
  read_sdc flow/constraints/func.sdc
  read_sdc flow/constraints/func_scan_off.sdc
  read_spef -corner slow $run/detail_route/extracted_slow.spef
  read_spef -corner fast $run/detail_route/extracted_fast.spef

  # every endpoint's worst path, so that the worst 100 can be taken over the clock groups
  report_checks -path_delay max -corner slow {*}$format -group_path_count 400 -endpoint_path_count 1 \
    -sort_by_slack > $stage_dir/routed_setup.rpt
  report_checks -path_delay min -corner fast {*}$format -group_path_count 400 -endpoint_path_count 1 \
    -sort_by_slack > $stage_dir/routed_hold.rpt
  puts "routed: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
  exit
}

# The routes must be the stage's own, which the detailed router followed, so they are made as the
# stage made them, with the flow constraints and the estimate of that run. The routes depend on the
# constraints: with scan_en held low first, the router takes another way for some long nets.
# A run whose stages already route in sign-off's functional mode keeps its own routes in the
# database, and the estimate reads them there.
read_db $run/global_route/global_route.odb
if {[info exists ::env(TRIAL_STORED_ROUTES)]} {
  read_constraints
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(TRIAL_ROUTE_ESTIMATE)
  apply_route_settings
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations 100 -verbose
  read_sdc flow/constraints/func_scan_off.sdc
}

# Each estimate sets every layer, via and corner, so that none is left from the one before.
foreach {name estimate} $::env(TRIAL_ESTIMATES) {
  source $estimate
  estimate_parasitics -global_routing -spef_file $stage_dir/${name}.spef
  puts "$name: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
  report_pairs $stage_dir/setup_pairs.txt max slow $stage_dir/${name}_setup.rpt
  report_pairs $stage_dir/hold_pairs.txt min fast $stage_dir/${name}_hold.rpt
}

# An estimate with the coupling term added per net in its SPEF, which the estimator cannot apply
if {[info exists ::env(TRIAL_COUPLING)]} {
  lassign $::env(TRIAL_COUPLING) name estimate data coefficient
  source $estimate
  estimate_parasitics -global_routing -spef_file $stage_dir/${name}.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/fit_parasitics.py adjust --data $data --spef $stage_dir/${name}_$corner.spef \
      --out $stage_dir/${name}_adjusted_$corner.spef --coefficient $coefficient --factor $factor
    read_spef -corner $corner $stage_dir/${name}_adjusted_$corner.spef
  }
  puts "$name: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
  report_pairs $stage_dir/setup_pairs.txt max slow $stage_dir/${name}_setup.rpt
  report_pairs $stage_dir/hold_pairs.txt min fast $stage_dir/${name}_hold.rpt
}
