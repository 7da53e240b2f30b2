# Clock insertion and skew by clock, unit and port interface: make check-clock-tree

# Budgets in ns, derived in the specification (Clock tree), set for the slow corner. The typical
# and fast corners are held to the same numbers. Each corner's views and capacitance factor are
# those of the hand-off (flow/handoff.mk), as sign-off extracts.
CLOCK_SKEW_BUDGET        := 0.50
CLOCK_UNIT_SKEW_BUDGET   := 0.30
CLOCK_INSERTION_BUDGET   := 3.0
CLOCK_PORT_SPREAD_BUDGET := 0.30

CLOCK_CHECK_CORNERS := slow typ fast
CLOCK_CHECK_SDC     := flow/constraints/func.sdc flow/constraints/func_scan_off.sdc
CLOCK_CHECK_CLOCKS  := clk_core clk_mac
CLOCK_CHECK_PORTS   := fft est dmp mac_rx mac_tx
CLOCK_UNIT_ARRAYS   := u_jacobi_array.g_engine
CLOCK_CHECK_RUN     := openroad -no_init -no_splash -threads 4 -exit

# One corner on one database: $(call clock_check,CORNER,DATABASE,REPORT_PREFIX,extracted|placement)
clock_check = STAGE_DIR=$(dir $(3)) BUILD=$(BUILD) CLOCK_CHECK_CORNER=$(1) CLOCK_CHECK_LIBS="$($(1)_LIBS)" \
  CLOCK_CHECK_C_FACTOR=$($(1)_C_FACTOR) CLOCK_CHECK_ODB=$(2) CLOCK_CHECK_PARASITICS=$(4) \
  CLOCK_CHECK_REPORT=$(3)_$(1).rpt CLOCK_CHECK_SINKS=$(3)_$(1)_sinks.txt CLOCK_CHECK_SDC="$(CLOCK_CHECK_SDC)" \
  CLOCK_CHECK_CLOCKS="$(CLOCK_CHECK_CLOCKS)" CLOCK_CHECK_PORTS="$(CLOCK_CHECK_PORTS)" \
  CLOCK_UNIT_ARRAYS="$(CLOCK_UNIT_ARRAYS)" CLOCK_SKEW_BUDGET=$(CLOCK_SKEW_BUDGET) \
  CLOCK_UNIT_SKEW_BUDGET=$(CLOCK_UNIT_SKEW_BUDGET) CLOCK_INSERTION_BUDGET=$(CLOCK_INSERTION_BUDGET) \
  CLOCK_PORT_SPREAD_BUDGET=$(CLOCK_PORT_SPREAD_BUDGET) \
  $(CLOCK_CHECK_RUN) scripts/check_clock_tree.tcl > $(3)_$(1).log 2>&1

.PHONY: check-clock-tree check-clock-tree-selftest check-clock-tree-cts

CLOCK_REPORTS := $(BUILD)/final/clock_tree
check-clock-tree: $(BUILD)/final/done
	status=0; \
	$(foreach c,$(CLOCK_CHECK_CORNERS),rm -f $(CLOCK_REPORTS)_$(c).rpt; \
	  $(call clock_check,$(c),$(FINAL_ODB),$(CLOCK_REPORTS),extracted) || status=1; \
	  cat $(CLOCK_REPORTS)_$(c).rpt || { tail -20 $(CLOCK_REPORTS)_$(c).log; status=1; };) \
	exit $$status

# The clock tree right after it is built, on the placement estimate of its wires
CTS_REPORTS := $(BUILD)/cts/clock_tree
check-clock-tree-cts: $(BUILD)/cts/done
	status=0; \
	$(foreach c,$(CLOCK_CHECK_CORNERS),rm -f $(CTS_REPORTS)_$(c).rpt; \
	  $(call clock_check,$(c),$(BUILD)/cts/cts.odb,$(CTS_REPORTS),placement) || status=1; \
	  cat $(CTS_REPORTS)_$(c).rpt || { tail -20 $(CTS_REPORTS)_$(c).log; status=1; };) \
	exit $$status

