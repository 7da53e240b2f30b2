#!/bin/bash
# check_extraction.sh ODB DIR [selftest]: two extractions in one session give the same SPEF files.
# With selftest, the procedure of release 1.3 (no reset of the scale factor) must stop.
set -u
odb=$1 dir=$2
mkdir -p $dir
backend=flow/backend.tcl
if [ "${3:-}" = selftest ]; then
  backend=$dir/backend_release_1_3.tcl
  sed '/^  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0$/,+1d' flow/backend.tcl > $backend
  if [ $(diff flow/backend.tcl $backend | grep -c '^<') -ne 2 ]; then echo "FAIL selftest: the reset lines were not found"; exit 1; fi
fi
CHECK_ODB=$odb CHECK_BACKEND=$backend STAGE_DIR=$dir BUILD=$(dirname $(dirname $odb)) \
  openroad -no_init -no_splash -threads ${OPENROAD_THREADS:-8} -exit scripts/check_extraction.tcl > $dir/check.log 2>&1
status=$?
grep "^call \|scaled wrongly\|of the extracted value" $dir/check.log
if [ "${3:-}" = selftest ]; then
  if [ $status -ne 0 ] && grep -q "extraction at corner slow: .* scaled wrongly" $dir/check.log; then
    echo "PASS selftest: the procedure without the reset stops on its second extraction"; exit 0
  fi
  echo "FAIL selftest: the procedure without the reset did not stop (exit $status)"; exit 1
fi
if [ $status -ne 0 ]; then tail -5 $dir/check.log; echo "FAIL extraction: openroad exit $status"; exit 1; fi
for corner in slow typ fast; do
  for call in 1 2; do
    [ -s $dir/call${call}_$corner.spef ] || { echo "FAIL extraction: no SPEF of call $call at $corner"; exit 1; }
  done
  if ! cmp -s <(grep -v '^\*DATE' $dir/call1_$corner.spef) <(grep -v '^\*DATE' $dir/call2_$corner.spef); then
    echo "FAIL extraction: the second extraction's $corner SPEF differs from the first's"; exit 1
  fi
done
echo "PASS extraction: both extractions wrote the same SPEF at slow, typ and fast"
