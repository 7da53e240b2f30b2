#!/usr/bin/env bash
# Proof that the norm gate's enable with bit 3 of finish_target stuck at 1 changes no engine output:
# scripts/prove_norm_window.sh [proof] [selftest] [--out FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/ownchecks/norm_window
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)
      if [ $# -lt 2 ]; then
        echo "NORM-WINDOW FAIL: --out needs a folder"
        exit 1
      fi
      build=$2
      shift 2
      ;;
    proof|selftest) targets+=("$1"); shift ;;
    *) echo "NORM-WINDOW FAIL: unknown argument $1"; exit 1 ;;
  esac
done
[ ${#targets[@]} -eq 0 ] && targets=(proof)
mkdir -p "$build"
build=$(cd "$build" && pwd)

# tools
for tool in sby yosys yosys-smtbmc yosys-abc z3 yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "NORM-WINDOW FAIL: $tool is not installed"
    exit 1
  fi
done
if ! yosys -q -p "plugin -i slang" > /dev/null 2>&1; then
  echo "NORM-WINDOW FAIL: the slang plugin of yosys is missing"
  exit 1
fi

tasks=(window window_reach miter)

# Run one SBY task of one tree and print its verdict. A PASS counts only with the line that
# SBY writes for a finished proof or for a reached cover.
run_task() {
  local tree=$1
  local task=$2
  local folder=$3
  local status=0
  rm -rf "$folder"
  (cd "$tree/formal" && timeout 600 sby -f norm_window.sby "$task" -d "$folder") > "$folder.log" 2>&1 || status=$?
  if [ ! -f "$folder/status" ]; then
    echo ERROR
    return
  fi
  local verdict
  verdict=$(awk '{print $1; exit}' "$folder/status")
  if [ "$verdict" = PASS ]; then
    local expected
    case $task in
      window) expected="engine_0 (abc pdr) returned PASS" ;;
      window_reach) expected="Reached cover statement" ;;
      *) expected="successful proof by k-induction" ;;
    esac
    if [ $status -ne 0 ] || ! grep -qF "$expected" "$folder/logfile.txt"; then
      verdict=ERROR
    fi
  fi
  echo "$verdict"
}

run_proof() {
  local failed=0
  local task
  local verdict
  for task in "${tasks[@]}"; do
    verdict=$(run_task "$root" "$task" "$build/$task")
    echo "$task: $verdict"
    if [ "$verdict" != PASS ]; then
      grep -E "Assert failed|failed assertion|Unreached|ERROR" "$build/$task.log" | tail -10
      echo "NORM-WINDOW FAIL: task $task gives $verdict (log $build/$task.log)"
      failed=1
    fi
  done
  if [ $failed -ne 0 ]; then
    return 1
  fi
  echo "NORM-WINDOW PASS: miter of jacobi_engine and its mutant with the norm gate also open at TO_G0," \
    "from zeros: every output equal, result_scales while result_valid, the window facts proved"
}

# Copy the sources into a tree of the build folder, for a broken variant.
make_tree() {
  local tree=$1
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl formal "$tree/"
}

# Require that a broken tree fails the task with an assertion that matches the pattern.
expect_fail() {
  local tree=$1
  local task=$2
  local pattern=$3
  local name=$4
  local verdict
  verdict=$(run_task "$tree" "$task" "$build/selftest_$name")
  if [ "$verdict" != FAIL ] || ! grep -q "failed assertion $pattern" "$build/selftest_$name.log"; then
    echo "NORM-WINDOW SELFTEST FAIL: $name gives $verdict, not a failed assertion $pattern (log $build/selftest_$name.log)"
    return 1
  fi
  grep -m 1 "failed assertion" "$build/selftest_$name.log"
  echo "$name: FAIL as required"
}

# Change a file of a tree with sed and make sure that the change took effect.
break_file() {
  local file=$1
  local expression=$2
  local copy
  copy=$(mktemp)
  cp "$file" "$copy"
  sed -i "$expression" "$file"
  if cmp -s "$file" "$copy"; then
    rm -f "$copy"
    echo "NORM-WINDOW SELFTEST FAIL: $expression changes nothing in $file"
    return 1
  fi
  rm -f "$copy"
}

run_selftest() {
  local failed=0
  local tree

  # Bit 2 stuck at 0 opens the gate at TO_W0 as well, in step 35 of pass 2, and result_scales
  # shows the extra load before the next TO_NORM.
  tree=$build/selftest_tree_late
  make_tree "$tree"
  if break_file "$tree/formal/norm_window.sby" "s/-mode const1 -port A -portbit 3 /-mode const0 -port A -portbit 2 /" &&
     break_file "$tree/formal/norm_window_check.sv" "s/(TO_G0),/(TO_W0),/"; then
    expect_fail "$tree" window ".*norm_window_check.sv" late_load || failed=1
  else
    failed=1
  fi

  # n^2 normalized in step 12 of pass 2 reads the norm registers inside the window.
  tree=$build/selftest_tree_reader
  make_tree "$tree"
  if break_file "$tree/rtl/jacobi_engine.sv" "s/assign upcoming_normalize_norm = upcoming_two \&\& step_next == 6'd22;/assign upcoming_normalize_norm = upcoming_two \&\& step_next == 6'd12;/"; then
    expect_fail "$tree" window ".*norm_window_check.sv" early_reader || failed=1
  else
    failed=1
  fi

  # A gate that is always open loads the norm registers outside the window too.
  tree=$build/selftest_tree_open
  make_tree "$tree"
  if break_file "$tree/formal/norm_window.sby" "s/-mode const1 -port A -portbit 3 /-mode const1 -port Y -portbit 0 /" &&
     break_file "$tree/formal/norm_window.sby" "s/^miter: depth 1$/miter: depth 3/"; then
    expect_fail "$tree" miter "norm_window._witness_.assert_auto_miter" always_open || failed=1
  else
    failed=1
  fi

  if [ $failed -ne 0 ]; then
    return 1
  fi
  echo "NORM-WINDOW SELFTEST PASS: each broken copy fails its task"
}

failed=0
for target in "${targets[@]}"; do
  case $target in
    proof) run_proof || failed=1 ;;
    selftest) run_selftest || failed=1 ;;
  esac
done
exit $failed
