# Antenna diodes at the SRAMs' input pins, on the mended database
#
# check_antennas counts of an SRAM input the gate area that its LEF states, but not the metal
# inside the SRAM that already joins that gate: the LEF gives it as the pin's ANTENNAMAXAREACAR
# (up to 70.2 of the 200 allowed, on A_ADDR[5]), and the GDS holds it. Where the driver joins a
# net only through a higher layer, the routed ratio below that layer and the SRAM's own add up
# in the GDS, and a route that changes moves the excess to another pin. So every SRAM input
# that logic drives gets an antenna diode (ANTENNA_CELL) beside it in the first round, and
# every other SRAM input (tie-offs and clocks) gets one where check_antennas' cumulative ratio
# plus the pin's own comes within SRAM_ANTENNA_MARGIN percent of the limit. The diodes go on
# free sites, every other cell keeps its place, and only the nets with a new diode are routed
# again (the port and SRAM nets as well, and then every net, if the router stops). Later rounds,
# up to SRAM_ANTENNA_ROUNDS, repair what the new routes take over either ratio, with another
# diode where a pin's first one joins the net only above the layer that is over. The stage stops
# if a pin or net is still over after the last round.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage mend
hold_spares
apply_route_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/sram_antenna.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# each SRAM input pin's own cumulative ratio, the largest over its layers, from the LEFs
set pin_ratio [dict create]
foreach lef $::env(SRAM_LEFS) {
  set macro ""
  set pin ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAMAXAREACAR {
        set value [lindex $words 1]
        set key [list $macro $pin]
        if {![dict exists $pin_ratio $key] || [dict get $pin_ratio $key] < $value} {
          dict set pin_ratio $key $value
        }
      }
    }
  }
  close $file
}
if {![dict size $pin_ratio]} { error "no ANTENNAMAXAREACAR in the SRAM LEFs" }

proc sram_input_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Every SRAM input pin of the nets, on every metal layer that no diffusion protects: the
# routed cumulative ratio that check_antennas reads, the pin's own ratio and the required ratio.
# Returns {net pin layer routed own required} rows, the pin named as the database names it.
proc sram_pin_ratios {nets} {
  set rows {}
  foreach net $nets {
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set text [utl::redirectStringEnd]
    set pin ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
      if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s+\((\S+)\)} $line -> inst mterm master]} {
        set pin [list $master $mterm "$inst/$mterm"]
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        set ratio ""
      } elseif {[regexp {^\s*Cumulative area ratio:\s+([-0-9.]+)} $line -> ratio]} {
      } elseif {[regexp {^\s*Required ratio:\s+([-0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
        if {$ratio eq "" || $pin eq ""} { error "unread antenna report of [$net getName]: $line" }
        lassign $pin master mterm name
        if {$required > 0 && [dict exists $::pin_ratio [list $master $mterm]]} {
          lappend rows [list [$net getName] $name $layer $ratio \
                          [dict get $::pin_ratio [list $master $mterm]] $required]
        }
        set ratio ""
      }
    }
  }
  return $rows
}

# SRAM inputs driven by logic, not by a tie cell
proc logic_input_pins {nets} {
  set pins {}
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}

# the SRAM pins whose sum on some layer comes within the margin of the required ratio
proc at_risk_pins {rows} {
  set pins {}
  foreach row $rows {
    lassign $row net pin layer routed own required
    if {$routed + $own > $required * (1.0 - $::env(SRAM_ANTENNA_MARGIN) / 100.0)} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc worst_rows {rows count} {
  set sorted [lsort -real -decreasing -index end \
                [lmap row $rows {list {*}$row [expr {([lindex $row 3] + [lindex $row 4]) / [lindex $row 5]}]}]]
  return [lrange $sorted 0 [expr {$count - 1}]]
}

proc show_worst {rows title} {
  note "$title: the five largest sums against the required ratio"
  foreach row [worst_rows $rows 5] {
    lassign $row net pin layer routed own required share
    note [format "  %s %s %s: routed %.1f + own %.1f = %.1f, required %.1f" \
            $net [string map {\\ {}} $pin] $layer $routed $own [expr {$routed + $own}] $required]
  }
}

source flow/eco_lib.tcl

# The antenna report prints bus bits without the escapes that the database keeps.
proc antenna_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names [string map {"[" "\\[" "]" "\\]"} [string map {\\ ""} $name]]
    }
  }
  close $file
  return [lsort -unique $names]
}

