#!/usr/bin/env bash
# Load rates of the register groups on the workload run: scripts/load_rates.sh [--out FOLDER] [--probe FILE]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/load_rates
probe=scripts/load_rates_probe.sv
while [ $# -gt 0 ]; do
  case $1 in
    --out|--probe)
      if [ $# -lt 2 ]; then
        echo "LOAD-RATES FAIL: $1 needs a value"
        exit 1
      fi
      if [ "$1" = --out ]; then
        build=$2
      else
        probe=$2
      fi
      shift 2
      ;;
    *)
      echo "usage: scripts/load_rates.sh [--out FOLDER] [--probe FILE]"
      exit 1
      ;;
  esac
done

if [ ! -f "$probe" ]; then
  echo "LOAD-RATES FAIL: no probe $probe"
  exit 1
fi
mkdir -p "$build"

# The bench is built with Verilator as for sign-off, with the probe as a second top. The kit's
# cell models are read as a library, so that only the cells which the RTL instantiates are used.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
read -r -a rtl_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
read -r -a bench_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
jobs=$(nproc)

echo "building the bench with the probe in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$build/obj" -o bench \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "${rtl_files[@]}" "${bench_files[@]}" "$probe" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "LOAD-RATES FAIL: the bench with the probe does not build (log $build/build.log)"
  exit 1
fi

echo "running +test=workload"
status=0
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=7.2727 > "$build/run.log" 2>&1 || status=$?
grep -E "^FIGURE|BENCH" "$build/run.log"

rows=$(grep -c "^LOAD_RATE"$'\t' "$build/run.log")
expected=$(grep -c "^ *load_rate_group #(" "$probe")
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$build/run.log" \
    || grep -qE "BENCH FAIL|^%Error|LOAD_RATE FAIL|Assertion failed" "$build/run.log"; then
  echo "LOAD-RATES FAIL: the workload run did not pass (exit $status, log $build/run.log)"
  exit 1
fi
if [ "$rows" -ne "$expected" ]; then
  echo "LOAD-RATES FAIL: $rows of $expected groups reported (log $build/run.log)"
  exit 1
fi

# Saving of a group, summed over its copies:
#   bits x P x (clocked - loads) / cycles - 2.5 x P x clocked / cycles
# with P the clock-pin power of one register that never loads, 5.5 uW at 137.5 MHz at the typical
# corner, scaled by frequency on clk_mac. The second term is the gate's own clock pin.
grep "^LOAD_RATE"$'\t' "$build/run.log" | awk -F'\t' '
  function power(clock) { return clock == "clk_mac" ? 5.5 * 100 / 137.5 : 5.5 }
  {
    unit = $2; registers = $3; bits = $4; copies = $5; enable = $6; source = $7; clock = $8
    cycles = $9; clocked = $10; loads = $11; note = $12
    clocked_fraction = cycles > 0 ? clocked / (copies * cycles) : 0
    rate = clocked > 0 ? loads / clocked : 0
    saving = cycles > 0 ? (bits * power(clock) * (clocked - loads) - 2.5 * power(clock) * clocked) / cycles : 0
    if (note ~ /gated in release 1.0/) {
      verdict = "gated in 1.0"
      saving = 0
    } else if (note ~ /gated in release 1.1/) {
      verdict = "gated in 1.1"
      gated += saving
      gated_count++
    } else if (bits < 16) {
      verdict = "no, under 16 bits"
    } else if (rate >= 0.5) {
      verdict = "no, loads in half or more"
    } else {
      verdict = "candidate"
      total += saving
      count++
    }
    size = copies > 1 ? sprintf("%d x %d", copies, bits) : sprintf("%d", bits)
    printf "%09.2f\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.4f\t%.1f\t%s\t%s\n", saving + 100000, unit, registers, size, enable,
           source, clock, clocked_fraction, rate, saving, verdict, note
    if (clock == "clk_mac") { mac_cycles = cycles } else { core_cycles = cycles }
  }
  END {
    printf "~c\t%d clk_core and %d clk_mac cycles in the run\n", core_cycles, mac_cycles
    printf "~b\t%d groups gated in release 1.1, expected saving %.1f uW together\n", gated_count, gated
    printf "~a\t%d candidates left, expected saving %.1f uW together\n", count, total
  }
' | sort -r > "$build/table.txt"

{
  echo "Load rates on +test=workload. A group is a candidate with 16 or more registers under one enable"
  echo "that loads in fewer than half of the cycles in which its clock runs."
  echo "saving = bits x P x (clocked - loads) / cycles - 2.5 x P x clocked / cycles, summed over copies,"
  echo "P = 5.5 uW per register clock pin at 137.5 MHz (typical corner), 4.0 uW on clk_mac at 100 MHz."
  echo
  printf "%-18s %-60s %-8s %-40s %-50s %-13s %7s %9s %9s  %s\n" unit registers bits enable source clock \
    clocked load_rate saving_uW verdict
  grep -v "^~" "$build/table.txt" | awk -F'\t' '{
    printf "%-18s %-60s %-8s %-40s %-50s %-13s %7s %9s %9s  %s%s\n", $2, $3, $4, $5, $6, $7, $8, $9,
           $11 == "gated in 1.0" ? "-" : $10, $11, ($12 == "" || $12 ~ /^gated in release/) ? "" : " (" $12 ")"
  }'
  echo
  grep "^~" "$build/table.txt" | cut -f2
} | tee "$build/load_rates.txt"
echo "LOAD-RATES PASS (table in $build/load_rates.txt)"
