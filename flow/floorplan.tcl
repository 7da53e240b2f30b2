# Floorplan: outline, macro rows, keep-out and pins
source flow/common.tcl

read_kit
read_verilog $build_dir/synth/synth.v
link_design $::env(DESIGN)
read_constraints
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Utilization counts the synthesized cells without ABC buffers, and the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# One tie cell for each constant load, and no ABC buffers. Tie cells that the RTL places itself
# (u_overrun_reserved, which revision A1 replaces with its overrun flag) keep their one load and
# their name. They are held only for the tie repair, since a held cell gets no supply connection.
set rtl_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [string match *u_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend rtl_ties $inst
  }
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
foreach inst $rtl_ties { $inst setDoNotTouch 0 }
remove_buffers

# outline
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite CoreSite]] ne "NULL"} { set site_master $found }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set core_width [expr {$core_height * $::env(ASPECT_RATIO)}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
# The die keeps the 1.6:1 outline too, so the side margins come out wider than the top and bottom.
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin [expr {ceil(($::env(ASPECT_RATIO) * $die_height - $core_width) / 2.0 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]

# Tracks sit on the cells' own grid: 0.48 um across and 0.42 um up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by owning unit and size; a bank's slot is the single digit in its instance name.
proc find_banks {unit size} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![string match "RM_IHPSG13_1P_${size}_*" $master]} continue
    if {![string match "${unit}.*" [$inst getName]]} continue
    set slot 0
    regexp {(?:bank_|\[)(\d)\]?} [$inst getName] -> slot
    lappend found [list $slot $inst]
  }
  return [lmap item [lsort -index 0 -integer $found] {lindex $item 1}]
}
proc expect_banks {list count what} {
  if {[llength $list] != $count} { error "expected $count $what, found [llength $list]" }
}
set tracked [find_banks u_channel_tracker 256x64]
set combining [find_banks u_combiner 256x64]
set scales [find_banks u_combiner 256x16]
set codebook [find_banks u_precoder_quantizer 256x64]
set feedback [find_banks u_precoder_quantizer 256x32]
expect_banks $tracked 4 "tracked-channel banks"
expect_banks $combining 4 "combining banks"
expect_banks $scales 4 "scale banks"
expect_banks $codebook 1 "codebook bank"
expect_banks $feedback 1 "feedback bank"
for {set i 0} {$i < 4} {incr i} {
  set bank(t$i) [lindex $tracked $i]
  set bank(c$i) [lindex $combining $i]
  set bank(l$i) [lindex $scales $i]
}
set bank(cb) [lindex $codebook 0]
set bank(fb) [lindex $feedback 0]
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != 14} { error "expected 14 macros, found $macro_count" }

proc macro_width {key} { return [expr {[[$::bank($key) getMaster] getWidth] / double($::dbu)}] }
proc macro_height {key} { return [expr {[[$::bank($key) getMaster] getHeight] / double($::dbu)}] }
set height [macro_height c0]
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)
set x_west $margin
set x_east [expr {$margin + $core_width}]

# Band heights share what the five macro rows leave, south to north: combiner, engines, MAC side.
lassign $::env(BAND_SHARES) combiner_share engine_share mac_share
set free_height [expr {$core_height - 5 * $height - $gap}]
set y_row_a $margin_y
set y_row_b [expr {$y_row_a + $height + $free_height * $combiner_share}]
set y_row_c [expr {$y_row_b + $height + $gap}]
set y_row_d [expr {$y_row_c + $height + $free_height * $engine_share}]
set y_row_e [expr {$margin_y + $core_height - $height}]

# Rows A and B hold a C and an L bank at each end, leaving the route gap in the middle.
set half_row [expr {[macro_width c0] + $gap + [macro_width l0]}]
set gap_west [expr {$x_west + $half_row}]
set gap_east [expr {$x_east - $half_row}]
if {$gap_east - $gap_west < $::env(ROUTE_GAP)} {
  error [format "core %.1f um wide leaves a %.1f um gap in rows A and B" $core_width [expr {$gap_east - $gap_west}]]
}

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc put_macro {key x y orientation} {
  set x [snap $x $::site_width $::margin]
  set y [snap $y 0.005 0]
  place_macro -macro_name [$::bank($key) getName] -location [list $x $y] -orientation $orientation -exact
  $::bank($key) setPlacementStatus FIRM
  set ::placed($key) [list $x $y $orientation]
}

# row A, south edge, pins facing the combiner band
put_macro c0 $x_west $y_row_a MX
put_macro l0 [expr {$x_west + [macro_width c0] + $gap}] $y_row_a MX
put_macro c1 [expr {$x_east - [macro_width c1]}] $y_row_a MX
put_macro l1 [expr {$x_east - [macro_width c1] - $gap - [macro_width l1]}] $y_row_a MX

# row B, pins facing the combiner band
put_macro c2 $x_west $y_row_b R0
put_macro l2 [expr {$x_west + [macro_width c2] + $gap}] $y_row_b R0
put_macro c3 [expr {$x_east - [macro_width c3]}] $y_row_b R0
put_macro l3 [expr {$x_east - [macro_width c3] - $gap - [macro_width l3]}] $y_row_b R0

# row C, back to back with B, its gap lined up with B's
put_macro t0 [expr {$gap_west - [macro_width t0]}] $y_row_c MX
put_macro t1 $gap_east $y_row_c MX

