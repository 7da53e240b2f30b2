# Stand-alone constraints of one mode at one corner, with the clock arrival at the registers written in
set ::clock_tree_built 1
source flow/common.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)

define_corners $corner
foreach lib $::env(CORNER_LIBS) { read_liberty -corner $corner $lib }
read_db $build_dir/final/final.odb

# Parasitics come before the constraints, as in sign-off, because at_mean_arrival picks its
# reference register as the constraints are read. They are read again afterwards, since a port
# load set later reaches the delays only then.
read_spef $stage_dir/${design}_$corner.spef
foreach file $::env(MODE_SDC) { read_sdc $file }
read_spef $stage_dir/${design}_$corner.spef

# reference register of each clock, as the constraints chose it
set written $stage_dir/logs/${mode}_${corner}_flow.sdc
write_sdc $written
set reference [dict create]
set sdc [open $written]
foreach line [split [read $sdc] \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
      error "$clock has two reference registers, [dict get $reference $clock] and $pin"
    }
    dict set reference $clock $pin
  }
}
close $sdc

# port slacks under the flow's constraints, for the plain reading of the hand-off file to match
set ports [open $stage_dir/logs/${mode}_${corner}_ports.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $ports [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $ports

# Early and late arrival of the rising clock at each reference register, with the derates
# applied, and the mean over all registers for the record.
set arrival [dict create]
dict for {clock name} $reference {
  set vertex [lindex [[get_pins $name] vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      error "no rising clock arrival of $clock at $name"
    }
    dict set arrival $clock $side [sta::time_sta_ui [$path arrival]]
  }
  dict set arrival $clock mean [mean_clock_arrival $clock]
  puts [format "arrival %s %s %s: mean %.4f, reference register %s early %.4f late %.4f" $mode $corner $clock \
    [dict get $arrival $clock mean] $name [dict get $arrival $clock min] [dict get $arrival $clock max]]
}

# The hand-off file is the flow's constraints with each budget moved by the reference
# register's arrival. OpenSTA takes that arrival from the side of the check, late for setup and
# early for hold, on inputs and outputs alike. An input's delay therefore grows by it and an
# output's delay shrinks by it.
set out [open $stage_dir/${design}_${mode}_$corner.sdc w]
puts $out "# Hand-off constraints of $design at the $corner corner, written by flow/handoff_sdc.tcl from"
puts $out "# $build_dir/final/final.odb and its $corner parasitics. The clock arrival at the block's"
puts $out "# registers, from which the port budgets count, is written in as numbers for this corner."
set clock ""
foreach file $::env(MODE_SDC) {
  set sdc [open $file]
  set text [read $sdc]
  close $sdc
  regsub -all {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*(set_propagated_clock[^\n]*)\n\}} $text {\1} text
  puts $out ""
  foreach line [split [string trimright $text] \n] {
    if {$line eq "source /opt/signoff/sdc.tcl"} continue
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
      if {![dict exists $arrival $clock]} { error "$clock has no reference register in $mode" }
      puts $out [format "# %s reaches the registers %.4f ns after the port on average. The budgets count from" \
        $clock [dict get $arrival $clock mean]]
      puts $out [format "# the register nearest that mean, %.4f ns early and %.4f ns late." \
        [dict get $arrival $clock min] [dict get $arrival $clock max]]
      continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+)(.*)$} $line -> indent direction side delay rest]} {
      if {$clock eq ""} { error "a budget in $file comes before at_mean_arrival" }
      set early [dict get $arrival $clock min]
      set late [dict get $arrival $clock max]
      switch $direction,$side {
        input,max { set delay [expr {$delay + $late}] }
        input,min { set delay [expr {$delay + $early}] }
        output,max { set delay [expr {$delay - $late}] }
        output,min { set delay [expr {$delay - $early}] }
      }
      puts $out [format "%sset_%s_delay -clock %s -%s %.4f%s" $indent $direction $clock $side $delay $rest]
      continue
    }
    if {[regexp {outside|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff} $line]} {
      error "$file: no plain form for: $line"
    }
    puts $out $line
  }
}
close $out
