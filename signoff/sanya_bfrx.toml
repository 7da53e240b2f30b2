include = "signoff/sanya_bfrx.limits.toml"
design = "design.json"

[files]
synth = "build/sanya_bfrx/synth/synth.v"
odb = "build/sanya_bfrx/final/final.odb"
gds = "build/sanya_bfrx/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# Feed points where the chip's TopMetal2 grid vias down to the block's TopMetal1 straps: TopMetal2
# straps run east-west, VDD and VSS alternating, 150 um from one strap of a rail to the next and
# 10 um wide, the first VDD strap 37.5 um above the south edge (flow/power_sources.py).
[power]
sources.VDD = [
  ["TopMetal1", 47.58, 37.50], ["TopMetal1", 97.58, 37.50], ["TopMetal1", 147.58, 37.50], ["TopMetal1", 197.58, 37.50], ["TopMetal1", 247.58, 37.50], ["TopMetal1", 297.58, 37.50],
  ["TopMetal1", 347.58, 37.50], ["TopMetal1", 397.58, 37.50], ["TopMetal1", 447.58, 37.50], ["TopMetal1", 497.58, 37.50], ["TopMetal1", 547.58, 37.50], ["TopMetal1", 597.58, 37.50],
  ["TopMetal1", 647.58, 37.50], ["TopMetal1", 697.58, 37.50], ["TopMetal1", 747.58, 37.50], ["TopMetal1", 797.58, 37.50], ["TopMetal1", 847.58, 37.50], ["TopMetal1", 897.58, 37.50],
  ["TopMetal1", 947.58, 37.50], ["TopMetal1", 997.58, 37.50], ["TopMetal1", 1047.58, 37.50], ["TopMetal1", 1097.58, 37.50], ["TopMetal1", 1147.58, 37.50], ["TopMetal1", 1197.58, 37.50],
  ["TopMetal1", 1247.58, 37.50], ["TopMetal1", 1297.58, 37.50], ["TopMetal1", 1347.58, 37.50], ["TopMetal1", 1397.58, 37.50], ["TopMetal1", 1447.58, 37.50], ["TopMetal1", 1497.58, 37.50],
  ["TopMetal1", 1547.58, 37.50], ["TopMetal1", 1597.58, 37.50], ["TopMetal1", 1647.58, 37.50], ["TopMetal1", 1697.58, 37.50], ["TopMetal1", 1747.58, 37.50], ["TopMetal1", 1797.58, 37.50],
  ["TopMetal1", 1847.58, 37.50], ["TopMetal1", 1897.58, 37.50], ["TopMetal1", 1947.58, 37.50], ["TopMetal1", 1997.58, 37.50], ["TopMetal1", 2047.58, 37.50], ["TopMetal1", 2097.58, 37.50],
  ["TopMetal1", 2147.58, 37.50], ["TopMetal1", 2197.58, 37.50], ["TopMetal1", 2247.58, 37.50], ["TopMetal1", 2297.58, 37.50], ["TopMetal1", 47.58, 187.50], ["TopMetal1", 97.58, 187.50],
  ["TopMetal1", 147.58, 187.50], ["TopMetal1", 197.58, 187.50], ["TopMetal1", 247.58, 187.50], ["TopMetal1", 297.58, 187.50], ["TopMetal1", 347.58, 187.50], ["TopMetal1", 397.58, 187.50],
  ["TopMetal1", 447.58, 187.50], ["TopMetal1", 497.58, 187.50], ["TopMetal1", 547.58, 187.50], ["TopMetal1", 597.58, 187.50], ["TopMetal1", 647.58, 187.50], ["TopMetal1", 697.58, 187.50],
  ["TopMetal1", 747.58, 187.50], ["TopMetal1", 797.58, 187.50], ["TopMetal1", 847.58, 187.50], ["TopMetal1", 897.58, 187.50], ["TopMetal1", 947.58, 187.50], ["TopMetal1", 997.58, 187.50],
  ["TopMetal1", 1047.58, 187.50], ["TopMetal1", 1097.58, 187.50], ["TopMetal1", 1147.58, 187.50], ["TopMetal1", 1197.58, 187.50], ["TopMetal1", 1247.58, 187.50], ["TopMetal1", 1297.58, 187.50],
  ["TopMetal1", 1347.58, 187.50], ["TopMetal1", 1397.58, 187.50], ["TopMetal1", 1447.58, 187.50], ["TopMetal1", 1497.58, 187.50], ["TopMetal1", 1547.58, 187.50], ["TopMetal1", 1597.58, 187.50],
  ["TopMetal1", 1647.58, 187.50], ["TopMetal1", 1697.58, 187.50], ["TopMetal1", 1747.58, 187.50], ["TopMetal1", 1797.58, 187.50], ["TopMetal1", 1847.58, 187.50], ["TopMetal1", 1897.58, 187.50],
  ["TopMetal1", 1947.58, 187.50], ["TopMetal1", 1997.58, 187.50], ["TopMetal1", 2047.58, 187.50], ["TopMetal1", 2097.58, 187.50], ["TopMetal1", 2147.58, 187.50], ["TopMetal1", 2197.58, 187.50],
  ["TopMetal1", 2247.58, 187.50], ["TopMetal1", 2297.58, 187.50], ["TopMetal1", 47.58, 337.50], ["TopMetal1", 97.58, 337.50], ["TopMetal1", 147.58, 337.50], ["TopMetal1", 197.58, 337.50],
  ["TopMetal1", 247.58, 337.50], ["TopMetal1", 297.58, 337.50], ["TopMetal1", 347.58, 337.50], ["TopMetal1", 397.58, 337.50], ["TopMetal1", 447.58, 337.50], ["TopMetal1", 497.58, 337.50],
  ["TopMetal1", 547.58, 337.50], ["TopMetal1", 597.58, 337.50], ["TopMetal1", 647.58, 337.50], ["TopMetal1", 697.58, 337.50], ["TopMetal1", 747.58, 337.50], ["TopMetal1", 797.58, 337.50],
  ["TopMetal1", 847.58, 337.50], ["TopMetal1", 897.58, 337.50], ["TopMetal1", 947.58, 337.50], ["TopMetal1", 997.58, 337.50], ["TopMetal1", 1047.58, 337.50], ["TopMetal1", 1097.58, 337.50],
  ["TopMetal1", 1147.58, 337.50], ["TopMetal1", 1197.58, 337.50], ["TopMetal1", 1247.58, 337.50], ["TopMetal1", 1297.58, 337.50], ["TopMetal1", 1347.58, 337.50], ["TopMetal1", 1397.58, 337.50],
  ["TopMetal1", 1447.58, 337.50], ["TopMetal1", 1497.58, 337.50], ["TopMetal1", 1547.58, 337.50], ["TopMetal1", 1597.58, 337.50], ["TopMetal1", 1647.58, 337.50], ["TopMetal1", 1697.58, 337.50],
  ["TopMetal1", 1747.58, 337.50], ["TopMetal1", 1797.58, 337.50], ["TopMetal1", 1847.58, 337.50], ["TopMetal1", 1897.58, 337.50], ["TopMetal1", 1947.58, 337.50], ["TopMetal1", 1997.58, 337.50],
  ["TopMetal1", 2047.58, 337.50], ["TopMetal1", 2097.58, 337.50], ["TopMetal1", 2147.58, 337.50], ["TopMetal1", 2197.58, 337.50], ["TopMetal1", 2247.58, 337.50], ["TopMetal1", 2297.58, 337.50],
  ["TopMetal1", 47.58, 487.50], ["TopMetal1", 97.58, 487.50], ["TopMetal1", 147.58, 487.50], ["TopMetal1", 197.58, 487.50], ["TopMetal1", 247.58, 487.50], ["TopMetal1", 297.58, 487.50],
  ["TopMetal1", 347.58, 487.50], ["TopMetal1", 397.58, 487.50], ["TopMetal1", 447.58, 487.50], ["TopMetal1", 497.58, 487.50], ["TopMetal1", 547.58, 487.50], ["TopMetal1", 597.58, 487.50],
  ["TopMetal1", 647.58, 487.50], ["TopMetal1", 697.58, 487.50], ["TopMetal1", 747.58, 487.50], ["TopMetal1", 797.58, 487.50], ["TopMetal1", 847.58, 487.50], ["TopMetal1", 897.58, 487.50],
  ["TopMetal1", 947.58, 487.50], ["TopMetal1", 997.58, 487.50], ["TopMetal1", 1047.58, 487.50], ["TopMetal1", 1097.58, 487.50], ["TopMetal1", 1147.58, 487.50], ["TopMetal1", 1197.58, 487.50],
  ["TopMetal1", 1247.58, 487.50], ["TopMetal1", 1297.58, 487.50], ["TopMetal1", 1347.58, 487.50], ["TopMetal1", 1397.58, 487.50], ["TopMetal1", 1447.58, 487.50], ["TopMetal1", 1497.58, 487.50],
  ["TopMetal1", 1547.58, 487.50], ["TopMetal1", 1597.58, 487.50], ["TopMetal1", 1647.58, 487.50], ["TopMetal1", 1697.58, 487.50], ["TopMetal1", 1747.58, 487.50], ["TopMetal1", 1797.58, 487.50],
  ["TopMetal1", 1847.58, 487.50], ["TopMetal1", 1897.58, 487.50], ["TopMetal1", 1947.58, 487.50], ["TopMetal1", 1997.58, 487.50], ["TopMetal1", 2047.58, 487.50], ["TopMetal1", 2097.58, 487.50],
  ["TopMetal1", 2147.58, 487.50], ["TopMetal1", 2197.58, 487.50], ["TopMetal1", 2247.58, 487.50], ["TopMetal1", 2297.58, 487.50], ["TopMetal1", 47.58, 637.50], ["TopMetal1", 97.58, 637.50],
  ["TopMetal1", 147.58, 637.50], ["TopMetal1", 197.58, 637.50], ["TopMetal1", 247.58, 637.50], ["TopMetal1", 297.58, 637.50], ["TopMetal1", 347.58, 637.50], ["TopMetal1", 397.58, 637.50],
  ["TopMetal1", 447.58, 637.50], ["TopMetal1", 497.58, 637.50], ["TopMetal1", 547.58, 637.50], ["TopMetal1", 597.58, 637.50], ["TopMetal1", 647.58, 637.50], ["TopMetal1", 697.58, 637.50],
  ["TopMetal1", 747.58, 637.50], ["TopMetal1", 797.58, 637.50], ["TopMetal1", 847.58, 637.50], ["TopMetal1", 897.58, 637.50], ["TopMetal1", 947.58, 637.50], ["TopMetal1", 997.58, 637.50],
  ["TopMetal1", 1047.58, 637.50], ["TopMetal1", 1097.58, 637.50], ["TopMetal1", 1147.58, 637.50], ["TopMetal1", 1197.58, 637.50], ["TopMetal1", 1247.58, 637.50], ["TopMetal1", 1297.58, 637.50],
  ["TopMetal1", 1347.58, 637.50], ["TopMetal1", 1397.58, 637.50], ["TopMetal1", 1447.58, 637.50], ["TopMetal1", 1497.58, 637.50], ["TopMetal1", 1547.58, 637.50], ["TopMetal1", 1597.58, 637.50],
  ["TopMetal1", 1647.58, 637.50], ["TopMetal1", 1697.58, 637.50], ["TopMetal1", 1747.58, 637.50], ["TopMetal1", 1797.58, 637.50], ["TopMetal1", 1847.58, 637.50], ["TopMetal1", 1897.58, 637.50],
  ["TopMetal1", 1947.58, 637.50], ["TopMetal1", 1997.58, 637.50], ["TopMetal1", 2047.58, 637.50], ["TopMetal1", 2097.58, 637.50], ["TopMetal1", 2147.58, 637.50], ["TopMetal1", 2197.58, 637.50],
  ["TopMetal1", 2247.58, 637.50], ["TopMetal1", 2297.58, 637.50], ["TopMetal1", 47.58, 787.50], ["TopMetal1", 97.58, 787.50], ["TopMetal1", 147.58, 787.50], ["TopMetal1", 197.58, 787.50],
  ["TopMetal1", 247.58, 787.50], ["TopMetal1", 297.58, 787.50], ["TopMetal1", 347.58, 787.50], ["TopMetal1", 397.58, 787.50], ["TopMetal1", 447.58, 787.50], ["TopMetal1", 497.58, 787.50],
  ["TopMetal1", 547.58, 787.50], ["TopMetal1", 597.58, 787.50], ["TopMetal1", 647.58, 787.50], ["TopMetal1", 697.58, 787.50], ["TopMetal1", 747.58, 787.50], ["TopMetal1", 797.58, 787.50],
  ["TopMetal1", 847.58, 787.50], ["TopMetal1", 897.58, 787.50], ["TopMetal1", 947.58, 787.50], ["TopMetal1", 997.58, 787.50], ["TopMetal1", 1047.58, 787.50], ["TopMetal1", 1097.58, 787.50],
  ["TopMetal1", 1147.58, 787.50], ["TopMetal1", 1197.58, 787.50], ["TopMetal1", 1247.58, 787.50], ["TopMetal1", 1297.58, 787.50], ["TopMetal1", 1347.58, 787.50], ["TopMetal1", 1397.58, 787.50],
  ["TopMetal1", 1447.58, 787.50], ["TopMetal1", 1497.58, 787.50], ["TopMetal1", 1547.58, 787.50], ["TopMetal1", 1597.58, 787.50], ["TopMetal1", 1647.58, 787.50], ["TopMetal1", 1697.58, 787.50],
  ["TopMetal1", 1747.58, 787.50], ["TopMetal1", 1797.58, 787.50], ["TopMetal1", 1847.58, 787.50], ["TopMetal1", 1897.58, 787.50], ["TopMetal1", 1947.58, 787.50], ["TopMetal1", 1997.58, 787.50],
  ["TopMetal1", 2047.58, 787.50], ["TopMetal1", 2097.58, 787.50], ["TopMetal1", 2147.58, 787.50], ["TopMetal1", 2197.58, 787.50], ["TopMetal1", 2247.58, 787.50], ["TopMetal1", 2297.58, 787.50],
  ["TopMetal1", 47.58, 937.50], ["TopMetal1", 97.58, 937.50], ["TopMetal1", 147.58, 937.50], ["TopMetal1", 197.58, 937.50], ["TopMetal1", 247.58, 937.50], ["TopMetal1", 297.58, 937.50],
  ["TopMetal1", 347.58, 937.50], ["TopMetal1", 397.58, 937.50], ["TopMetal1", 447.58, 937.50], ["TopMetal1", 497.58, 937.50], ["TopMetal1", 547.58, 937.50], ["TopMetal1", 597.58, 937.50],
  ["TopMetal1", 647.58, 937.50], ["TopMetal1", 697.58, 937.50], ["TopMetal1", 747.58, 937.50], ["TopMetal1", 797.58, 937.50], ["TopMetal1", 847.58, 937.50], ["TopMetal1", 897.58, 937.50],
  ["TopMetal1", 947.58, 937.50], ["TopMetal1", 997.58, 937.50], ["TopMetal1", 1047.58, 937.50], ["TopMetal1", 1097.58, 937.50], ["TopMetal1", 1147.58, 937.50], ["TopMetal1", 1197.58, 937.50],
  ["TopMetal1", 1247.58, 937.50], ["TopMetal1", 1297.58, 937.50], ["TopMetal1", 1347.58, 937.50], ["TopMetal1", 1397.58, 937.50], ["TopMetal1", 1447.58, 937.50], ["TopMetal1", 1497.58, 937.50],
  ["TopMetal1", 1547.58, 937.50], ["TopMetal1", 1597.58, 937.50], ["TopMetal1", 1647.58, 937.50], ["TopMetal1", 1697.58, 937.50], ["TopMetal1", 1747.58, 937.50], ["TopMetal1", 1797.58, 937.50],
  ["TopMetal1", 1847.58, 937.50], ["TopMetal1", 1897.58, 937.50], ["TopMetal1", 1947.58, 937.50], ["TopMetal1", 1997.58, 937.50], ["TopMetal1", 2047.58, 937.50], ["TopMetal1", 2097.58, 937.50],
  ["TopMetal1", 2147.58, 937.50], ["TopMetal1", 2197.58, 937.50], ["TopMetal1", 2247.58, 937.50], ["TopMetal1", 2297.58, 937.50], ["TopMetal1", 47.58, 1087.50], ["TopMetal1", 97.58, 1087.50],
  ["TopMetal1", 147.58, 1087.50], ["TopMetal1", 197.58, 1087.50], ["TopMetal1", 247.58, 1087.50], ["TopMetal1", 297.58, 1087.50], ["TopMetal1", 347.58, 1087.50], ["TopMetal1", 397.58, 1087.50],
  ["TopMetal1", 447.58, 1087.50], ["TopMetal1", 497.58, 1087.50], ["TopMetal1", 547.58, 1087.50], ["TopMetal1", 597.58, 1087.50], ["TopMetal1", 647.58, 1087.50], ["TopMetal1", 697.58, 1087.50],
  ["TopMetal1", 747.58, 1087.50], ["TopMetal1", 797.58, 1087.50], ["TopMetal1", 847.58, 1087.50], ["TopMetal1", 897.58, 1087.50], ["TopMetal1", 947.58, 1087.50], ["TopMetal1", 997.58, 1087.50],
  ["TopMetal1", 1047.58, 1087.50], ["TopMetal1", 1097.58, 1087.50], ["TopMetal1", 1147.58, 1087.50], ["TopMetal1", 1197.58, 1087.50], ["TopMetal1", 1247.58, 1087.50], ["TopMetal1", 1297.58, 1087.50],
  ["TopMetal1", 1347.58, 1087.50], ["TopMetal1", 1397.58, 1087.50], ["TopMetal1", 1447.58, 1087.50], ["TopMetal1", 1497.58, 1087.50], ["TopMetal1", 1547.58, 1087.50], ["TopMetal1", 1597.58, 1087.50],
  ["TopMetal1", 1647.58, 1087.50], ["TopMetal1", 1697.58, 1087.50], ["TopMetal1", 1747.58, 1087.50], ["TopMetal1", 1797.58, 1087.50], ["TopMetal1", 1847.58, 1087.50], ["TopMetal1", 1897.58, 1087.50],
  ["TopMetal1", 1947.58, 1087.50], ["TopMetal1", 1997.58, 1087.50], ["TopMetal1", 2047.58, 1087.50], ["TopMetal1", 2097.58, 1087.50], ["TopMetal1", 2147.58, 1087.50], ["TopMetal1", 2197.58, 1087.50],
  ["TopMetal1", 2247.58, 1087.50], ["TopMetal1", 2297.58, 1087.50], ["TopMetal1", 47.58, 1237.50], ["TopMetal1", 97.58, 1237.50], ["TopMetal1", 147.58, 1237.50], ["TopMetal1", 197.58, 1237.50],
  ["TopMetal1", 247.58, 1237.50], ["TopMetal1", 297.58, 1237.50], ["TopMetal1", 347.58, 1237.50], ["TopMetal1", 397.58, 1237.50], ["TopMetal1", 447.58, 1237.50], ["TopMetal1", 497.58, 1237.50],
  ["TopMetal1", 547.58, 1237.50], ["TopMetal1", 597.58, 1237.50], ["TopMetal1", 647.58, 1237.50], ["TopMetal1", 697.58, 1237.50], ["TopMetal1", 747.58, 1237.50], ["TopMetal1", 797.58, 1237.50],
  ["TopMetal1", 847.58, 1237.50], ["TopMetal1", 897.58, 1237.50], ["TopMetal1", 947.58, 1237.50], ["TopMetal1", 997.58, 1237.50], ["TopMetal1", 1047.58, 1237.50], ["TopMetal1", 1097.58, 1237.50],
  ["TopMetal1", 1147.58, 1237.50], ["TopMetal1", 1197.58, 1237.50], ["TopMetal1", 1247.58, 1237.50], ["TopMetal1", 1297.58, 1237.50], ["TopMetal1", 1347.58, 1237.50], ["TopMetal1", 1397.58, 1237.50],
  ["TopMetal1", 1447.58, 1237.50], ["TopMetal1", 1497.58, 1237.50], ["TopMetal1", 1547.58, 1237.50], ["TopMetal1", 1597.58, 1237.50], ["TopMetal1", 1647.58, 1237.50], ["TopMetal1", 1697.58, 1237.50],
  ["TopMetal1", 1747.58, 1237.50], ["TopMetal1", 1797.58, 1237.50], ["TopMetal1", 1847.58, 1237.50], ["TopMetal1", 1897.58, 1237.50], ["TopMetal1", 1947.58, 1237.50], ["TopMetal1", 1997.58, 1237.50],
  ["TopMetal1", 2047.58, 1237.50], ["TopMetal1", 2097.58, 1237.50], ["TopMetal1", 2147.58, 1237.50], ["TopMetal1", 2197.58, 1237.50], ["TopMetal1", 2247.58, 1237.50], ["TopMetal1", 2297.58, 1237.50],
  ["TopMetal1", 47.58, 1387.50], ["TopMetal1", 97.58, 1387.50], ["TopMetal1", 147.58, 1387.50], ["TopMetal1", 197.58, 1387.50], ["TopMetal1", 247.58, 1387.50], ["TopMetal1", 297.58, 1387.50],
  ["TopMetal1", 347.58, 1387.50], ["TopMetal1", 397.58, 1387.50], ["TopMetal1", 447.58, 1387.50], ["TopMetal1", 497.58, 1387.50], ["TopMetal1", 547.58, 1387.50], ["TopMetal1", 597.58, 1387.50],
  ["TopMetal1", 647.58, 1387.50], ["TopMetal1", 697.58, 1387.50], ["TopMetal1", 747.58, 1387.50], ["TopMetal1", 797.58, 1387.50], ["TopMetal1", 847.58, 1387.50], ["TopMetal1", 897.58, 1387.50],
  ["TopMetal1", 947.58, 1387.50], ["TopMetal1", 997.58, 1387.50], ["TopMetal1", 1047.58, 1387.50], ["TopMetal1", 1097.58, 1387.50], ["TopMetal1", 1147.58, 1387.50], ["TopMetal1", 1197.58, 1387.50],
  ["TopMetal1", 1247.58, 1387.50], ["TopMetal1", 1297.58, 1387.50], ["TopMetal1", 1347.58, 1387.50], ["TopMetal1", 1397.58, 1387.50], ["TopMetal1", 1447.58, 1387.50], ["TopMetal1", 1497.58, 1387.50],
  ["TopMetal1", 1547.58, 1387.50], ["TopMetal1", 1597.58, 1387.50], ["TopMetal1", 1647.58, 1387.50], ["TopMetal1", 1697.58, 1387.50], ["TopMetal1", 1747.58, 1387.50], ["TopMetal1", 1797.58, 1387.50],
  ["TopMetal1", 1847.58, 1387.50], ["TopMetal1", 1897.58, 1387.50], ["TopMetal1", 1947.58, 1387.50], ["TopMetal1", 1997.58, 1387.50], ["TopMetal1", 2047.58, 1387.50], ["TopMetal1", 2097.58, 1387.50],
  ["TopMetal1", 2147.58, 1387.50], ["TopMetal1", 2197.58, 1387.50], ["TopMetal1", 2247.58, 1387.50], ["TopMetal1", 2297.58, 1387.50],
]
sources.VSS = [
  ["TopMetal1", 22.58, 112.50], ["TopMetal1", 72.58, 112.50], ["TopMetal1", 122.58, 112.50], ["TopMetal1", 172.58, 112.50], ["TopMetal1", 222.58, 112.50], ["TopMetal1", 272.58, 112.50],
  ["TopMetal1", 322.58, 112.50], ["TopMetal1", 372.58, 112.50], ["TopMetal1", 422.58, 112.50], ["TopMetal1", 472.58, 112.50], ["TopMetal1", 522.58, 112.50], ["TopMetal1", 572.58, 112.50],
  ["TopMetal1", 622.58, 112.50], ["TopMetal1", 672.58, 112.50], ["TopMetal1", 722.58, 112.50], ["TopMetal1", 772.58, 112.50], ["TopMetal1", 822.58, 112.50], ["TopMetal1", 872.58, 112.50],
  ["TopMetal1", 922.58, 112.50], ["TopMetal1", 972.58, 112.50], ["TopMetal1", 1022.58, 112.50], ["TopMetal1", 1072.58, 112.50], ["TopMetal1", 1122.58, 112.50], ["TopMetal1", 1172.58, 112.50],
  ["TopMetal1", 1222.58, 112.50], ["TopMetal1", 1272.58, 112.50], ["TopMetal1", 1322.58, 112.50], ["TopMetal1", 1372.58, 112.50], ["TopMetal1", 1422.58, 112.50], ["TopMetal1", 1472.58, 112.50],
  ["TopMetal1", 1522.58, 112.50], ["TopMetal1", 1572.58, 112.50], ["TopMetal1", 1622.58, 112.50], ["TopMetal1", 1672.58, 112.50], ["TopMetal1", 1722.58, 112.50], ["TopMetal1", 1772.58, 112.50],
  ["TopMetal1", 1822.58, 112.50], ["TopMetal1", 1872.58, 112.50], ["TopMetal1", 1922.58, 112.50], ["TopMetal1", 1972.58, 112.50], ["TopMetal1", 2022.58, 112.50], ["TopMetal1", 2072.58, 112.50],
  ["TopMetal1", 2122.58, 112.50], ["TopMetal1", 2172.58, 112.50], ["TopMetal1", 2222.58, 112.50], ["TopMetal1", 2272.58, 112.50], ["TopMetal1", 2322.58, 112.50], ["TopMetal1", 22.58, 262.50],
  ["TopMetal1", 72.58, 262.50], ["TopMetal1", 122.58, 262.50], ["TopMetal1", 172.58, 262.50], ["TopMetal1", 222.58, 262.50], ["TopMetal1", 272.58, 262.50], ["TopMetal1", 322.58, 262.50],
  ["TopMetal1", 372.58, 262.50], ["TopMetal1", 422.58, 262.50], ["TopMetal1", 472.58, 262.50], ["TopMetal1", 522.58, 262.50], ["TopMetal1", 572.58, 262.50], ["TopMetal1", 622.58, 262.50],
  ["TopMetal1", 672.58, 262.50], ["TopMetal1", 722.58, 262.50], ["TopMetal1", 772.58, 262.50], ["TopMetal1", 822.58, 262.50], ["TopMetal1", 872.58, 262.50], ["TopMetal1", 922.58, 262.50],
  ["TopMetal1", 972.58, 262.50], ["TopMetal1", 1022.58, 262.50], ["TopMetal1", 1072.58, 262.50], ["TopMetal1", 1122.58, 262.50], ["TopMetal1", 1172.58, 262.50], ["TopMetal1", 1222.58, 262.50],
  ["TopMetal1", 1272.58, 262.50], ["TopMetal1", 1322.58, 262.50], ["TopMetal1", 1372.58, 262.50], ["TopMetal1", 1422.58, 262.50], ["TopMetal1", 1472.58, 262.50], ["TopMetal1", 1522.58, 262.50],
  ["TopMetal1", 1572.58, 262.50], ["TopMetal1", 1622.58, 262.50], ["TopMetal1", 1672.58, 262.50], ["TopMetal1", 1722.58, 262.50], ["TopMetal1", 1772.58, 262.50], ["TopMetal1", 1822.58, 262.50],
  ["TopMetal1", 1872.58, 262.50], ["TopMetal1", 1922.58, 262.50], ["TopMetal1", 1972.58, 262.50], ["TopMetal1", 2022.58, 262.50], ["TopMetal1", 2072.58, 262.50], ["TopMetal1", 2122.58, 262.50],
  ["TopMetal1", 2172.58, 262.50], ["TopMetal1", 2222.58, 262.50], ["TopMetal1", 2272.58, 262.50], ["TopMetal1", 2322.58, 262.50], ["TopMetal1", 22.58, 412.50], ["TopMetal1", 72.58, 412.50],
  ["TopMetal1", 122.58, 412.50], ["TopMetal1", 172.58, 412.50], ["TopMetal1", 222.58, 412.50], ["TopMetal1", 272.58, 412.50], ["TopMetal1", 322.58, 412.50], ["TopMetal1", 372.58, 412.50],
  ["TopMetal1", 422.58, 412.50], ["TopMetal1", 472.58, 412.50], ["TopMetal1", 522.58, 412.50], ["TopMetal1", 572.58, 412.50], ["TopMetal1", 622.58, 412.50], ["TopMetal1", 672.58, 412.50],
  ["TopMetal1", 722.58, 412.50], ["TopMetal1", 772.58, 412.50], ["TopMetal1", 822.58, 412.50], ["TopMetal1", 872.58, 412.50], ["TopMetal1", 922.58, 412.50], ["TopMetal1", 972.58, 412.50],
  ["TopMetal1", 1022.58, 412.50], ["TopMetal1", 1072.58, 412.50], ["TopMetal1", 1122.58, 412.50], ["TopMetal1", 1172.58, 412.50], ["TopMetal1", 1222.58, 412.50], ["TopMetal1", 1272.58, 412.50],
  ["TopMetal1", 1322.58, 412.50], ["TopMetal1", 1372.58, 412.50], ["TopMetal1", 1422.58, 412.50], ["TopMetal1", 1472.58, 412.50], ["TopMetal1", 1522.58, 412.50], ["TopMetal1", 1572.58, 412.50],
  ["TopMetal1", 1622.58, 412.50], ["TopMetal1", 1672.58, 412.50], ["TopMetal1", 1722.58, 412.50], ["TopMetal1", 1772.58, 412.50], ["TopMetal1", 1822.58, 412.50], ["TopMetal1", 1872.58, 412.50],
  ["TopMetal1", 1922.58, 412.50], ["TopMetal1", 1972.58, 412.50], ["TopMetal1", 2022.58, 412.50], ["TopMetal1", 2072.58, 412.50], ["TopMetal1", 2122.58, 412.50], ["TopMetal1", 2172.58, 412.50],
  ["TopMetal1", 2222.58, 412.50], ["TopMetal1", 2272.58, 412.50], ["TopMetal1", 2322.58, 412.50], ["TopMetal1", 22.58, 562.50], ["TopMetal1", 72.58, 562.50], ["TopMetal1", 122.58, 562.50],
  ["TopMetal1", 172.58, 562.50], ["TopMetal1", 222.58, 562.50], ["TopMetal1", 272.58, 562.50], ["TopMetal1", 322.58, 562.50], ["TopMetal1", 372.58, 562.50], ["TopMetal1", 422.58, 562.50],
  ["TopMetal1", 472.58, 562.50], ["TopMetal1", 522.58, 562.50], ["TopMetal1", 572.58, 562.50], ["TopMetal1", 622.58, 562.50], ["TopMetal1", 672.58, 562.50], ["TopMetal1", 722.58, 562.50],
  ["TopMetal1", 772.58, 562.50], ["TopMetal1", 822.58, 562.50], ["TopMetal1", 872.58, 562.50], ["TopMetal1", 922.58, 562.50], ["TopMetal1", 972.58, 562.50], ["TopMetal1", 1022.58, 562.50],
  ["TopMetal1", 1072.58, 562.50], ["TopMetal1", 1122.58, 562.50], ["TopMetal1", 1172.58, 562.50], ["TopMetal1", 1222.58, 562.50], ["TopMetal1", 1272.58, 562.50], ["TopMetal1", 1322.58, 562.50],
  ["TopMetal1", 1372.58, 562.50], ["TopMetal1", 1422.58, 562.50], ["TopMetal1", 1472.58, 562.50], ["TopMetal1", 1522.58, 562.50], ["TopMetal1", 1572.58, 562.50], ["TopMetal1", 1622.58, 562.50],
  ["TopMetal1", 1672.58, 562.50], ["TopMetal1", 1722.58, 562.50], ["TopMetal1", 1772.58, 562.50], ["TopMetal1", 1822.58, 562.50], ["TopMetal1", 1872.58, 562.50], ["TopMetal1", 1922.58, 562.50],
  ["TopMetal1", 1972.58, 562.50], ["TopMetal1", 2022.58, 562.50], ["TopMetal1", 2072.58, 562.50], ["TopMetal1", 2122.58, 562.50], ["TopMetal1", 2172.58, 562.50], ["TopMetal1", 2222.58, 562.50],
  ["TopMetal1", 2272.58, 562.50], ["TopMetal1", 2322.58, 562.50], ["TopMetal1", 22.58, 712.50], ["TopMetal1", 72.58, 712.50], ["TopMetal1", 122.58, 712.50], ["TopMetal1", 172.58, 712.50],
  ["TopMetal1", 222.58, 712.50], ["TopMetal1", 272.58, 712.50], ["TopMetal1", 322.58, 712.50], ["TopMetal1", 372.58, 712.50], ["TopMetal1", 422.58, 712.50], ["TopMetal1", 472.58, 712.50],
  ["TopMetal1", 522.58, 712.50], ["TopMetal1", 572.58, 712.50], ["TopMetal1", 622.58, 712.50], ["TopMetal1", 672.58, 712.50], ["TopMetal1", 722.58, 712.50], ["TopMetal1", 772.58, 712.50],
  ["TopMetal1", 822.58, 712.50], ["TopMetal1", 872.58, 712.50], ["TopMetal1", 922.58, 712.50], ["TopMetal1", 972.58, 712.50], ["TopMetal1", 1022.58, 712.50], ["TopMetal1", 1072.58, 712.50],
  ["TopMetal1", 1122.58, 712.50], ["TopMetal1", 1172.58, 712.50], ["TopMetal1", 1222.58, 712.50], ["TopMetal1", 1272.58, 712.50], ["TopMetal1", 1322.58, 712.50], ["TopMetal1", 1372.58, 712.50],
  ["TopMetal1", 1422.58, 712.50], ["TopMetal1", 1472.58, 712.50], ["TopMetal1", 1522.58, 712.50], ["TopMetal1", 1572.58, 712.50], ["TopMetal1", 1622.58, 712.50], ["TopMetal1", 1672.58, 712.50],
  ["TopMetal1", 1722.58, 712.50], ["TopMetal1", 1772.58, 712.50], ["TopMetal1", 1822.58, 712.50], ["TopMetal1", 1872.58, 712.50], ["TopMetal1", 1922.58, 712.50], ["TopMetal1", 1972.58, 712.50],
  ["TopMetal1", 2022.58, 712.50], ["TopMetal1", 2072.58, 712.50], ["TopMetal1", 2122.58, 712.50], ["TopMetal1", 2172.58, 712.50], ["TopMetal1", 2222.58, 712.50], ["TopMetal1", 2272.58, 712.50],
  ["TopMetal1", 2322.58, 712.50], ["TopMetal1", 22.58, 862.50], ["TopMetal1", 72.58, 862.50], ["TopMetal1", 122.58, 862.50], ["TopMetal1", 172.58, 862.50], ["TopMetal1", 222.58, 862.50],
  ["TopMetal1", 272.58, 862.50], ["TopMetal1", 322.58, 862.50], ["TopMetal1", 372.58, 862.50], ["TopMetal1", 422.58, 862.50], ["TopMetal1", 472.58, 862.50], ["TopMetal1", 522.58, 862.50],
  ["TopMetal1", 572.58, 862.50], ["TopMetal1", 622.58, 862.50], ["TopMetal1", 672.58, 862.50], ["TopMetal1", 722.58, 862.50], ["TopMetal1", 772.58, 862.50], ["TopMetal1", 822.58, 862.50],
  ["TopMetal1", 872.58, 862.50], ["TopMetal1", 922.58, 862.50], ["TopMetal1", 972.58, 862.50], ["TopMetal1", 1022.58, 862.50], ["TopMetal1", 1072.58, 862.50], ["TopMetal1", 1122.58, 862.50],
  ["TopMetal1", 1172.58, 862.50], ["TopMetal1", 1222.58, 862.50], ["TopMetal1", 1272.58, 862.50], ["TopMetal1", 1322.58, 862.50], ["TopMetal1", 1372.58, 862.50], ["TopMetal1", 1422.58, 862.50],
  ["TopMetal1", 1472.58, 862.50], ["TopMetal1", 1522.58, 862.50], ["TopMetal1", 1572.58, 862.50], ["TopMetal1", 1622.58, 862.50], ["TopMetal1", 1672.58, 862.50], ["TopMetal1", 1722.58, 862.50],
  ["TopMetal1", 1772.58, 862.50], ["TopMetal1", 1822.58, 862.50], ["TopMetal1", 1872.58, 862.50], ["TopMetal1", 1922.58, 862.50], ["TopMetal1", 1972.58, 862.50], ["TopMetal1", 2022.58, 862.50],
  ["TopMetal1", 2072.58, 862.50], ["TopMetal1", 2122.58, 862.50], ["TopMetal1", 2172.58, 862.50], ["TopMetal1", 2222.58, 862.50], ["TopMetal1", 2272.58, 862.50], ["TopMetal1", 2322.58, 862.50],
  ["TopMetal1", 22.58, 1012.50], ["TopMetal1", 72.58, 1012.50], ["TopMetal1", 122.58, 1012.50], ["TopMetal1", 172.58, 1012.50], ["TopMetal1", 222.58, 1012.50], ["TopMetal1", 272.58, 1012.50],
  ["TopMetal1", 322.58, 1012.50], ["TopMetal1", 372.58, 1012.50], ["TopMetal1", 422.58, 1012.50], ["TopMetal1", 472.58, 1012.50], ["TopMetal1", 522.58, 1012.50], ["TopMetal1", 572.58, 1012.50],
  ["TopMetal1", 622.58, 1012.50], ["TopMetal1", 672.58, 1012.50], ["TopMetal1", 722.58, 1012.50], ["TopMetal1", 772.58, 1012.50], ["TopMetal1", 822.58, 1012.50], ["TopMetal1", 872.58, 1012.50],
  ["TopMetal1", 922.58, 1012.50], ["TopMetal1", 972.58, 1012.50], ["TopMetal1", 1022.58, 1012.50], ["TopMetal1", 1072.58, 1012.50], ["TopMetal1", 1122.58, 1012.50], ["TopMetal1", 1172.58, 1012.50],
  ["TopMetal1", 1222.58, 1012.50], ["TopMetal1", 1272.58, 1012.50], ["TopMetal1", 1322.58, 1012.50], ["TopMetal1", 1372.58, 1012.50], ["TopMetal1", 1422.58, 1012.50], ["TopMetal1", 1472.58, 1012.50],
  ["TopMetal1", 1522.58, 1012.50], ["TopMetal1", 1572.58, 1012.50], ["TopMetal1", 1622.58, 1012.50], ["TopMetal1", 1672.58, 1012.50], ["TopMetal1", 1722.58, 1012.50], ["TopMetal1", 1772.58, 1012.50],
  ["TopMetal1", 1822.58, 1012.50], ["TopMetal1", 1872.58, 1012.50], ["TopMetal1", 1922.58, 1012.50], ["TopMetal1", 1972.58, 1012.50], ["TopMetal1", 2022.58, 1012.50], ["TopMetal1", 2072.58, 1012.50],
  ["TopMetal1", 2122.58, 1012.50], ["TopMetal1", 2172.58, 1012.50], ["TopMetal1", 2222.58, 1012.50], ["TopMetal1", 2272.58, 1012.50], ["TopMetal1", 2322.58, 1012.50], ["TopMetal1", 22.58, 1162.50],
  ["TopMetal1", 72.58, 1162.50], ["TopMetal1", 122.58, 1162.50], ["TopMetal1", 172.58, 1162.50], ["TopMetal1", 222.58, 1162.50], ["TopMetal1", 272.58, 1162.50], ["TopMetal1", 322.58, 1162.50],
  ["TopMetal1", 372.58, 1162.50], ["TopMetal1", 422.58, 1162.50], ["TopMetal1", 472.58, 1162.50], ["TopMetal1", 522.58, 1162.50], ["TopMetal1", 572.58, 1162.50], ["TopMetal1", 622.58, 1162.50],
  ["TopMetal1", 672.58, 1162.50], ["TopMetal1", 722.58, 1162.50], ["TopMetal1", 772.58, 1162.50], ["TopMetal1", 822.58, 1162.50], ["TopMetal1", 872.58, 1162.50], ["TopMetal1", 922.58, 1162.50],
  ["TopMetal1", 972.58, 1162.50], ["TopMetal1", 1022.58, 1162.50], ["TopMetal1", 1072.58, 1162.50], ["TopMetal1", 1122.58, 1162.50], ["TopMetal1", 1172.58, 1162.50], ["TopMetal1", 1222.58, 1162.50],
  ["TopMetal1", 1272.58, 1162.50], ["TopMetal1", 1322.58, 1162.50], ["TopMetal1", 1372.58, 1162.50], ["TopMetal1", 1422.58, 1162.50], ["TopMetal1", 1472.58, 1162.50], ["TopMetal1", 1522.58, 1162.50],
  ["TopMetal1", 1572.58, 1162.50], ["TopMetal1", 1622.58, 1162.50], ["TopMetal1", 1672.58, 1162.50], ["TopMetal1", 1722.58, 1162.50], ["TopMetal1", 1772.58, 1162.50], ["TopMetal1", 1822.58, 1162.50],
  ["TopMetal1", 1872.58, 1162.50], ["TopMetal1", 1922.58, 1162.50], ["TopMetal1", 1972.58, 1162.50], ["TopMetal1", 2022.58, 1162.50], ["TopMetal1", 2072.58, 1162.50], ["TopMetal1", 2122.58, 1162.50],
  ["TopMetal1", 2172.58, 1162.50], ["TopMetal1", 2222.58, 1162.50], ["TopMetal1", 2272.58, 1162.50], ["TopMetal1", 2322.58, 1162.50], ["TopMetal1", 22.58, 1312.50], ["TopMetal1", 72.58, 1312.50],
  ["TopMetal1", 122.58, 1312.50], ["TopMetal1", 172.58, 1312.50], ["TopMetal1", 222.58, 1312.50], ["TopMetal1", 272.58, 1312.50], ["TopMetal1", 322.58, 1312.50], ["TopMetal1", 372.58, 1312.50],
  ["TopMetal1", 422.58, 1312.50], ["TopMetal1", 472.58, 1312.50], ["TopMetal1", 522.58, 1312.50], ["TopMetal1", 572.58, 1312.50], ["TopMetal1", 622.58, 1312.50], ["TopMetal1", 672.58, 1312.50],
  ["TopMetal1", 722.58, 1312.50], ["TopMetal1", 772.58, 1312.50], ["TopMetal1", 822.58, 1312.50], ["TopMetal1", 872.58, 1312.50], ["TopMetal1", 922.58, 1312.50], ["TopMetal1", 972.58, 1312.50],
  ["TopMetal1", 1022.58, 1312.50], ["TopMetal1", 1072.58, 1312.50], ["TopMetal1", 1122.58, 1312.50], ["TopMetal1", 1172.58, 1312.50], ["TopMetal1", 1222.58, 1312.50], ["TopMetal1", 1272.58, 1312.50],
  ["TopMetal1", 1322.58, 1312.50], ["TopMetal1", 1372.58, 1312.50], ["TopMetal1", 1422.58, 1312.50], ["TopMetal1", 1472.58, 1312.50], ["TopMetal1", 1522.58, 1312.50], ["TopMetal1", 1572.58, 1312.50],
  ["TopMetal1", 1622.58, 1312.50], ["TopMetal1", 1672.58, 1312.50], ["TopMetal1", 1722.58, 1312.50], ["TopMetal1", 1772.58, 1312.50], ["TopMetal1", 1822.58, 1312.50], ["TopMetal1", 1872.58, 1312.50],
  ["TopMetal1", 1922.58, 1312.50], ["TopMetal1", 1972.58, 1312.50], ["TopMetal1", 2022.58, 1312.50], ["TopMetal1", 2072.58, 1312.50], ["TopMetal1", 2122.58, 1312.50], ["TopMetal1", 2172.58, 1312.50],
  ["TopMetal1", 2222.58, 1312.50], ["TopMetal1", 2272.58, 1312.50], ["TopMetal1", 2322.58, 1312.50], ["TopMetal1", 22.58, 1462.50], ["TopMetal1", 72.58, 1462.50], ["TopMetal1", 122.58, 1462.50],
  ["TopMetal1", 172.58, 1462.50], ["TopMetal1", 222.58, 1462.50], ["TopMetal1", 272.58, 1462.50], ["TopMetal1", 322.58, 1462.50], ["TopMetal1", 372.58, 1462.50], ["TopMetal1", 422.58, 1462.50],
  ["TopMetal1", 472.58, 1462.50], ["TopMetal1", 522.58, 1462.50], ["TopMetal1", 572.58, 1462.50], ["TopMetal1", 622.58, 1462.50], ["TopMetal1", 672.58, 1462.50], ["TopMetal1", 722.58, 1462.50],
  ["TopMetal1", 772.58, 1462.50], ["TopMetal1", 822.58, 1462.50], ["TopMetal1", 872.58, 1462.50], ["TopMetal1", 922.58, 1462.50], ["TopMetal1", 972.58, 1462.50], ["TopMetal1", 1022.58, 1462.50],
  ["TopMetal1", 1072.58, 1462.50], ["TopMetal1", 1122.58, 1462.50], ["TopMetal1", 1172.58, 1462.50], ["TopMetal1", 1222.58, 1462.50], ["TopMetal1", 1272.58, 1462.50], ["TopMetal1", 1322.58, 1462.50],
  ["TopMetal1", 1372.58, 1462.50], ["TopMetal1", 1422.58, 1462.50], ["TopMetal1", 1472.58, 1462.50], ["TopMetal1", 1522.58, 1462.50], ["TopMetal1", 1572.58, 1462.50], ["TopMetal1", 1622.58, 1462.50],
  ["TopMetal1", 1672.58, 1462.50], ["TopMetal1", 1722.58, 1462.50], ["TopMetal1", 1772.58, 1462.50], ["TopMetal1", 1822.58, 1462.50], ["TopMetal1", 1872.58, 1462.50], ["TopMetal1", 1922.58, 1462.50],
  ["TopMetal1", 1972.58, 1462.50], ["TopMetal1", 2022.58, 1462.50], ["TopMetal1", 2072.58, 1462.50], ["TopMetal1", 2122.58, 1462.50], ["TopMetal1", 2172.58, 1462.50], ["TopMetal1", 2222.58, 1462.50],
  ["TopMetal1", 2272.58, 1462.50], ["TopMetal1", 2322.58, 1462.50],
]

# scan stitching happens after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement, and scan_out is tied low in the RTL"
