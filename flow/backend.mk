# Back end of sanya_bfrx: clock tree, routing, ECO, fill, GDS and the full sign-off

# clock tree
CTS_ROOT_BUFFER      := sg13g2_buf_16
CTS_CLUSTER_SIZE     := 8
CTS_PLAN_LEAF_BUFFER := sg13g2_buf_4
CTS_PLAN_UPPER_BUFFER := sg13g2_buf_16
CTS_PLAN_GRID        := 20
CTS_PLAN_BAND_GAP    := 1
CTS_PLAN_SPACING     := 800
CTS_PLAN_REPEATER    := sg13g2_buf_16
CTS_BALANCE_PERCENTILE := 99
CTS_BALANCE_STEP     := 0.15
CTS_BALANCE_BUFFER   := sg13g2_buf_2
CTS_BALANCE_ROUNDS   := 8
CTS_TRIM_THRESHOLD   := 0.10
CTS_TRIM_ROUNDS      := 3
CTS_DOWNSIZE_MARGIN  := 0.30
CTS_DOWNSIZE_BUFFER  := sg13g2_buf_8
CTS_DOWNSIZE_REACH   := 400
CTS_CLUSTER_DIAMETER := 150
CTS_LEAF_SLEW        := 0.20
CTS_ROUTED_LEAF_SLEW := 0.19
CTS_LEAF_BUFFERS     := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_BRANCH_SLEW      := 0.10
CTS_BRANCH_BUFFERS   := sg13g2_buf_16
CTS_REPAIR_PASSES    := 10
HOLD_MARGIN          := 0.04
CTS_HOLD_NEW_NET_MARGIN := 0.02
CTS_HOLD_SETUP_MARGIN := 0.30
cts_VARS := CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_PLAN_LEAF_BUFFER CTS_PLAN_UPPER_BUFFER \
            CTS_PLAN_GRID CTS_PLAN_BAND_GAP CTS_PLAN_SPACING CTS_PLAN_REPEATER CTS_BALANCE_PERCENTILE \
            CTS_BALANCE_STEP CTS_BALANCE_BUFFER CTS_BALANCE_ROUNDS CTS_TRIM_THRESHOLD CTS_TRIM_ROUNDS CTS_DOWNSIZE_MARGIN CTS_DOWNSIZE_BUFFER \
            CTS_DOWNSIZE_REACH CTS_LEAF_SLEW CTS_ROUTED_LEAF_SLEW CTS_LEAF_BUFFERS CTS_BRANCH_SLEW \
            CTS_BRANCH_BUFFERS CTS_REPAIR_PASSES HOLD_MARGIN CTS_HOLD_NEW_NET_MARGIN CTS_HOLD_SETUP_MARGIN SETUP_MARGIN TNS_END_PERCENT SIGNAL_LAYERS \
            LAYER_ADJUSTMENTS SIGNOFF_VIEWS

# extraction after routing as sign-off extracts: nominal rules, fixed cut resistance, and
# capacitance scaled per corner
EXTRACT_C_FACTORS    := slow:1.12 typ:1.0 fast:0.88
EXTRACT_CUT_RES      := Cont:22.0 Via1:20.0 Via2:20.0 Via3:20.0 Via4:20.0 TopVia1:4.0 TopVia2:2.2

# global route and antenna repair
SIGNAL_LAYERS        := Metal2-Metal5
LAYER_ADJUSTMENTS    := Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
GLOBAL_ROUTE_ARGS    :=
ANTENNA_CELL         := sg13g2_antennanp
ANTENNA_MARGIN       := 30
ANTENNA_ITERATIONS   := 5
GLOBAL_ROUTE_REPAIR_PASSES := 10
global_route_VARS := SIGNAL_LAYERS LAYER_ADJUSTMENTS GLOBAL_ROUTE_ARGS ANTENNA_CELL ANTENNA_MARGIN ANTENNA_ITERATIONS ANTENNA_ROUNDS \
                     GLOBAL_ROUTE_REPAIR_PASSES SETUP_MARGIN TNS_END_PERCENT HOLD_MARGIN SIGNOFF_VIEWS

# detailed route, on the layers of the global route
ROUTE_END_ITERATION  := 64
detail_route_VARS := SIGNAL_LAYERS ROUTE_END_ITERATION EXTRACT_C_FACTORS EXTRACT_CUT_RES SIGNOFF_VIEWS