# A copy with delay cells in front of one register of the largest unit that passes on the intact
# layout at the slow corner must fail that unit's skew. Its new wires are not routed, so it must
# also fail for the clock nets without parasitics. A second copy, with the delay cells in front
# of one spare flop, must fail the skew of the unit nearest to that flop. It is made at the first
# corner where a unit that holds a spare flop passes on the intact layout. Two delay cells add at
# least 0.48 ns at every corner, more than the unit budget.
CLOCK_COPY        := $(BUILD)/final/clock_tree_delayed
SPARE_COPY        := $(BUILD)/final/clock_tree_spare_delayed
CLOCK_DELAY_CELL  := sg13g2_dlygate4sd3_1
CLOCK_DELAY_COUNT := 2
check-clock-tree-selftest: $(BUILD)/final/done
	rm -f $(CLOCK_REPORTS)_slow.rpt $(CLOCK_REPORTS)_slow_sinks.txt $(CLOCK_COPY)_slow.rpt
	-$(call clock_check,slow,$(FINAL_ODB),$(CLOCK_REPORTS),extracted)
	grep "^clock tree at the slow corner" $(CLOCK_REPORTS)_slow.rpt
	! grep "^FAIL  parasitics" $(CLOCK_REPORTS)_slow.rpt
	unit=$$(awk '$$1 == "PASS" && $$2 == "unit_skew" && $$3 == "clk_core" && $$7 + 0 > most \
	  { most = $$7 + 0; name = $$4 } END { print name }' $(CLOCK_REPORTS)_slow.rpt) && \
	test -n "$$unit" && \
	register=$$(awk -v unit="$$unit" '$$1 == "clk_core" && $$3 == unit && $$4 !~ /u_macro$$/ { print $$4; exit }' \
	  $(CLOCK_REPORTS)_slow_sinks.txt) && \
	echo "unit $$unit passes on the intact layout, delay cells go in front of $$register" && \
	SOURCE_ODB=$(FINAL_ODB) COPY_ODB=$(CLOCK_COPY).odb REGISTER="$$register" DELAY_CELL=$(CLOCK_DELAY_CELL) \
	  DELAY_COUNT=$(CLOCK_DELAY_COUNT) $(CLOCK_CHECK_RUN) scripts/delay_clock_pin.tcl > $(CLOCK_COPY)_edit.log 2>&1 && \
	grep "in front of" $(CLOCK_COPY)_edit.log && \
	! $(call clock_check,slow,$(CLOCK_COPY).odb,$(CLOCK_COPY),extracted) && \
	awk -v unit="$$unit" '$$1 == "FAIL" && $$2 == "unit_skew" && $$3 == "clk_core" && $$4 == unit \
	  { print; found = 1 } END { exit !found }' $(CLOCK_COPY)_slow.rpt && \
	grep "^FAIL  parasitics .*clock_delay_net" $(CLOCK_COPY)_slow.rpt
	@echo "the copy with delay cells on one clock pin fails as it must"
	shown=""; \
	$(foreach c,$(CLOCK_CHECK_CORNERS),test -n "$$shown" || { \
	  rm -f $(CLOCK_REPORTS)_$(c).rpt $(CLOCK_REPORTS)_$(c)_sinks.txt $(SPARE_COPY)_$(c).rpt; \
	  $(call clock_check,$(c),$(FINAL_ODB),$(CLOCK_REPORTS),extracted); \
	  grep "^clock tree at the $(c) corner" $(CLOCK_REPORTS)_$(c).rpt || exit 1; \
	  unit=$$(awk '$$1 == "PASS" && $$2 == "unit_skew" && $$3 == "clk_core" && $$12 ~ /^spare/ && $$11 + 0 > most \
	    { most = $$11 + 0; name = $$4 } END { print name }' $(CLOCK_REPORTS)_$(c).rpt); \
	  if test -z "$$unit"; then echo "no unit with a spare flop passes at the $(c) corner"; else \
	    spare=$$(awk -v unit="$$unit" '$$1 == "clk_core" && $$3 == unit && $$4 ~ /^spare_/ { print $$4; exit }' \
	      $(CLOCK_REPORTS)_$(c)_sinks.txt) && test -n "$$spare" && \
	    echo "unit $$unit passes at the $(c) corner, delay cells go in front of its spare flop $$spare" && \
	    SOURCE_ODB=$(FINAL_ODB) COPY_ODB=$(SPARE_COPY).odb REGISTER="$$spare" DELAY_CELL=$(CLOCK_DELAY_CELL) \
	      DELAY_COUNT=$(CLOCK_DELAY_COUNT) $(CLOCK_CHECK_RUN) scripts/delay_clock_pin.tcl > $(SPARE_COPY)_edit.log 2>&1 && \
	    grep "in front of" $(SPARE_COPY)_edit.log && \
	    ! $(call clock_check,$(c),$(SPARE_COPY).odb,$(SPARE_COPY),extracted) && \
	    awk -v unit="$$unit" '$$1 == "FAIL" && $$2 == "unit_skew" && $$3 == "clk_core" && $$4 == unit \
	      { print; found = 1 } END { exit !found }' $(SPARE_COPY)_$(c).rpt && \
	    awk -v unit="$$unit" -v spare="$$spare" '$$3 == unit && $$4 == spare { print; found = 1 } END { exit !found }' \
	      $(SPARE_COPY)_$(c)_sinks.txt || exit 1; \
	    shown=$(c); \
	  fi; };) \
	test -n "$$shown" || { echo "no corner has a passing unit with a spare flop, so no copy can show one"; exit 1; }
	@echo "the copy with delay cells on one spare flop fails its nearest unit as it must"

# clk_core's spread at the slow corner after each stage that follows detailed routing, extracted
# as sign-off extracts, against the tree stage's own figure on global routes
CLOCK_SPREAD_STAGES := detail_route eco fix mend sram_antenna sram_electrical sram_mend final
.PHONY: clock-spread
clock-spread: $(BUILD)/final/done
	@grep "^clk_core arrivals" $(BUILD)/cts/cts.log | tail -1 | sed "s/^/cts: /"
	@$(foreach s,$(CLOCK_SPREAD_STAGES),rm -f $(BUILD)/$(s)/clock_tree_slow.rpt; \
	  $(call clock_check,slow,$(BUILD)/$(s)/$(s).odb,$(BUILD)/$(s)/clock_tree,extracted); \
	  awk '$$2 == "skew" && $$3 == "clk_core" && $$4 == "all" { print "$(s): " $$0; found = 1 } \
	    END { exit !found }' $(BUILD)/$(s)/clock_tree_slow.rpt || { tail -5 $(BUILD)/$(s)/clock_tree_slow.log; exit 1; };)
