#!/bin/bash
# One step of the setup gap study on a finished run (run record r37):
#   GAP_FLOW_BUILD=RUN/build/sanya_bfrx GAP_SIGNOFF_BUILD=RUN/build/signoff/sanya_bfrx GAP_DIR=OUT \
#   scripts/setup_gap.sh STEP CORNERS LIBS SPEF SDC CRPR [ODB]
# LIBS is flow, signoff or nominal_caps, SPEF flow, mend or signoff, SDC flow or signoff, CRPR 0 or 1.
set -e
cd "$(dirname "$0")/.."

export GAP_OUT=$GAP_DIR/$1
export GAP_CORNERS="$2" GAP_LIBS=$3 GAP_SPEF=$4 GAP_SDC=$5 GAP_CRPR=$6
export GAP_ODB=${7:-$GAP_FLOW_BUILD/final/final.odb}
mkdir -p $GAP_OUT

# kit views whose pin capacitance ranges are cut to the nominal rise and fall values
export GAP_NOMINAL_LIBS=$GAP_DIR/liberty
mkdir -p $GAP_NOMINAL_LIBS
for lib in /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib; do
  [ -f $GAP_NOMINAL_LIBS/$(basename $lib) ] || grep -v 'capacitance_range' $lib > $GAP_NOMINAL_LIBS/$(basename $lib)
done

# the flow's environment, as make exports it to the stages
make --no-print-directory tcl SCRIPT=scripts/setup_gap.tcl BUILD=$GAP_OUT > $GAP_OUT/run.log 2>&1
cat $GAP_OUT/summary.txt
