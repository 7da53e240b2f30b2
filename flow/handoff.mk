# Hand-off views of sanya_bfrx from the final database: make handoff

HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_THREADS := 4
HANDOFF_SDC     := flow/constraints/func.sdc flow/constraints/scan_shift.sdc
HANDOFF_CORNERS := slow typ fast
TYPICAL_LIBS    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# The platform's extraction rules hold one nominal model. The slow corner takes its R and C
# 11% up and the fast corner 11% down, the spread that sign-off uses for this kit.
slow_LIBS      := $(SLOW_LIBS)
slow_RC_FACTOR := 1.11
typ_LIBS       := $(TYPICAL_LIBS)
typ_RC_FACTOR  := 1.0
fast_LIBS      := $(FAST_LIBS)
fast_RC_FACTOR := 0.89

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v) \
                 $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(c).lib $(HANDOFF)/$(DESIGN)_$(c).spef) \
                 $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC)))
HANDOFF_RUN   := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff
handoff: $(HANDOFF)/done

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/done
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final/final.gds $@

$(HANDOFF)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(BUILD)/final/done flow/common.tcl flow/handoff.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff abstract and netlist"
	@STAGE_DIR=$(HANDOFF) BUILD=$(BUILD) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@$(PYTHON) flow/check_log.py $(HANDOFF_LOGS)/abstract.log
	@grep -E "^(obstruction|abstract)" $(HANDOFF_LOGS)/abstract.log

# One session for each corner, then a plain OpenSTA that must parse the model it wrote
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final/done $(HANDOFF)/$(DESIGN).lef \
    flow/common.tcl flow/handoff_corner.tcl flow/handoff_readback.tcl $(SDC_FILE)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff $* corner"
	@CORNER=$* CORNER_LIBS="$($*_LIBS)" RC_FACTOR=$($*_RC_FACTOR) STAGE_DIR=$(HANDOFF) BUILD=$(BUILD) \
	  $(HANDOFF_RUN) flow/handoff_corner.tcl > $(HANDOFF_LOGS)/$*.log 2>&1 \
	  && $(PYTHON) flow/check_log.py $(HANDOFF_LOGS)/$*.log \
	  && LIBERTY=$(HANDOFF)/$(DESIGN)_$*.lib LEF=$(HANDOFF)/$(DESIGN).lef \
	     sta -no_init -no_splash -exit flow/handoff_readback.tcl > $(HANDOFF_LOGS)/$*_readback.log 2>&1 \
	  && ! grep -E "WARNING|ERROR|Error" $(HANDOFF_LOGS)/$*_readback.log \
	  || { tail -n 5 $(HANDOFF_LOGS)/$*.log $(HANDOFF_LOGS)/$*_readback.log 2>/dev/null; \
	       rm -f $(HANDOFF)/$(DESIGN)_$*.lib $(HANDOFF)/$(DESIGN)_$*.spef; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$*_readback.log

$(HANDOFF)/done: $(HANDOFF_VIEWS)
	@ls -l $^
	@touch $@
