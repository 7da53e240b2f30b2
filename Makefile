# Block flow of sanya_bfrx: make place, make ci
include flow/config.mk

BUILD       ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
PYTHON      ?= python3
SIGNOFF     ?= signoff
RTL_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

export DESIGN KIT SRAMS TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIBS FAST_LIBS SDC_FILE DONT_USE RTL_FILES
export ABC_SCRIPT SCAN_CHAINS_CORE SCAN_CHAINS_MAC SPARE_SHARE_TARGET

COMMON_VARS := DESIGN TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIBS FAST_LIBS DONT_USE
OPENROAD    := openroad -no_init -no_splash -threads $(OPENROAD_THREADS) -exit
OPENROAD_PY := openroad -python -no_splash -exit

# stage order, with each stage's own files
STAGES := synth floorplan scan pdn spares global_place detail_place place
export $(sort $(foreach s,$(STAGES),$($(s)_VARS)))

synth_FILES        := $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT)
floorplan_FILES    := flow/common.tcl flow/floorplan.tcl $(SDC_FILE)
scan_FILES         := flow/common.tcl flow/scan.tcl
pdn_FILES          := flow/common.tcl flow/pdn.tcl
spares_FILES       := flow/common.tcl flow/spares.tcl
global_place_FILES := flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl
detail_place_FILES := flow/common.tcl flow/detail_place.tcl flow/fanout_tree.tcl
place_FILES        := flow/common.tcl flow/place.tcl
synth_PREVIOUS        :=
floorplan_PREVIOUS    := synth
scan_PREVIOUS         := floorplan
pdn_PREVIOUS          := scan
spares_PREVIOUS       := pdn
global_place_PREVIOUS := spares
detail_place_PREVIOUS := global_place
place_PREVIOUS        := detail_place
synth_TOOL        = yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl >/dev/null
OPENROAD_TOOL     = $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: all ci tcl clean check-floorplan early $(STAGES) FORCE
all: place

# A stage reruns when the hash of its scripts, its settings and the stage before it changes, not on file dates.
define STAGE_RULES
$(BUILD)/$(1)/inputs.sha: FORCE $(if $($(1)_PREVIOUS),$(BUILD)/$($(1)_PREVIOUS)/inputs.sha)
	@mkdir -p $(BUILD)/$(1)
	@{ sha256sum $($(1)_FILES); \
	   echo '$(foreach v,$(COMMON_VARS) $($(1)_VARS),$(v)=$($(v)))'; \
	   $(if $($(1)_PREVIOUS),cat $(BUILD)/$($(1)_PREVIOUS)/inputs.sha;) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha $(if $($(1)_PREVIOUS),$(BUILD)/$($(1)_PREVIOUS)/done)
	@echo "== $(1)"
	@rm -f $$@
	@STAGE_DIR=$(BUILD)/$(1) BUILD=$(BUILD) $(if $(filter synth,$(1)),$(synth_TOOL),$(call OPENROAD_TOOL,$(1)))
	@$(PYTHON) flow/check_log.py $(BUILD)/$(1)/$(1).log
	@touch $$@

$(1): $(BUILD)/$(1)/done
endef
$(foreach s,$(STAGES),$(eval $(call STAGE_RULES,$(s))))

FORCE:

# floorplan and scan targets on the placed design, and on two copies that must fail: one SRAM turned,
# and one spare group removed
CHECK_FLOORPLAN := $(OPENROAD_PY) scripts/check_floorplan.py --floorplan-report $(BUILD)/floorplan/floorplan.rpt
check-floorplan: $(BUILD)/detail_place/done
	$(CHECK_FLOORPLAN) --odb $(BUILD)/detail_place/detail_place.odb
	sed -E '0,/(RM_IHPSG13_1P_256x64_c2_bm_bist \+ [A-Z]+ \( [0-9-]+ [0-9-]+ \)) [A-Z]+/s//\1 E/' \
	  $(BUILD)/detail_place/detail_place.def > $(BUILD)/detail_place/turned_macro.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/detail_place/turned_macro.def > $(BUILD)/detail_place/turned_macro.log 2>&1
	grep "FAIL macro .* only R0 or MX" $(BUILD)/detail_place/turned_macro.log
	@echo "the copy with a turned SRAM fails as it must"
	BUILD=$(BUILD) $(OPENROAD) flow/drop_spare_group.tcl > $(BUILD)/detail_place/dropped_spare.log 2>&1
	! $(CHECK_FLOORPLAN) --def $(BUILD)/detail_place/dropped_spare.def > $(BUILD)/detail_place/dropped_spare_check.log 2>&1
	grep "from the nearest complete spare group" $(BUILD)/detail_place/dropped_spare_check.log
	@echo "the copy without one spare group fails as it must"

early: $(BUILD)/detail_place/done
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/detail_place/detail_place.odb

ci: early check-floorplan

clean:
	rm -rf $(BUILD)

# a Tcl script in the flow's settings, e.g. make tcl SCRIPT=flow/some_probe.tcl
tcl:
	@mkdir -p $(BUILD)/tcl
	STAGE_DIR=$(BUILD)/tcl BUILD=$(BUILD) $(OPENROAD) $(SCRIPT)
include flow/backend.mk
include flow/handoff.mk
include flow/checks.mk