# ECO on the routed database. Its setup margin is sign-off's 0.117 ns target and 0.03 ns for the
# wires that the ECO's own routes change, now that the flow times as sign-off does.
ECO_SETUP_MARGIN     := 0.15
ECO_PASSES           := 10
ANTENNA_ROUNDS       := 3
ECO_ELECTRICAL_MARGIN := 10
ECO_WIRE_BUFFER      := sg13g2_buf_8
ECO_STAGE_DELAY      := 0.8
ECO_STAGE_PATHS      := 500
eco_VARS := ECO_PASSES ANTENNA_ROUNDS ECO_ELECTRICAL_MARGIN ECO_WIRE_BUFFER ECO_STAGE_DELAY \
            ECO_STAGE_PATHS HOLD_MARGIN ECO_SETUP_MARGIN SIGNAL_LAYERS LAYER_ADJUSTMENTS \
            ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_MARGIN EXTRACT_C_FACTORS EXTRACT_CUT_RES SIGNOFF_VIEWS

# last fixes on the routed database, routing again only the nets that change
FIX_ANTENNA_ROUNDS   := 4
FIX_PORT_INTERFACES  := fft est dmp mac_rx mac_tx
FIX_PORT_SPREAD      := 0.30
FIX_LEAF_SLEW        := 0.22
FIX_MACRO_BUFFER     := sg13g2_buf_2
FIX_HOLD_CELLS       := sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Delay cells go before pins under the hold margin, and a pin left under sign-off's hold target
# stops the flow.
MEND_HOLD_MARGIN     := 0.04
HOLD_TARGET          := 0.038
fix_VARS := FIX_HOLD_CELLS FIX_ANTENNA_ROUNDS FIX_PORT_INTERFACES FIX_PORT_SPREAD FIX_LEAF_SLEW FIX_MACRO_BUFFER CTS_LEAF_BUFFERS ECO_PASSES \
            ECO_WIRE_BUFFER HOLD_MARGIN ECO_SETUP_MARGIN MEND_HOLD_MARGIN SIGNAL_LAYERS LAYER_ADJUSTMENTS \
            ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_MARGIN EXTRACT_C_FACTORS EXTRACT_CUT_RES SIGNOFF_VIEWS
mend_VARS := FIX_HOLD_CELLS FIX_ANTENNA_ROUNDS MEND_HOLD_MARGIN HOLD_TARGET ECO_SETUP_MARGIN ECO_PASSES SIGNAL_LAYERS LAYER_ADJUSTMENTS \
             ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_MARGIN EXTRACT_C_FACTORS EXTRACT_CUT_RES SIGNOFF_VIEWS

# antenna ratios at the SRAM inputs with the SRAM's own ratio added (flow/sram_antenna.tcl): each
# SRAM pin whose sum comes within SRAM_ANTENNA_MARGIN percent of the limit gets a diode beside
# it, in up to SRAM_ANTENNA_ROUNDS rounds. The GDS read 222 on one address pin where
# check_antennas' 181.6 and the pin's own 39.7 make 221.2, so 10% covers what the two differ by.
SRAM_ANTENNA_MARGIN  := 10
SRAM_ANTENNA_ROUNDS  := 3
sram_antenna_VARS := SRAM_ANTENNA_MARGIN SRAM_ANTENNA_ROUNDS ANTENNA_CELL ANTENNA_MARGIN SRAM_LEFS SIGNAL_LAYERS LAYER_ADJUSTMENTS ROUTE_END_ITERATION \
                     HOLD_TARGET EXTRACT_C_FACTORS EXTRACT_CUT_RES SIGNOFF_VIEWS
# slew and capacitance on the nets with a diode and the nets over a limit
# (flow/sram_electrical.tcl): an SRAM input or a driver whose check comes within
# SRAM_ELECTRICAL_MARGIN percent of its limit gets a buffer; setup and hold after it in the SRAM
# mend stage (flow/sram_mend.tcl)
SRAM_ELECTRICAL_MARGIN := 10
sram_electrical_VARS := SRAM_ELECTRICAL_MARGIN FIX_MACRO_BUFFER ECO_WIRE_BUFFER FIX_ANTENNA_ROUNDS ANTENNA_CELL ANTENNA_MARGIN \
                        SIGNAL_LAYERS LAYER_ADJUSTMENTS ROUTE_END_ITERATION EXTRACT_C_FACTORS EXTRACT_CUT_RES SIGNOFF_VIEWS
