# Block flow of sanya_bfrx: make place, make ci
include flow/config.mk

BUILD       ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
PYTHON      ?= python3
SIGNOFF     ?= signoff
RTL_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

export DESIGN KIT SRAMS TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIBS FAST_LIBS SDC_FILE DONT_USE RTL_FILES
export $(sort $(foreach s,synth floorplan scan pdn spares global_place place,$($(s)_VARS)))
export ABC_SCRIPT SCAN_CHAINS_CORE SCAN_CHAINS_MAC SPARE_SHARE_TARGET

COMMON_VARS := DESIGN TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIBS FAST_LIBS DONT_USE
OPENROAD    := openroad -no_init -no_splash -threads $(OPENROAD_THREADS) -exit

# stage order, with each stage's own files
STAGES := synth floorplan scan pdn spares global_place place
synth_FILES        := $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT)
floorplan_FILES    := flow/common.tcl flow/floorplan.tcl $(SDC_FILE)
scan_FILES         := flow/common.tcl flow/scan.tcl
pdn_FILES          := flow/common.tcl flow/pdn.tcl
spares_FILES       := flow/common.tcl flow/spares.tcl
global_place_FILES := flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl
place_FILES        := flow/common.tcl flow/place.tcl
synth_PREVIOUS        :=
floorplan_PREVIOUS    := synth
scan_PREVIOUS         := floorplan
pdn_PREVIOUS          := scan
spares_PREVIOUS       := pdn
global_place_PREVIOUS := spares
place_PREVIOUS        := global_place
synth_TOOL        = yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl >/dev/null
OPENROAD_TOOL     = $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: all ci tcl clean scratch-clean check-floorplan early $(STAGES) FORCE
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

# floorplan and scan targets on the placed design, and once on a copy that must fail
check-floorplan: $(BUILD)/place/done
	$(OPENROAD) -python scripts/check_floorplan.py --odb $(BUILD)/place/placed.odb --config flow/config.mk
	$(OPENROAD) flow/bad_case.tcl > $(BUILD)/place/bad_case.log 2>&1
	! $(OPENROAD) -python scripts/check_floorplan.py --def $(BUILD)/place/bad_case.def --config flow/config.mk
	@echo "the rotated-macro case failed as it must"

early: $(BUILD)/place/done
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.odb

ci: place early check-floorplan

clean:
	rm -rf $(BUILD)

# a Tcl script in the flow's settings, e.g. make tcl SCRIPT=flow/some_probe.tcl
tcl:
	@mkdir -p $(BUILD)/tcl
	STAGE_DIR=$(BUILD)/tcl BUILD=$(BUILD) $(OPENROAD) $(SCRIPT)
