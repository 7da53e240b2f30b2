#!/bin/bash
# check_antenna_gds.sh GDS DEF DIR: the kit's antenna deck, made stricter, on a final GDS.
# check_antenna_gds.sh selftest DIR: the same check on one kit SRAM, which must pass, and on two
# copies with a Metal2 wire on its A_ADDR[1] pin: at about 210 it passes with a note, at about
# 230 it fails.
#
# The sign-off's antenna check (check_antennas on the database) sees of an SRAM only what its LEF
# states, and the kit's deck counts a driver's diffusion on a gate's net whatever metal joins it.
# This copy of the deck, made from the kit's own at run time, counts a layer's metal unless a
# diffusion of more than 0.16 um2 joins the gate through that layer and the ones below, and counts
# the metal and gates inside the SRAMs. A gate over 220 fails (the sign-off command's closing
# notes for this kit accept up to 220 in this deck), and one from 200 to 220 is listed
# (scripts/antenna_gds_report.py). It runs on KLayout at ANTENNA_GDS_THREADS threads (default 4)
# and takes about 11 minutes on the block.
set -u
deck_dir=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_GDS_THREADS:-4}

# the stricter deck, written beside the report; each of its three edits must have taken
strict_deck() {
  local out=$1/strict_antenna.drc
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" $deck_dir/antenna.drc > $out || return 1
  grep -q "put('has_diode', 0)" $out &&
    grep -q '{ "d" => diode, var => eval(layer.to_s) }' $out &&
    grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $out &&
    grep -q "^script_dir = '$deck_dir'" $out || { echo "FAIL antenna: the kit's deck no longer takes the edits"; return 1; }
}

# run the deck on a GDS and read its report; prints the verdict line
run_deck() {
  local gds=$1 top=$2 dir=$3 def=${4:-}
  rm -f $dir/antenna.lyrdb
  klayout -b -r $dir/strict_antenna.drc -rd input=$(realpath $gds) -rd topcell=$top \
    -rd report=$(realpath $dir)/antenna.lyrdb -rd threads=$threads > $dir/antenna_deck.log 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "Executing rule Ant.i" $dir/antenna_deck.log || [ ! -s $dir/antenna.lyrdb ]; then
    tail -5 $dir/antenna_deck.log
    echo "FAIL antenna: the deck did not run to its end on $gds (exit $status)"
    return 1
  fi
  local lefs=""
  for lef in ${CELL_LEF:-} ${SRAM_LEFS:-}; do lefs="$lefs --lef $lef"; done
  python3 scripts/antenna_gds_report.py $dir/antenna.lyrdb ${def:+--def $def} $lefs > $dir/antenna_report.log 2>&1
  status=$?
  head -60 $dir/antenna_report.log
  return $status
}

if [ "${1:-}" = selftest ]; then
  dir=$2
  mkdir -p $dir
  strict_deck $dir || exit 1
  sram=RM_IHPSG13_1P_256x64_c2_bm_bist
  sram_gds=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram.gds
  # copies with Metal2 below A_ADDR[1] (a pin at x 387.93 to 388.19 on the SRAM's bottom edge),
  # joined to its gate and to no diffusion: 131 um reads about 210 with the SRAM's own 40, and
  # 147 um about 230
  for length in 131 147; do
    python3 - $sram_gds $sram $dir/wire_$length.gds $length <<'EOF' || { echo "FAIL selftest: no copy written"; exit 1; }
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
sram = layout.cell(sys.argv[2])
top = layout.create_cell("antenna_selftest")
top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
top.shapes(layout.layer(10, 0)).insert(db.DBox(387.93, -float(sys.argv[4]), 388.19, 0.26))
layout.write(sys.argv[3], db.SaveLayoutOptions())
EOF
  done
  for case in plain wire_131 wire_147; do
    mkdir -p $dir/$case && cp $dir/strict_antenna.drc $dir/$case/
  done
  if ! run_deck $sram_gds $sram $dir/plain; then
    echo "FAIL selftest: the kit's SRAM alone fails"; exit 1
  fi
  if ! run_deck $dir/wire_131.gds antenna_selftest $dir/wire_131 ||
     ! grep -q "^NOTE antenna: ratio 2[01][0-9].[0-9] from Ant.b_Metal2 " $dir/wire_131/antenna_report.log; then
    echo "FAIL selftest: the copy with 131 um on A_ADDR[1] does not pass with a note between 200 and 220"; exit 1
  fi
  if run_deck $dir/wire_147.gds antenna_selftest $dir/wire_147 ||
     ! grep -q "^FAIL antenna: ratio 2[2-9][0-9].[0-9] from Ant.b_Metal2 " $dir/wire_147/antenna_report.log; then
    echo "FAIL selftest: the copy with 147 um on A_ADDR[1] does not fail on its Metal2 ratio"; exit 1
  fi
  echo "PASS selftest: the kit's SRAM alone passes, a copy at about 210 passes with a note, and one at about 230 fails"
  exit 0
fi

gds=$1 def=$2 dir=$3
mkdir -p $dir
strict_deck $dir || exit 1
run_deck $gds sanya_bfrx $dir $def
