# Revision A1: patched RTL, its synthesis, the metal-only ECO on A0's final database and its sign-off

A1_BUILD     := build/$(DESIGN)_a1
A1_RTL       := $(A1_BUILD)/rtl
A1_DESIGN    := $(A1_BUILD)/design.json
A1_START     ?= $(BUILD)/final/final.odb
A1_RTL_FILES  = $(foreach f,$(RTL_FILES),$(A1_RTL)/$(notdir $(f)))
A1_ECO_FILES := eco/a1_rtl.patch eco/placement_check.tcl flow/common.tcl flow/backend.tcl flow/eco_a1.tcl \
                flow/eco_a1_lib.tcl flow/eco_a1_hold.tcl flow/gds.py

# the changes that the ECO makes, how many of a stream's two A1 delay cells delay bit 15 to gates
# behind a hold delay chain that also feeds a scan link (flow/eco_a1.tcl, delayed_overflow), and
# how many rounds reroute antenna nets with jumpers, and the hold slack that a load of a changed
# net keeps at every corner, or else moves behind a free A1 delay cell
A1_CHANGES        ?= saturation overrun
A1_HOLD_DELAYS    := 2
A1_ANTENNA_ROUNDS := 3
A1_HOLD_MARGIN    := 0.05
export A1_CHANGES A1_HOLD_DELAYS A1_ANTENNA_ROUNDS A1_HOLD_MARGIN

.PHONY: a1-rtl a1-synth a1-eco a1-signoff a1-check-test

# Each target reruns when the hash of its inputs changes, as the stages of the A0 flow do.
define A1_HASH
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

$(A1_BUILD)/rtl.sha: FORCE
	$(call A1_HASH,$@,$(RTL_FILES) $(DESIGN_JSON) eco/a1_rtl.patch eco/a1_design.py)

$(A1_BUILD)/rtl.done: $(A1_BUILD)/rtl.sha
	@echo "== a1-rtl"
	@rm -rf $(A1_RTL) $@
	@mkdir -p $(A1_RTL)
	@cp rtl/*.sv $(A1_RTL)/
	@cd $(A1_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/a1_rtl.patch
	@$(PYTHON) eco/a1_design.py $(DESIGN_JSON) $(A1_RTL) $(A1_DESIGN)
	@touch $@

a1-rtl: $(A1_BUILD)/rtl.done

$(A1_BUILD)/synth/inputs.sha: FORCE $(A1_BUILD)/rtl.sha
	$(call A1_HASH,$@,$(A1_BUILD)/rtl.sha flow/synth.tcl $(ABC_SCRIPT) flow/config.mk)

$(A1_BUILD)/synth/done: $(A1_BUILD)/synth/inputs.sha $(A1_BUILD)/rtl.done
	@echo "== a1-synth"
	@rm -f $@
	@STAGE_DIR=$(A1_BUILD)/synth RTL_FILES="$(A1_RTL_FILES)" \
	  yosys -q -l $(A1_BUILD)/synth/synth.log -c flow/synth.tcl >/dev/null
	@$(PYTHON) flow/check_log.py $(A1_BUILD)/synth/synth.log
	@touch $@

a1-synth: $(A1_BUILD)/synth/done

# The ECO starts from A0's final database, which it only reads.
$(A1_BUILD)/final/inputs.sha: FORCE
	$(call A1_HASH,$@,$(A1_ECO_FILES) $(A1_START),A1_CHANGES=$(A1_CHANGES) A1_HOLD_DELAYS=$(A1_HOLD_DELAYS) A1_ANTENNA_ROUNDS=$(A1_ANTENNA_ROUNDS) A1_HOLD_MARGIN=$(A1_HOLD_MARGIN) ANTENNA_MARGIN=$(ANTENNA_MARGIN) SIGNOFF_VIEWS=$(SIGNOFF_VIEWS))

$(A1_BUILD)/final/done: $(A1_BUILD)/final/inputs.sha
	@echo "== a1-eco"
	@rm -f $@
	@STAGE_DIR=$(A1_BUILD)/final BUILD=$(BUILD) A1_START=$(A1_START) \
	  $(OPENROAD) flow/eco_a1.tcl > $(A1_BUILD)/final/eco_a1.log 2>&1 \
	  || { tail -20 $(A1_BUILD)/final/eco_a1.log; exit 1; }
	@$(PYTHON) flow/check_log.py $(A1_BUILD)/final/eco_a1.log
	@STAGE_DIR=$(A1_BUILD)/final BUILD=$(BUILD) \
	  $(OPENROAD) flow/eco_a1_hold.tcl > $(A1_BUILD)/final/eco_a1_hold.log 2>&1 \
	  || { tail -20 $(A1_BUILD)/final/eco_a1_hold.log; exit 1; }
	@$(PYTHON) flow/check_log.py $(A1_BUILD)/final/eco_a1_hold.log
	@cd $(A1_BUILD)/final && klayout -b -zz -r $(CURDIR)/flow/gds.py -rd design=$(DESIGN) \
	  -rd def_path=final.def -rd gds_path=final.gds > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@touch $@

a1-eco: $(A1_BUILD)/final/done

a1-signoff: $(A1_BUILD)/rtl.done $(A1_BUILD)/synth/done $(A1_BUILD)/final/done
	$(SIGNOFF) run signoff/$(DESIGN)_a1.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)

# The placement check of the ECO, on a scratch copy of the start database in memory with one
# cell moved, one resized, one removed and one added, must report each of them.
a1-check-test:
	A1_START=$(A1_START) $(OPENROAD) eco/placement_check_test.tcl
