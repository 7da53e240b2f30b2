#!/usr/bin/env bash
# Scan shift run in Icarus on the stitched netlist: scripts/sim_scan_shift.sh [DATABASE.odb|NETLIST.v] [selftest]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/ownchecks/scan_shift
flow_build=build/sanya_bfrx
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Chains traced through the netlist from scan_in[k] to scan_out[k], each on its own clock;
# writes the plusargs.
chain_clocks=clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_mac
trace() {
  local netlist=$1
  local plusargs=$2
  python3 scripts/gate_netlist.py chains "$netlist" --plusargs "$plusargs" --clocks $chain_clocks
}

# Flop outputs get 0.1 ns, so registers behind a clock gate or buffer sample the values
# before the edge and no bit is lost.
simulate() {
  local name=$1
  local netlist=$2
  local plusargs=$3
  local folder=$build/$name
  mkdir -p "$folder"
  python3 scripts/gate_netlist.py clock-to-q "$netlist" "$folder/netlist.v" || return 1
  if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$folder/sim.vvp" "${models[@]}" "$folder/netlist.v" \
      tb/scan_shift_tb.sv > "$folder/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$folder/compile.log" | tail -20
    echo "SCAN FAIL $name: does not compile"
    return 1
  fi
  local status=0
  vvp -n "$folder/sim.vvp" $(cat "$plusargs") > "$folder/run.log" 2>&1 || status=$?
  grep -E "^(chain|FAIL|SCAN|ERROR)" "$folder/run.log" | head -60
  if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$folder/run.log"; then
    echo "SCAN FAIL $name (log $folder/run.log)"
    return 1
  fi
  echo "SCAN PASS $name"
}

check() {
  local name=$1
  local netlist=$2
  local folder=$build/$name
  mkdir -p "$folder"
  if ! trace "$netlist" "$folder/plusargs"; then
    echo "SCAN FAIL $name: chains do not trace from scan_in to scan_out"
    return 1
  fi
  simulate "$name" "$netlist" "$folder/plusargs"
}

# A netlist as given, or written from a database (the latest placed one by default).
source_netlist() {
  local source=$1
  local netlist=$2
  case $source in
    "") python3 scripts/gate_netlist.py export "$netlist" ;;
    *.odb) python3 scripts/gate_netlist.py export "$netlist" --database "$source" ;;
    *) cp "$source" "$netlist" && echo "netlist $source" ;;
  esac
}

# A copy with one link of chain 0 tied to 0 must fail, in the trace and in simulation with
# the lengths of the intact netlist.
run_selftest() {
  local source=$1
  local folder=$build/selftest
  mkdir -p "$folder"
  source_netlist "$source" "$folder/stitched.v" || return 1
  trace "$folder/stitched.v" "$folder/intact.plusargs" > "$folder/intact_trace.log" || {
    cat "$folder/intact_trace.log"
    echo "SCAN SELFTEST FAIL: the intact netlist does not trace"
    return 1
  }
  python3 scripts/gate_netlist.py cut-chain "$folder/stitched.v" "$folder/cut_chain.v" --chain 0 || return 1
  local result=0
  if trace "$folder/cut_chain.v" "$folder/cut.plusargs"; then
    echo "SCAN SELFTEST FAIL: the cut chain still traces"
    result=1
  else
    echo "the trace rejects the cut chain"
  fi
  if simulate selftest_cut_chain "$folder/cut_chain.v" "$folder/intact.plusargs"; then
    echo "SCAN SELFTEST FAIL: the cut chain passed the shift"
    result=1
  else
    echo "the shift rejects the cut chain"
  fi
  [ $result -eq 0 ] && echo "SCAN SELFTEST PASS: the copy with a cut chain fails"
  return $result
}

mode=run
source=
for argument in "$@"; do
  case $argument in
    selftest) mode=selftest ;;
    *) source=$argument ;;
  esac
done
if [ -n "$source" ] && [ ! -f "$source" ]; then
  echo "SCAN FAIL: no file $source"
  exit 1
fi

if [ $mode = selftest ]; then
  run_selftest "$source"
  exit $?
fi

mkdir -p "$build/stitched"
source_netlist "$source" "$build/stitched/stitched.v" || exit 1
report=$flow_build/global_place/scan_chains.rpt
[ -f "$report" ] && sed 's/^/flow report: /' "$report"
check stitched "$build/stitched/stitched.v"
