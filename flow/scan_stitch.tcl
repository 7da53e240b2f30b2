# Scan chains stitched by placement: chains 0 to 6 on clk_core, chain 7 on clk_mac

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# The clock port behind a register, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind what
    if {$kind eq "port"} { return $what }
    if {$kind ne "pin"} break
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

# A register has a real reset when its RESET_B is driven by logic, not by a tie cell.
proc has_reset {name} {
  set pin [[ord::get_db_block] findInst $name]
  set pin [$pin findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
  lassign [net_driver [$pin getNet]] kind what
  if {$kind eq "port"} { return 1 }
  if {$kind ne "pin"} { return 0 }
  return [expr {![string match sg13g2_tie* [[[$what getInst] getMaster] getName]]}]
}

set block [ord::get_db_block]
set chain_count(clk_core) $::env(SCAN_CHAINS_CORE)
set chain_count(clk_mac) $::env(SCAN_CHAINS_MAC)
set first_chain(clk_core) 0
set first_chain(clk_mac) $::env(SCAN_CHAINS_CORE)

# scan registers and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists chain_count($root)]} { error "[$inst getName] is clocked from $root" }
  dict set flops [$inst getName] $root
}

# A register whose only load is the data input of another register of its domain (a
# synchronizer's first stage, or any shift register) is stitched right before it, so that no
# chain ends on it and its output still feeds the next flop alone.
set next {}
set previous {}
dict for {name root} $flops {
  set net [[[$block findInst $name] findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set target [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $target] || $target eq $name} continue
  if {[dict get $flops $target] ne $root || [dict exists $previous $target]} continue
  dict set next $name $target
  dict set previous $target $name
}

# units: runs of linked registers, placed at their first register
set units(clk_core) {}
set units(clk_mac) {}
dict for {name root} $flops {
  if {[dict exists $previous $name]} continue
  set members [list $name]
  set cursor $name
  while {[dict exists $next $cursor]} {
    set cursor [dict get $next $cursor]
    if {$cursor in $members} break
    lappend members $cursor
  }
  set box [[$block findInst $name] getBBox]
  lappend units($root) [list [$box xMin] [$box yMin] $members]
}

# Each chain takes a horizontal slice of equal length and runs through it in a serpentine.
set scan_en_net [[$block findBTerm scan_en] getNet]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [expr {50 * $dbu}]
set summary {}
foreach root {clk_core clk_mac} {
  set ordered [lsort -integer -index 1 $units($root)]
  set total 0
  foreach unit $ordered { incr total [llength [lindex $unit 2]] }
  set per_chain [expr {double($total) / $chain_count($root)}]
  set slices {}
  set slice {}
  set filled 0
  set chain 0
  foreach unit $ordered {
    lappend slice $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ($chain + 1) * $per_chain && $chain < $chain_count($root) - 1} {
      lappend slices $slice
      set slice {}
      incr chain
    }
  }
  lappend slices $slice
  while {[llength $slices] < $chain_count($root)} { lappend slices {} }

  set chain $first_chain($root)
  foreach slice $slices {
    if {![llength $slice]} { error "scan chain $chain on $root is empty" }
    set keyed {}
    foreach unit $slice {
      lassign $unit x y
      set band [expr {int($y / $lane)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach item $keyed { lappend order {*}[lindex [lindex $item 2] 2] }

    # A register without reset at the end would leave scan_out unknown after reset, so the
    # last lone register with a real reset moves to the end of the chain.
    if {![has_reset [lindex $order end]]} {
      set moved ""
      for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        set name [lindex $order $position]
        if {[dict exists $next $name] || [dict exists $previous $name]} continue
        if {[has_reset $name]} {
          set moved $name
          set order [lreplace $order $position $position]
          lappend order $name
          break
        }
      }
      if {$moved eq ""} { error "scan chain $chain on $root has no lone register with a reset to end on" }
    }

    # scan_in feeds the first register, each Q the next SCD, and the last Q drives scan_out.
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $net
    }
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SCE] connect $scan_en_net
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $net
      }
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      if {![llength [$old_net getITerms]]} { odb::dbNet_destroy $old_net }
    }
    lappend summary [list $chain $root [llength $order]]
    incr chain
  }
}

set report [open $stage_dir/scan_chains.rpt w]
foreach item $summary {
  puts $report "chain [lindex $item 0] clock [lindex $item 1] length [lindex $item 2]"
}
close $report
foreach item $summary { puts "scan chain [lindex $item 0] on [lindex $item 1]: [lindex $item 2] registers" }
