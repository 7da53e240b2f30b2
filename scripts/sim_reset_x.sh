#!/usr/bin/env bash
# Four-state reset run in Icarus: scripts/sim_reset_x.sh [rtl] [synth] [placed|DATABASE.odb] [NETLIST.v] [selftest]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/ownchecks/reset_x
synth_netlist=build/sanya_bfrx/synth/synth.v
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Compile and run one design; the run passes on its PASS line and a zero exit code.
simulate() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p "$folder"
  if ! iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$folder/sim.vvp" "${models[@]}" "$@" tb/reset_x_tb.sv \
      > "$folder/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$folder/compile.log" | tail -20
    echo "RESET-X FAIL $name: does not compile"
    return 1
  fi
  local status=0
  vvp -n "$folder/sim.vvp" > "$folder/run.log" 2>&1 || status=$?
  grep -E "^(UNKNOWN|FAIL|ERROR)" "$folder/run.log" | grep -v "^UNKNOWN total" | head -20
  grep -E "^(UNKNOWN total|RESET-X)" "$folder/run.log"
  if [ $status -ne 0 ] || ! grep -q "^RESET-X PASS" "$folder/run.log"; then
    echo "RESET-X FAIL $name (log $folder/run.log)"
    return 1
  fi
  echo "RESET-X PASS $name"
}

run_rtl() {
  local files
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || return 1
  simulate rtl $files
}

# Flop outputs get 0.1 ns, so registers behind a clock gate sample the values before the edge.
run_netlist() {
  local name=$1
  local netlist=$2
  if [ ! -f "$netlist" ]; then
    echo "RESET-X FAIL $name: no netlist $netlist"
    return 1
  fi
  mkdir -p "$build/$name"
  python3 scripts/gate_netlist.py clock-to-q "$netlist" "$build/$name/netlist.v" || return 1
  simulate "$name" "$build/$name/netlist.v"
}

run_synth() {
  if [ ! -f "$synth_netlist" ]; then
    make synth || return 1
  fi
  run_netlist synth "$synth_netlist"
}

# the scan-stitched netlist of a placed database, the latest one by default
run_placed() {
  local database=${1:-}
  mkdir -p "$build/placed"
  if [ -n "$database" ]; then
    python3 scripts/gate_netlist.py export "$build/placed/stitched.v" --database "$database" || return 1
  else
    python3 scripts/gate_netlist.py export "$build/placed/stitched.v" || return 1
  fi
  run_netlist placed "$build/placed/stitched.v"
}

# A copy of the netlist with the reset of one control register tied off must fail.
run_selftest() {
  local folder=$build/selftest
  mkdir -p "$folder"
  if [ ! -f "$synth_netlist" ]; then
    make synth || return 1
  fi
  python3 scripts/gate_netlist.py cut-reset "$synth_netlist" "$folder/cut_reset.v" || return 1
  if run_netlist selftest_cut_reset "$folder/cut_reset.v"; then
    echo "RESET-X SELFTEST FAIL: the copy with a cut reset passed"
    return 1
  fi
  echo "RESET-X SELFTEST PASS: the copy with a cut reset fails"
}

targets=("$@")
[ ${#targets[@]} -eq 0 ] && targets=(rtl synth placed)
failed=0
for target in "${targets[@]}"; do
  case $target in
    rtl) run_rtl || failed=1 ;;
    synth) run_synth || failed=1 ;;
    placed) run_placed || failed=1 ;;
    *.odb) run_placed "$target" || failed=1 ;;
    selftest) run_selftest || failed=1 ;;
    *) run_netlist "$(basename "$target" .v)" "$target" || failed=1 ;;
  esac
done
exit $failed
