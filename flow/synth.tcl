# Synthesis of sanya_bfrx with yosys and read_slang
yosys -import

set out $::env(STAGE_DIR)
set kit_libs $::env(SLOW_LIBS)
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $cell }

# cells and macros as black boxes
foreach lib $kit_libs { read_liberty -lib $lib }

read_slang --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Register arrays become flops here, one word per element. The memory passes of synth would
# widen them (opt_mem_widen) into a few long words, whose flops then carry the names of other
# RTL registers (g[1][0] holding g[4][0]), and the proof against the RTL pairs them wrongly.
yosys proc
flatten
memory_collect
memory_map

# Coarse synthesis, flat. Multipliers become Booth arrays and adders get a Sklansky carry tree,
# since the ripple carry that the plain mapping leaves is many gates deep at the slow corner.
synth -flatten -booth -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -extra-map +/choices/sklansky.v -run fine:
opt -purge

# Flop names follow the RTL registers, which keeps the equivalence proof short.
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty [lindex $kit_libs 0] {*}$dont_use
opt

# logic, mapped for delay at the core period
setundef -zero
abc -script $::env(ABC_SCRIPT) -liberty [lindex $kit_libs 0] {*}$dont_use -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)

# netlist
check -assert -mapped
tee -o $out/stat.rpt stat {*}[concat {*}[lmap lib $kit_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell count without buffers and ties, as the size target counts it
proc count_cells {pattern} {
  set text [tee -q -s result.string select -count $::env(DESIGN)/t:$pattern]
  regexp {(\d+) objects} $text -> count
  return $count
}
set all [count_cells *]
set buffers [count_cells sg13g2_buf_*]
set ties [expr {[count_cells sg13g2_tielo] + [count_cells sg13g2_tiehi]}]
set macros [count_cells RM_IHPSG13_*]
set flops [count_cells sg13g2_dfrbp*]
set report [open $out/cells.rpt w]
puts $report "cells $all"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "logic_cells [expr {$all - $buffers - $ties}]"
close $report