sram_mend_VARS := $(mend_VARS)

# fill, final database and GDS
FILL_CELLS           := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
LAYER_MAP            := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS             := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS             := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
final_VARS := FILL_CELLS LAYER_MAP CELL_GDS SRAM_GDS SIGNOFF_VIEWS

BACKEND_STAGES := cts global_route detail_route eco fix mend sram_antenna sram_electrical sram_mend
export $(sort $(foreach s,$(BACKEND_STAGES) final,$($(s)_VARS)))

cts_FILES           := flow/common.tcl flow/backend.tcl flow/clock_tree.tcl flow/clock_plan.tcl flow/cts.tcl $(FLOW_SDC)
global_route_FILES  := flow/common.tcl flow/backend.tcl flow/global_route.tcl
detail_route_FILES  := flow/common.tcl flow/backend.tcl flow/detail_route.tcl
eco_FILES           := flow/common.tcl flow/backend.tcl flow/eco_lib.tcl flow/eco.tcl
fix_FILES           := flow/common.tcl flow/backend.tcl flow/eco_lib.tcl flow/clock_tree.tcl flow/clock_fix.tcl \
                       flow/fix.tcl
mend_FILES          := flow/common.tcl flow/backend.tcl flow/eco_lib.tcl flow/mend.tcl
sram_antenna_FILES  := flow/common.tcl flow/backend.tcl flow/eco_lib.tcl flow/sram_antenna.tcl
sram_electrical_FILES := flow/common.tcl flow/backend.tcl flow/eco_lib.tcl flow/electrical_check.tcl flow/sram_electrical.tcl
sram_mend_FILES     := flow/common.tcl flow/backend.tcl flow/eco_lib.tcl flow/electrical_check.tcl flow/sram_mend.tcl
final_FILES         := flow/common.tcl flow/backend.tcl flow/finish.tcl flow/gds.py
cts_PREVIOUS          := place
global_route_PREVIOUS := cts
detail_route_PREVIOUS := global_route
eco_PREVIOUS          := detail_route
fix_PREVIOUS          := eco
mend_PREVIOUS         := fix
sram_antenna_PREVIOUS := mend
sram_electrical_PREVIOUS := sram_antenna
sram_mend_PREVIOUS    := sram_electrical
final_PREVIOUS        := sram_mend

.PHONY: $(BACKEND_STAGES) final signoff
$(foreach s,$(BACKEND_STAGES),$(eval $(call STAGE_RULES,$(s))))

# The final stage runs two tools: OpenROAD for fill and the database, KLayout for the GDS.
$(BUILD)/final/inputs.sha: FORCE $(BUILD)/sram_mend/inputs.sha
	@mkdir -p $(BUILD)/final
	@{ sha256sum $(final_FILES); \
	   echo '$(foreach v,$(COMMON_VARS) $(final_VARS),$(v)=$($(v)))'; \
	   cat $(BUILD)/sram_mend/inputs.sha; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BUILD)/final/done: $(BUILD)/final/inputs.sha $(BUILD)/sram_mend/done
	@echo "== final"
	@rm -f $@
	@STAGE_DIR=$(BUILD)/final BUILD=$(BUILD) $(OPENROAD) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	@$(PYTHON) flow/check_log.py $(BUILD)/final/finish.log
	@cd $(BUILD)/final && klayout -b -zz -r $(CURDIR)/flow/gds.py -rd design=$(DESIGN) \
	  -rd def_path=final.def -rd gds_path=final.gds > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@touch $@

final: $(BUILD)/final/done

# Each stage's database timed in sign-off's functional mode, the scan shift mode and the scan
# capture step, at the slow, typical and fast corners: make modes
MODE_NAMES            := func scan_shift scan_capture
func_MODE_SDC         := $(FLOW_SDC)
scan_shift_MODE_SDC   := flow/constraints/scan_shift.sdc
scan_capture_MODE_SDC := flow/constraints/scan_capture.sdc
scan_capture_MODE_FROM := scan_en
MODE_THREADS          := 4
MODE_STAGES           := place cts global_route detail_route eco fix mend sram_antenna sram_electrical sram_mend
place_MODE_ODB        := placed.odb
place_MODE_PARASITICS := placement
cts_MODE_PARASITICS   := global_routing
global_route_MODE_PARASITICS := global_routing
detail_route_MODE_PARASITICS := extracted
eco_MODE_PARASITICS   := extracted
fix_MODE_PARASITICS   := extracted
mend_MODE_PARASITICS  := extracted
sram_antenna_MODE_PARASITICS := extracted
sram_electrical_MODE_PARASITICS := extracted
sram_mend_MODE_PARASITICS := extracted
MODE_FILES := flow/common.tcl flow/backend.tcl flow/report_modes.tcl $(foreach m,$(MODE_NAMES),$($(m)_MODE_SDC))

