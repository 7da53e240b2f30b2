# Worst setup paths of one stage database under one parasitics estimate, with the clock expanded
set ::clock_tree_built 1
source flow/common.tcl
set prefix $::env(LOSS_PREFIX)
read_timing_views
read_db $::env(LOSS_ODB)
read_constraints
set_wire_parasitics
estimate_parasitics -$::env(LOSS_PARASITICS) -spef_file ${prefix}.spef

# The first run picks the worst endpoints. The others take the same startpoint and endpoint pairs,
# so that the loss is read on one path.
set format {-path_delay max -corner slow -format full_clock_expanded -digits 4}
if {![info exists ::env(LOSS_PAIRS)]} {
  report_checks {*}$format -group_path_count $::env(LOSS_COUNT) -endpoint_path_count 1 -sort_by_slack \
    > ${prefix}_paths.rpt
} else {
  file delete ${prefix}_paths.rpt
  set pairs [open $::env(LOSS_PAIRS)]
  while {[gets $pairs line] >= 0} {
    lassign $line start end
    set from [get_pins -quiet $start]
    if {![llength $from]} { set from [get_ports $start] }
    report_checks {*}$format -from $from -to [get_pins $end] >> ${prefix}_paths.rpt
  }
  close $pairs
}

# slack of the stage as the flow reports it
puts "$::env(LOSS_PARASITICS) on [file tail $::env(LOSS_ODB)]: setup [corner_slack slow max] ns, tns [corner_tns slow max] ns"
