# Fill, supplies and the final database with its DEF and netlist
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
use_signoff_views
load_stage sram_mend

# plain fill only, since decap cells break M1.b beside routed Metal1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

extract_routed_parasitics
report_backend_timing