# each stage timed with the views that it was built with
$(foreach s,$(MODE_STAGES),$(foreach c,SLOW TYPICAL FAST,$(eval $(s)_MODE_$(c)_LIBS := $(SIGNOFF_$(c)_LIBS))))
$(foreach c,SLOW TYPICAL FAST,$(eval place_MODE_$(c)_LIBS := $($(c)_LIBS)))

# $(call mode_report,STAGE,MODE)
mode_report = STAGE_DIR=$(BUILD)/$(1) BUILD=$(BUILD) MODE_NAME=$(2) \
  MODE_ODB=$(BUILD)/$(1)/$(or $($(1)_MODE_ODB),$(1).odb) MODE_PARASITICS=$($(1)_MODE_PARASITICS) \
  MODE_SDC="$($(2)_MODE_SDC)" MODE_FROM="$($(2)_MODE_FROM)" MODE_LIBS_SLOW="$($(1)_MODE_SLOW_LIBS)" \
  MODE_LIBS_TYP="$($(1)_MODE_TYPICAL_LIBS)" MODE_LIBS_FAST="$($(1)_MODE_FAST_LIBS)" MODE_C_FACTORS="$(EXTRACT_C_FACTORS)" \
  openroad -no_init -no_splash -threads $(MODE_THREADS) -exit flow/report_modes.tcl > $(BUILD)/$(1)/mode_$(2).log 2>&1