# row D, west part, pins facing the engine band. No signal layer crosses a macro upright (Metal2
# and Metal4 are blocked over it, Metal5 runs east-west), so a route gap between T2 and T3 carries
# the nets between the engine band and the MAC band that would otherwise go round the row's ends.
set row_d_gap $::env(ROW_D_GAP)
put_macro t2 $x_west $y_row_d R0
put_macro t3 [expr {$x_west + [macro_width t2] + $row_d_gap}] $y_row_d R0
set row_d_east [expr {$x_west + [macro_width t2] + $row_d_gap + [macro_width t3]}]
if {$x_east - $row_d_east < $::env(ROUTE_GAP)} {
  error [format "row D leaves %.1f um open at its east end" [expr {$x_east - $row_d_east}]]
}

# row E, north-east, pins facing the MAC band
put_macro cb [expr {$x_east - [macro_width cb]}] $y_row_e R0
put_macro fb [expr {$x_east - [macro_width cb] - $gap - [macro_width fb]}] $y_row_e R0

foreach key [lsort [array names placed]] {
  puts "macro $key [$bank($key) getName] at $placed($key)"
}
foreach key [array names bank] { $bank($key) setPlacementStatus FIRM }

# keep-out for the process monitor
set keepout_size $::env(KEEPOUT_SIZE)
set keepout_x0 [expr {$::env(KEEPOUT_X) * $die_width - $keepout_size / 2.0}]
set keepout_y0 [expr {$::env(KEEPOUT_Y) * $die_height - $keepout_size / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set engine_low [expr {$y_row_c + $height + $halo}]
set engine_high [expr {$y_row_d - $halo}]
if {$keepout_y0 < $engine_low || $keepout_y1 > $engine_high} {
  error "keep-out $keepout_y0..$keepout_y1 leaves the engine band $engine_low..$engine_high"
}
set box [lmap v [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {expr {round($v * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts [format "keep-out %.2f %.2f %.2f %.2f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Rows are cut at the macro halos and at the keep-out, so the Metal1 followpins stop there too.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMax] > [lindex $box 0] && [$row_box xMin] < [lindex $box 2]
      && [$row_box yMax] > [lindex $box 1] && [$row_box yMin] < [lindex $box 3]} {
    set name [$row getName]
    set orient [$row getOrient]
    set site_obj [$row getSite]
    set y [$row_box yMin]
    set spacing [$row getSpacing]
    set x_low [$row_box xMin]
    set x_high [$row_box xMax]
    odb::dbRow_destroy $row
    if {[lindex $box 0] - $x_low >= 14 * $dbu} {
      odb::dbRow_create $block ${name}_w $site_obj $x_low $y $orient HORIZONTAL \
        [expr {([lindex $box 0] - $x_low) / $spacing}] $spacing
    }
    if {$x_high - [lindex $box 2] >= 14 * $dbu} {
      set start [expr {$x_low + int(ceil(double([lindex $box 2] - $x_low) / $spacing)) * $spacing}]
      odb::dbRow_create $block ${name}_e $site_obj $start $y $orient HORIZONTAL \
        [expr {($x_high - $start) / $spacing}] $spacing
    }
  }
}

# pins
set ports_west_fft [get_ports {fft_*}]
set ports_west_est [get_ports {est_*}]
set ports_east [get_ports {dmp_*}]
set band_combiner [list [expr {$y_row_a + $height + $halo}] [expr {$y_row_b - $halo}]]
set band_engine [list $engine_low $engine_high]
set north_end [expr {[lindex $placed(fb) 0] - $halo}]
set north_span [expr {$north_end - $x_west - $halo}]
set north_test [list [expr {$x_west + $halo}] [expr {$x_west + $halo + 0.2 * $north_span}]]
set north_mac [list [lindex $north_test 1] [expr {$x_west + $halo + 0.8 * $north_span}]]
set north_clock [list [lindex $north_mac 1] $north_end]
set_io_pin_constraint -pin_names $ports_west_fft -region "left:[join $band_combiner -]"
set_io_pin_constraint -pin_names $ports_west_est -region "left:[join $band_engine -]"
set_io_pin_constraint -pin_names $ports_east -region "right:[join $band_combiner -]"
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region "top:[join $north_test -]"
set_io_pin_constraint -pin_names [get_ports {mac_*}] -region "top:[join $north_mac -]"
set_io_pin_constraint -pin_names [get_ports {clk_core clk_mac rst_core_n rst_mac_n}] -region "top:[join $north_clock -]"
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

# legality
foreach key [array names bank] {
  set inst $bank($key)
  set inst_box [$inst getBBox]
  if {[$inst_box xMin] < 0 || [$inst_box xMax] > $die_width * $dbu
      || [$inst_box yMax] > $die_height * $dbu || [$inst_box yMin] < 0} {
    error "macro $key lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX}} { error "macro $key is turned to [$inst getOrient]" }
  if {[$inst_box xMin] % 5 || [$inst_box yMin] % 5} { error "macro $key is off the manufacturing grid" }
  foreach other [array names bank] {
    if {$other eq $key} continue
    set other_box [$bank($other) getBBox]
    if {[$inst_box xMin] < [$other_box xMax] && [$other_box xMin] < [$inst_box xMax]
        && [$inst_box yMin] < [$other_box yMax] && [$other_box yMin] < [$inst_box yMax]} {
      error "macros $key and $other overlap"
    }
  }
}
check_constraints

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "core_width_um %.2f\ncore_height_um %.2f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.2f" \
  $core_width $core_height $cell_area $macro_area $utilization]
puts $report [format "keepout_um %.2f %.2f %.2f %.2f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts $report [format "bands_um %.2f %.2f %.2f %.2f %.2f" $y_row_a $y_row_b $y_row_c $y_row_d $y_row_e]
close $report
save_stage floorplan
