#!/usr/bin/env bash
# Lost-reset proof of w_write_valid: scripts/prove_w_write_valid_reset.sh [proof] [selftest] [--out FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/ownchecks/w_write_valid_reset
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) build=$2; shift 2 ;;
    proof|selftest) targets+=("$1"); shift ;;
    *) echo "W-WRITE-VALID FAIL: unknown argument $1"; exit 1 ;;
  esac
done
[ ${#targets[@]} -eq 0 ] && targets=(proof)
mkdir -p "$build"
build=$(cd "$build" && pwd)

# tools
for tool in sby yosys yosys-smtbmc yosys-abc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "W-WRITE-VALID FAIL: $tool is not installed"
    exit 1
  fi
done

# Copy the sources into a tree of their own and add the mutant, whose w_write_valid moves to
# the plain flop process beside w_write_slot and so loads at every edge, reset or not.
make_tree() {
  local tree=$1
  rm -rf "$tree"
  mkdir -p "$tree/rtl" "$tree/formal"
  cp rtl/clock_gate.sv rtl/jacobi_round.sv rtl/jacobi_divider.sv rtl/jacobi_cordic.sv \
     rtl/jacobi_engine.sv rtl/jacobi_array.sv "$tree/rtl/"
  cp formal/w_write_valid_reset.sby formal/w_write_valid_reset.sv \
     formal/w_write_valid_reset_engine.sv formal/w_write_valid_reset_timing.v "$tree/formal/"
  sed -e 's/^module jacobi_array #(/module jacobi_array_mutant #(/' \
      -e "/^      w_write_valid <= 1'b0;\$/d" \
      -e '/^      w_write_valid <= buffer_full_next\[write_select_next\];$/d' \
      -e 's/^    w_write_slot <= head_slot_next;$/    w_write_valid <= buffer_full_next[write_select_next];\n&/' \
      rtl/jacobi_array.sv > "$tree/rtl/jacobi_array_mutant.sv"
  local changed
  changed=$(diff rtl/jacobi_array.sv "$tree/rtl/jacobi_array_mutant.sv" | grep -c '^[<>]')
  if [ "$changed" -ne 5 ] || ! grep -q "^module jacobi_array_mutant" "$tree/rtl/jacobi_array_mutant.sv"; then
    echo "W-WRITE-VALID FAIL: the mutant copy changed $changed lines instead of 5"
    return 1
  fi
}

# Run both tasks of one tree and print the status that SBY gives for each.
prove() {
  local tree=$1
  local folder=$2
  local status=0
  rm -rf "$folder"
  mkdir -p "$folder"
  (cd "$tree/formal" && timeout 1800 sby -f w_write_valid_reset.sby --prefix "$folder/run") > "$folder/sby.log" 2>&1 || status=$?
  local task
  for task in engine miter; do
    local verdict=ERROR
    if [ -f "$folder/run_$task/status" ]; then
      verdict=$(awk '{print $1; exit}' "$folder/run_$task/status")
    fi
    if [ "$verdict" = PASS ] && [ $status -ne 0 ]; then
      verdict=ERROR
    fi
    # yosys-witness fails to convert the pdr trace of this miter, so SBY reports ERROR after
    # the engine has found the counterexample.
    if [ "$verdict" = ERROR ] && grep -q "run_$task\] summary: engine_0 (abc pdr) returned FAIL$" "$folder/sby.log"; then
      verdict=FAIL
    fi
    echo "$task $verdict"
  done
}

run_proof() {
  make_tree "$build/tree" || return 1
  local verdicts
  verdicts=$(prove "$build/tree" "$build/proof")
  echo "$verdicts"
  if [ "$verdicts" != $'engine PASS\nmiter PASS' ]; then
    grep -E "Assert failed|summary|DONE|ERROR" "$build/proof/sby.log" | tail -20
    echo "W-WRITE-VALID FAIL: SBY did not prove both tasks (log $build/proof/sby.log)"
    return 1
  fi
  echo "W-WRITE-VALID PASS: u_jacobi_array without the reset of w_write_valid is equal at every output the combiner uses"
}

# Two copies that break the argument must fail: a reset released before any clock edge, and a
# mutant that holds w_write_valid through the reset instead of reloading it.
run_selftest() {
  local failed=0
  local tree=$build/selftest_short_tree
  make_tree "$tree" || return 1
  sed -i '/^      assume (edge_in_reset_before);$/d' "$tree/formal/w_write_valid_reset_timing.v"
  if cmp -s formal/w_write_valid_reset_timing.v "$tree/formal/w_write_valid_reset_timing.v"; then
    echo "W-WRITE-VALID SELFTEST FAIL: the reset length assumption was not found"
    return 1
  fi
  local verdicts
  verdicts=$(prove "$tree" "$build/selftest_short")
  if ! grep -q "^miter FAIL$" <<< "$verdicts"; then
    echo "W-WRITE-VALID SELFTEST FAIL: a reset without a clock edge gives: $verdicts"
    failed=1
  else
    echo "W-WRITE-VALID SELFTEST PASS: a reset without a clock edge fails the miter"
  fi

  tree=$build/selftest_hold_tree
  make_tree "$tree" || return 1
  sed -i -e '/^    w_write_valid <= buffer_full_next\[write_select_next\];$/d' \
         -e 's/^      result_done <= write_transfer;$/      w_write_valid <= buffer_full_next[write_select_next];\n&/' \
         "$tree/rtl/jacobi_array_mutant.sv"
  if [ "$(diff rtl/jacobi_array.sv "$tree/rtl/jacobi_array_mutant.sv" | grep -c '^[<>]')" -ne 3 ]; then
    echo "W-WRITE-VALID SELFTEST FAIL: the holding mutant was not made"
    return 1
  fi
  verdicts=$(prove "$tree" "$build/selftest_hold")
  if ! grep -q "^miter FAIL$" <<< "$verdicts"; then
    echo "W-WRITE-VALID SELFTEST FAIL: a w_write_valid held through the reset gives: $verdicts"
    failed=1
  else
    echo "W-WRITE-VALID SELFTEST PASS: a w_write_valid held through the reset fails the miter"
  fi
  return $failed
}

failed=0
for target in "${targets[@]}"; do
  case $target in
    proof) run_proof || failed=1 ;;
    selftest) run_selftest || failed=1 ;;
  esac
done
exit $failed