define MODE_RULES
$(BUILD)/$(1)/modes.sha: FORCE $(BUILD)/$(1)/inputs.sha
	@{ sha256sum $(MODE_FILES); echo '$(EXTRACT_C_FACTORS) $($(1)_MODE_SLOW_LIBS) $($(1)_MODE_TYPICAL_LIBS) $($(1)_MODE_FAST_LIBS)'; \
	   cat $(BUILD)/$(1)/inputs.sha; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/modes.done: $(BUILD)/$(1)/modes.sha $(BUILD)/$(1)/done
	@echo "== modes of $(1)"
	@rm -f $$@ $(BUILD)/$(1)/mode_*.failed
	@$(foreach m,$(MODE_NAMES),{ $(call mode_report,$(1),$(m)) || touch $(BUILD)/$(1)/mode_$(m).failed; } &) wait
	@for mode in $(MODE_NAMES); do \
	  if [ -e $(BUILD)/$(1)/mode_$$$$mode.failed ]; then tail -5 $(BUILD)/$(1)/mode_$$$$mode.log; exit 1; fi; \
	  $(PYTHON) flow/check_log.py $(BUILD)/$(1)/mode_$$$$mode.log || exit 1; \
	  cat $(BUILD)/$(1)/mode_$$$$mode.rpt; \
	done
	@touch $$@
endef
$(foreach s,$(MODE_STAGES),$(eval $(call MODE_RULES,$(s))))

.PHONY: modes
modes: $(foreach s,$(MODE_STAGES),$(BUILD)/$(s)/modes.done)

# Whole sign-off from a clean checkout: every stage of A0 to GDS, A1 by its ECO on A0's final
# database, A2 by its ECO on A1's, the sign-off command on all three, the project's own scan,
# reset, floorplan and clock tree checks on the three final databases (SRAM outputs on A0's,
# floorplan and spares on the placement too), their power splits, the layout and netlist
# comparisons of A1 and A2 with the revisions before them, the proofs of the engine logic, and
# the antenna ratios in each revision's GDS by the stricter deck, each beside the rest once its
# layout is there.
# A1's RTL, synthesis, ECO and sign-off run beside A0's sign-off and checks, and A2's beside
# A1's checks once A1's branch has ended, each sign-off on SIGNOFF_JOBS cores. A branch touches
# no file of the stages before it, and its log is printed once it ends. SIGNOFF_FLAGS passes
# flags to every sign-off (--release for a release run).
FINAL_ODB := $(BUILD)/final/final.odb
A1_FINAL_ODB = $(A1_BUILD)/final/final.odb
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final/done $(foreach s,$(MODE_STAGES),$(BUILD)/$(s)/modes.done)
	status=0; \
	mkdir -p $(A1_BUILD); \
	$(MAKE) --no-print-directory a1-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(A1_BUILD)/signoff.log 2>&1 & a1=$$!; \
	$(MAKE) --no-print-directory check-antenna-gds > $(BUILD)/final/antenna_gds.log 2>&1 & antenna0=$$!; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-split || status=1; \
	$(MAKE) --no-print-directory power-split-selftest || status=1; \
	scripts/sim_scan_shift.sh $(FINAL_ODB) || status=1; \
	scripts/sim_scan_shift.sh $(FINAL_ODB) selftest || status=1; \
	scripts/sim_reset_x.sh $(FINAL_ODB) || status=1; \
	scripts/sim_reset_x.sh selftest || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-dout || status=1; \
	$(MAKE) --no-print-directory check-dout-selftest || status=1; \
	$(MAKE) --no-print-directory check-clock-tree || status=1; \
	$(MAKE) --no-print-directory check-clock-tree-selftest || status=1; \
	$(MAKE) --no-print-directory check-extraction || status=1; \
	$(MAKE) --no-print-directory check-antenna-gds-selftest || status=1; \
	wait $$a1 || status=1; \
	cat $(A1_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory check-antenna-gds ANTENNA_GDS_LAYOUT=$(A1_BUILD)/final > $(A1_BUILD)/final/antenna_gds.log 2>&1 & antenna1=$$!; \
	mkdir -p $(A2_BUILD); \
	$(MAKE) --no-print-directory a2-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(A2_BUILD)/signoff.log 2>&1 & a2=$$!; \
	$(MAKE) --no-print-directory power-split POWER_RUN=build/signoff/$(DESIGN)_a1 POWER_NETLIST=$(A1_BUILD)/final/final.v \
	  || status=1; \
	scripts/sim_scan_shift.sh $(A1_FINAL_ODB) || status=1; \
	scripts/sim_reset_x.sh $(A1_FINAL_ODB) || status=1; \
	$(CHECK_FLOORPLAN) --odb $(A1_FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree FINAL_ODB=$(A1_FINAL_ODB) CLOCK_REPORTS=$(A1_BUILD)/final/clock_tree \
	  || status=1; \
	$(MAKE) --no-print-directory compare-layout-a1 || status=1; \
	$(MAKE) --no-print-directory compare-netlist-a1 || status=1; \
	wait $$a2 || status=1; \
	cat $(A2_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory check-antenna-gds ANTENNA_GDS_LAYOUT=$(A2_BUILD)/final > $(A2_BUILD)/final/antenna_gds.log 2>&1 & antenna2=$$!; \
	$(MAKE) --no-print-directory power-split POWER_RUN=build/signoff/$(DESIGN)_a2 POWER_NETLIST=$(A2_BUILD)/final/final.v \
	  || status=1; \
	scripts/sim_scan_shift.sh $(A2_FINAL_ODB) || status=1; \
	scripts/sim_reset_x.sh $(A2_FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-a2 || status=1; \
	$(MAKE) --no-print-directory check-clock-tree FINAL_ODB=$(A2_FINAL_ODB) CLOCK_REPORTS=$(A2_BUILD)/final/clock_tree \
	  || status=1; \
	$(MAKE) --no-print-directory compare-layout-a2 || status=1; \
	$(MAKE) --no-print-directory compare-netlist-a2 || status=1; \
	scripts/a2_bench_revisions.sh || status=1; \
	scripts/a2_bench_revisions.sh selftest || status=1; \
	$(MAKE) --no-print-directory prove-array-index || status=1; \
	$(MAKE) --no-print-directory prove-theta-index || status=1; \
	$(MAKE) --no-print-directory prove-norm-window || status=1; \
	$(MAKE) --no-print-directory prove-w-write-valid-reset || status=1; \
	wait $$antenna0 || status=1; \
	echo "A0's GDS antenna check:"; cat $(BUILD)/final/antenna_gds.log; \
	wait $$antenna1 || status=1; \
	echo "A1's GDS antenna check:"; cat $(A1_BUILD)/final/antenna_gds.log; \
	wait $$antenna2 || status=1; \
	echo "A2's GDS antenna check:"; cat $(A2_BUILD)/final/antenna_gds.log; \
	exit $$status