# a diode on a free site beside an SRAM pin, joined to the pin's net
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
if {$diode_master eq "NULL"} { error "no cell $::env(ANTENNA_CELL)" }
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
set diodes 0
proc add_diode {iterm} {
  set net [$iterm getNet]
  set inst [odb::dbInst_create $::block $::diode_master "sram_antenna_diode_$::diodes"]
  incr ::diodes
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  # outside the SRAM's pin edge, where its pins face the logic; legalization moves it to a free site
  set width [$::diode_master getWidth]
  set height [$::diode_master getHeight]
  set macro [[$iterm getInst] getBBox]
  if {$y - [$macro yMin] < [$macro yMax] - $y} {
    set y [expr {[$macro yMin] - $height}]
  } else {
    set y [$macro yMax]
  }
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $::diode_pin] connect $net
  return $inst
}

# The incremental global route gives the nets with a new diode their guides. Those nets are
# routed again and every other wire stays; if the router stops, the port and SRAM nets are routed
# again as well, and then every net, as in the mend stage.
proc route_new_pins {before} {
  set changed {}
  dict for {name items} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    lappend changed $name
  }
  note "nets with new pins: [llength $changed]"
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.rpt
  foreach scope {changed pinned every} {
    set cleared 0
    foreach net [$::block getNets] {
      if {[$net isSpecial]} continue
      set name [$net getName]
      if {$scope eq "changed" && $name ni $changed} continue
      if {$scope eq "pinned" && $name ni $changed && ![llength [$net getBTerms]] && ![macro_net $net]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    note "detailed route ($scope nets): $cleared wires cleared"
    if {![catch {detailed_route -output_drc $::stage_dir/route_drc.rpt \
                   -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]} return
    note "route of the changed nets stopped ($message)"
    if {$scope eq "every"} { error "detailed route failed" }
  }
}

set cells_at_start [llength [$block getInsts]]
set nets [sram_input_nets]
note "nets into SRAM inputs: [llength $nets]"
set logic_pins [logic_input_pins $nets]
note "SRAM inputs driven by logic: [llength $logic_pins]"
set protected [dict create]
for {set round 1} {$round <= $::env(SRAM_ANTENNA_ROUNDS) + 1} {incr round} {
  set rows [sram_pin_ratios $nets]
  show_worst $rows "round $round"
  set risky [at_risk_pins $rows]
  set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
  set over [antenna_nets $stage_dir/antenna_$round.rpt]
  if {[llength $over] != $violations} { error "the antenna report lists [llength $over] nets, check_antennas counted $violations" }
  note "round $round: [llength $risky] SRAM pins within $::env(SRAM_ANTENNA_MARGIN)% of the ratio: [join [lmap pin $risky {string map {\\ {}} $pin}] { }]"
  note "round $round: $violations nets over check_antennas' ratio: [join $over { }]"
  set new_pins $risky
  if {$round == 1} {
    note "round 1: a diode beside each of the [llength $logic_pins] SRAM inputs driven by logic"
    set new_pins [lsort -unique [concat $new_pins $logic_pins]]
  }
  if {![llength $new_pins] && !$violations} break
  if {$round > $::env(SRAM_ANTENNA_ROUNDS)} {
    error "after $::env(SRAM_ANTENNA_ROUNDS) rounds [llength $risky] SRAM pins and $violations nets stay over the ratio"
  }
  set before [net_pins]
  set old_cells [cell_masters]
  global_route -start_incremental
  # a net that the new routes took over check_antennas' own ratio gets the repair's diodes
  if {$violations} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  }
  foreach pin $new_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set diode [add_diode $iterm]
    dict lappend protected $pin [$diode getName]
    if {$pin ni $logic_pins || $round > 1} {
      note "round $round: [$diode getName] on [[$iterm getNet] getName] beside [string map {\\ {}} $pin]"
    }
  }
  legalize_new_cells $old_cells
  route_new_pins $before
  if {[file size $stage_dir/route_drc.rpt]} { error "detailed route left violations ($stage_dir/route_drc.rpt)" }
}
# distance from each diode to its pin, and the farthest
set farthest 0
set far_pin ""
foreach {pin names} $protected {
  set name [lindex $names end]
  set box [[$block findInst $name] getBBox]
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  if {$distance > $farthest} {
    set farthest $distance
    set far_pin $pin
  }
  puts $report [format "%s at (%.2f, %.2f) um, %.1f um from %s" $name [expr {[$box xMin] / double($dbu)}] \
                  [expr {[$box yMin] / double($dbu)}] $distance [string map {\\ {}} $pin]]
}
note [format "farthest diode from its pin: %.1f um (Manhattan), beside %s" $farthest [string map {\\ {}} $far_pin]]
set added [expr {[llength [$block getInsts]] - $cells_at_start}]
note "diodes beside SRAM pins: $diodes, cells added in all: $added"
close $report

connect_supplies
check_supplies
save_stage sram_antenna
extract_routed_parasitics
# hold is mended in the next stage
report_backend_timing
