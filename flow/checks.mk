# The project's own simulation checks: four-state reset run and scan shift, each with its self-test

.PHONY: sim-reset-x sim-reset-x-selftest sim-scan-shift sim-scan-shift-selftest prove-array-index \
  prove-theta-index prove-norm-window prove-w-write-valid-reset

sim-reset-x: $(BUILD)/synth/done $(BUILD)/final/done
	scripts/sim_reset_x.sh rtl synth $(BUILD)/final/final.odb

# A broken copy that fails proves nothing while the intact netlist fails too, so each
# self-test runs after the intact netlist has passed.
sim-reset-x-selftest: $(BUILD)/synth/done
	scripts/sim_reset_x.sh synth
	scripts/sim_reset_x.sh selftest

sim-scan-shift: $(BUILD)/final/done
	scripts/sim_scan_shift.sh $(BUILD)/final/final.odb

sim-scan-shift-selftest: sim-scan-shift
	scripts/sim_scan_shift.sh $(BUILD)/final/final.odb selftest

# index range of the engine array's selects, proved for all inputs, and the proof's self-test
prove-array-index:
	scripts/prove_array_index.sh proof selftest --out $(BUILD)/ownchecks/array_index

# mutant 24 of the sign-off draw changes no engine output, and the proofs fail on broken copies
prove-theta-index:
	scripts/prove_theta_index.sh proof selftest --out $(BUILD)/ownchecks/theta_index

# norm gate also open at TO_G0 changes nothing the engine array takes, and broken copies fail
prove-norm-window:
	scripts/prove_norm_window.sh proof selftest --out $(BUILD)/ownchecks/norm_window

# mutant 112 of the sign-off draw changes no engine array output, and the proof fails on broken copies
prove-w-write-valid-reset:
	scripts/prove_w_write_valid_reset.sh proof selftest --out $(BUILD)/ownchecks/w_write_valid_reset

# two extractions in one session write the same SPEF files, and release 1.3's procedure stops
.PHONY: check-extraction
check-extraction: $(BUILD)/detail_route/done
	scripts/check_extraction.sh $(BUILD)/detail_route/detail_route.odb $(BUILD)/ownchecks/extraction
	scripts/check_extraction.sh $(BUILD)/detail_route/detail_route.odb $(BUILD)/ownchecks/extraction_selftest selftest

# Antenna ratios in a final GDS by the kit's deck, made stricter: a layer's metal counts unless a
# diffusion joins the gate through that layer or one below, and the SRAMs' own metal and gates
# count. Run on A0's layout by default; ANTENNA_GDS_LAYOUT names A1's or A2's final folder. The
# self-test runs the same deck on one kit SRAM, which must pass, and on a copy with a long wire on
# one of its address pins, which must fail.
ANTENNA_GDS_LAYOUT ?= $(BUILD)/final
.PHONY: check-antenna-gds check-antenna-gds-selftest
check-antenna-gds:
	scripts/check_antenna_gds.sh $(ANTENNA_GDS_LAYOUT)/final.gds $(ANTENNA_GDS_LAYOUT)/final.def \
	  $(ANTENNA_GDS_LAYOUT)/antenna_gds

check-antenna-gds-selftest:
	scripts/check_antenna_gds.sh selftest $(BUILD)/ownchecks/antenna_gds_selftest
