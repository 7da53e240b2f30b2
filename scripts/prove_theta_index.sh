#!/usr/bin/env bash
# Proof that bit 3 of the subtracted CORDIC angle in theta_sum never reaches an engine output:
# scripts/prove_theta_index.sh [proof] [selftest] [--out FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/ownchecks/theta_index
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)
      if [ $# -lt 2 ]; then
        echo "THETA-INDEX FAIL: --out needs a folder"
        exit 1
      fi
      build=$2
      shift 2
      ;;
    proof|selftest) targets+=("$1"); shift ;;
    *) echo "THETA-INDEX FAIL: unknown argument $1"; exit 1 ;;
  esac
done
[ ${#targets[@]} -eq 0 ] && targets=(proof)
mkdir -p "$build"
build=$(cd "$build" && pwd)

# tools
for tool in sby yosys yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "THETA-INDEX FAIL: $tool is not installed"
    exit 1
  fi
done
if ! yosys -q -p "plugin -i slang" > /dev/null 2>&1; then
  echo "THETA-INDEX FAIL: the slang plugin of yosys is missing"
  exit 1
fi

tasks=(cordic cordic_reach engine engine_reach step)

# Run one SBY task of one tree and print its verdict. A PASS counts only with the line that
# SBY writes for a finished proof or for reached covers.
run_task() {
  local tree=$1
  local task=$2
  local folder=$3
  local status=0
  rm -rf "$folder"
  (cd "$tree/formal" && timeout 900 sby -f theta_index.sby "$task" -d "$folder") > "$folder.log" 2>&1 || status=$?
  if [ ! -f "$folder/status" ]; then
    echo ERROR
    return
  fi
  local verdict
  verdict=$(awk '{print $1; exit}' "$folder/status")
  if [ "$verdict" = PASS ]; then
    local expected="successful proof by k-induction"
    case $task in
      *_reach) expected="Reached cover statement" ;;
    esac
    if [ $status -ne 0 ] || ! grep -q "$expected" "$folder/logfile.txt"; then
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
      echo "THETA-INDEX FAIL: task $task gives $verdict (log $build/$task.log)"
      failed=1
    fi
  done
  if [ $failed -ne 0 ]; then
    return 1
  fi
  echo "THETA-INDEX PASS: the stuck bit 3 in theta_sum changes no output of jacobi_engine"
}

# Copy the sources into a tree of the build folder, for a broken variant.
make_tree() {
  local tree=$1
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl formal "$tree/"
}

# Require that a broken tree fails the task with an assertion of the named file.
expect_fail() {
  local tree=$1
  local task=$2
  local file=$3
  local name=$4
  local verdict
  verdict=$(run_task "$tree" "$task" "$build/selftest_$name")
  if [ "$verdict" != FAIL ] || ! grep -q "failed assertion.*$file" "$build/selftest_$name.log"; then
    echo "THETA-INDEX SELFTEST FAIL: $name gives $verdict, not a failed assertion in $file (log $build/selftest_$name.log)"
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
    echo "THETA-INDEX SELFTEST FAIL: $expression changes nothing in $file"
    return 1
  fi
  rm -f "$copy"
}

run_selftest() {
  local failed=0
  local tree

  # Bit 4 of the angle does change the index at reachable angles. The deeper base case
  # reaches the end of a CORDIC run.
  tree=$build/selftest_tree_bit
  make_tree "$tree"
  if break_file "$tree/formal/theta_index_same.sv" "s/parameter int BIT = 3/parameter int BIT = 4/" &&
     break_file "$tree/formal/theta_index.sby" "s/^cordic: depth 2$/cordic: depth 16/"; then
    expect_fail "$tree" cordic theta_index_cordic.sv cordic_bit_4 || failed=1
  else
    failed=1
  fi

  # With the second CORDIC load one step late, the index is captured before the last iteration.
  tree=$build/selftest_tree_schedule
  make_tree "$tree"
  if break_file "$tree/rtl/jacobi_engine.sv" "s/assign upcoming_load_second = upcoming_one \&\& step_next == 6'd26;/assign upcoming_load_second = upcoming_one \&\& step_next == 6'd27;/" &&
     break_file "$tree/formal/theta_index.sby" "s/^engine: depth 2$/engine: depth 48/"; then
    expect_fail "$tree" engine theta_index_engine.sv engine_late_load || failed=1
  else
    failed=1
  fi

  # A mutant on bit 4 is not covered by the premise for bit 3.
  tree=$build/selftest_tree_step
  make_tree "$tree"
  if break_file "$tree/formal/theta_index.sby" "s/-port B -portbit 3 /-port B -portbit 4 /"; then
    expect_fail "$tree" step "" step_bit_4 || failed=1
  else
    failed=1
  fi

  if [ $failed -ne 0 ]; then
    return 1
  fi
  echo "THETA-INDEX SELFTEST PASS: each broken copy fails its task"
}

failed=0
for target in "${targets[@]}"; do
  case $target in
    proof) run_proof || failed=1 ;;
    selftest) run_selftest || failed=1 ;;
  esac
done
exit $failed
