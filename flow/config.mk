# Flow settings for sanya_bfrx, by stage

DESIGN        := sanya_bfrx
PLATFORM      := ihp-sg13g2
PDK_ROOT      ?= /opt/pdk
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OPENROAD_THREADS := 8

# libraries
TECH_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS         := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS     := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS     := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS     := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
TYPICAL_LIBS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# From the clock tree on, the flow times with the standard-cell views that sign-off reads, the
# platform's revision of them. The kit's newer views give each input pin a range of capacitance,
# and its upper end read release 1.3's worst path 0.30 ns slower than sign-off (run record r37).
# Synthesis and placement keep the kit's views.
PLATFORM_LIB  := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
SIGNOFF_SLOW_LIBS    := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))
SIGNOFF_FAST_LIBS    := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(FAST_LIBS))
SIGNOFF_TYPICAL_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(filter-out %/sg13g2_stdcell_typ_1p20V_25C.lib,$(TYPICAL_LIBS))
SIGNOFF_VIEWS = $(SIGNOFF_SLOW_LIBS) $(SIGNOFF_TYPICAL_LIBS) $(SIGNOFF_FAST_LIBS)
SDC_FILE      := flow/constraints/func.sdc
FLOW_SDC      := $(SDC_FILE) flow/constraints/func_scan_off.sdc
DONT_USE      := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# synthesis
CLOCK_PERIOD_PS := 7272
ABC_SCRIPT    := flow/abc_delay.script
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
TIE_LO        := sg13g2_tielo L_LO
TIE_HI        := sg13g2_tiehi L_HI
synth_VARS    := CLOCK_PERIOD_PS SYNTH_DONT_USE TIE_LO TIE_HI

# floorplan: outline from utilization until RTL freeze, then CORE_WIDTH and CORE_HEIGHT fix it
CORE_UTILIZATION := 53
ASPECT_RATIO  := 1.6
CORE_MARGIN   := 10
CORE_WIDTH    := 2258.88
CORE_HEIGHT   := 1413.72
MACRO_HALO    := 20
MACRO_GAP     := 5
ROUTE_GAP     := 100
ROW_D_GAP     := 150
BAND_SHARES   := 0.26 0.52 0.22
KEEPOUT_SIZE  := 70
KEEPOUT_X     := 0.40
KEEPOUT_Y     := 0.55
PIN_LAYER_H   := Metal3
PIN_LAYER_V   := Metal2
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal5
floorplan_VARS := CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_HALO MACRO_GAP \
                  ROUTE_GAP ROW_D_GAP BAND_SHARES KEEPOUT_SIZE KEEPOUT_X KEEPOUT_Y PIN_LAYER_H PIN_LAYER_V \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# scan
SCAN_CELLS    := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1
SCAN_CHAINS_CORE := 7
SCAN_CHAINS_MAC  := 1
scan_VARS     := SCAN_CELLS

# power grid
FOLLOWPIN_WIDTH := 0.44
TM1_WIDTH     := 4.0
TM1_PITCH     := 50.0
M5_MACRO_WIDTH := 2.0
M5_MACRO_PITCH := 20.0
pdn_VARS      := FOLLOWPIN_WIDTH TM1_WIDTH TM1_PITCH M5_MACRO_WIDTH M5_MACRO_PITCH

# spare groups
SPARE_CELLS   := sg13g2_tielo sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_sdfrbpq_1
SPARE_REACH   := 60
SPARE_SAMPLE  := 5
SPARE_MARGIN  := 3
SPARE_END_ROOM := 4
SPARE_LATTICE_OVER := 1
SPARE_SHARE_TARGET := 3
spares_VARS   := SPARE_CELLS SPARE_REACH SPARE_SAMPLE SPARE_MARGIN SPARE_END_ROOM SPARE_LATTICE_OVER

# global placement and scan stitching
PLACE_DENSITY_STEP := 0.20
# SRAM output registers: staggered rows beside the pin edge, outside the macro halo
DOUT_ROWS     := 3
global_place_VARS := PLACE_DENSITY_STEP SCAN_CHAINS_CORE SCAN_CHAINS_MAC MACRO_HALO DOUT_ROWS

# detailed placement with electrical repair, and buffer trees on the nets with the most loads
TREE_MIN_LOADS := 256
TREE_FANOUT   := 8
TREE_LEAF_BUFFER := sg13g2_buf_4
TREE_UPPER_BUFFER := sg13g2_buf_8
TREE_PORTS    := test_mode scan_en rst_core_n rst_mac_n
detail_place_VARS := TREE_PORTS TREE_MIN_LOADS TREE_FANOUT TREE_LEAF_BUFFER TREE_UPPER_BUFFER

# setup repair
SETUP_MARGIN  := 0.05
TNS_END_PERCENT := 100
REPAIR_PASSES := 20
place_VARS    := SETUP_MARGIN TNS_END_PERCENT REPAIR_PASSES
