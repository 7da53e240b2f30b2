#!/usr/bin/env bash
# Index range proof of the engine array: scripts/prove_array_index.sh [proof] [selftest] [--out FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/ownchecks/array_index
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) build=$2; shift 2 ;;
    proof|selftest) targets+=("$1"); shift ;;
    *) echo "ARRAY-INDEX FAIL: unknown argument $1"; exit 1 ;;
  esac
done
[ ${#targets[@]} -eq 0 ] && targets=(proof)
mkdir -p "$build"
build=$(cd "$build" && pwd)

# tools
for tool in sby yosys yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "ARRAY-INDEX FAIL: $tool is not installed"
    exit 1
  fi
done

# Run the proof of one tree and print the status that SBY gives.
prove() {
  local tree=$1
  local folder=$2
  local status=0
  (cd "$tree/formal" && timeout 900 sby -f jacobi_array_index.sby -d "$folder") > "$folder.log" 2>&1 || status=$?
  if [ ! -f "$folder/status" ]; then
    echo "ERROR"
    return
  fi
  local verdict
  verdict=$(awk '{print $1; exit}' "$folder/status")
  if [ "$verdict" = PASS ] && { [ $status -ne 0 ] || ! grep -q "successful proof by k-induction" "$folder/logfile.txt"; }; then
    verdict=ERROR
  fi
  echo "$verdict"
}

run_proof() {
  local verdict
  verdict=$(prove "$root" "$build/proof")
  if [ "$verdict" != PASS ]; then
    grep -E "Assert failed|summary|DONE|ERROR" "$build/proof.log" | tail -20
    echo "ARRAY-INDEX FAIL: SBY says $verdict (log $build/proof.log)"
    return 1
  fi
  echo "ARRAY-INDEX PASS: every index of u_jacobi_array stays below NUM_ENGINES = 3"
}

# The same proof on a copy whose following() steps from the last engine to N must fail.
run_selftest() {
  local tree=$build/selftest_tree
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl formal "$tree/"
  sed -i "s/(int'(engine) == N - 1) ? 3'd0/(int'(engine) == N) ? 3'd0/" "$tree/rtl/jacobi_array.sv"
  if cmp -s rtl/jacobi_array.sv "$tree/rtl/jacobi_array.sv"; then
    echo "ARRAY-INDEX SELFTEST FAIL: following() was not found to break"
    return 1
  fi

  local verdict
  verdict=$(prove "$tree" "$build/selftest")
  if [ "$verdict" != FAIL ] || ! grep -q "basecase.*Assert failed in jacobi_array_index" "$build/selftest/logfile.txt"; then
    echo "ARRAY-INDEX SELFTEST FAIL: SBY says $verdict on the broken copy (log $build/selftest.log)"
    return 1
  fi
  grep -m 3 "basecase.*Assert failed" "$build/selftest/logfile.txt"
  echo "ARRAY-INDEX SELFTEST PASS: the copy with a broken following() fails"
}

failed=0
for target in "${targets[@]}"; do
  case $target in
    proof) run_proof || failed=1 ;;
    selftest) run_selftest || failed=1 ;;
  esac
done
exit $failed
