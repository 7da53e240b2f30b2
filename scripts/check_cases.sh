#!/bin/bash
# Fails when tests/cases differs from what model/gen_cases.py writes now.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
fresh=$(mktemp -d)
trap 'rm -rf "$fresh"' EXIT

if ! "$python" "$root/model/gen_cases.py" "$fresh" > "$fresh.log" 2>&1; then
  cat "$fresh.log"
  rm -f "$fresh.log"
  echo "check_cases: FAIL, model/gen_cases.py did not run"
  exit 1
fi
rm -f "$fresh.log"

if [ -z "$(ls -A "$fresh")" ]; then
  echo "check_cases: FAIL, model/gen_cases.py wrote no files"
  exit 1
fi

stale=0
for file in "$fresh"/*; do
  name=$(basename "$file")
  if [ ! -f "$root/tests/cases/$name" ]; then
    echo "missing from tests/cases: $name"
    stale=$((stale + 1))
  elif ! cmp -s "$file" "$root/tests/cases/$name"; then
    echo "differs from the generator: tests/cases/$name"
    stale=$((stale + 1))
  fi
done

for file in "$root"/tests/cases/*; do
  name=$(basename "$file")
  if [ ! -f "$fresh/$name" ]; then
    echo "no longer generated: tests/cases/$name"
    stale=$((stale + 1))
  fi
done

count=$(ls "$fresh" | wc -l)
if [ "$stale" -ne 0 ]; then
  echo "check_cases: FAIL, $stale of the case files are stale; rerun model/gen_cases.py"
  exit 1
fi
echo "check_cases: PASS, $count case files match model/gen_cases.py"
