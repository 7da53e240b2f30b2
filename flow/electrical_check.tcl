# Slew and capacitance checks on a stage's own extraction, for the stages after the SRAM
# antenna diodes (flow/sram_electrical.tcl, flow/sram_mend.tcl)

# Any slew or capacitance violation at any corner stops the flow, with the pins in the file.
# Fanout is left to sign-off, which counts a diode as capacitance and not as fanout. Each
# corner's worst slew and capacitance must be read, whether they pass or not. The reports run
# inside sta::with_output_to_variable, which evaluates them in its own scope, so their
# arguments go in as values.
proc stop_on_electrical_violations {file} {
  set violations 0
  set report [open $file w]
  foreach corner $::flow_corners {
    sta::with_output_to_variable worst [list report_check_types -max_slew -max_capacitance -corner $corner -no_line_splits]
    set lines [split $worst \n]
    if {[lsearch -exact $lines "max slew"] < 0 || [lsearch -exact $lines "max capacitance"] < 0} {
      close $report
      error "no worst slew or capacitance read at $corner: $worst"
    }
    set worst_over [llength [lsearch -all $lines "*(VIOLATED)"]]
    sta::with_output_to_variable text \
      [list report_check_types -max_slew -max_capacitance -corner $corner -violators -no_line_splits]
    set over 0
    foreach line [split $text \n] {
      if {[string match "*(VIOLATED)" $line]} {
        incr over
        puts $report "$corner: $line"
      }
    }
    if {$worst_over && !$over} {
      close $report
      error "the worst check at $corner is violated, but no violator was listed"
    }
    puts $report "$corner: worst slew and capacitance\n$worst"
    incr violations $over
  }
  close $report
  puts "slew and capacitance violations at [join $::flow_corners {, }]: $violations"
  if {$violations} { error "$violations slew or capacitance violations (pins in $file)" }
}
