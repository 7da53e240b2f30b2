# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for a metal-only revision A1.

![routed layout of release 1.3, runs r35 and r36](runs/r35_routed.png)

The picture shows release 1.3's routed block in the kit's layer colours, made by
`flow/gds_picture.py` from the GDS of run r35, which equals release run r36's byte for byte.
Row D, north-west, has a route gap between T2 and T3, and row E holds CB and FB in the
north-east. The small square in the engine band is the process monitor's keep-out, and the red
bands along the SRAM pin edges are the SRAM output registers, placed beside their pins.

## Release 1.3

Release 1.3 is commit dd54a04: the flow of commit e969c2c and A1's figures in
`runs/signoff.csv`. Run r36 is `make signoff` run once from a clean checkout of e969c2c, moved
to dd54a04 during its ECO stage, before any sign-off (that commit changes only A1's rows, which
no stage reads), with `build/` linked to an empty folder and OpenROAD at 8 threads. Its layouts
equal candidate run r35's byte for byte (GDS time stamps aside). It built every stage of A0 to GDS
and A1 by its metal-only ECO, ran the sign-off command on both and every own check, and exited
with status 2 after 3 h 38 min, from the clock tree check alone. The record is `runs/r36_release.rst`; releases 1.0 to 1.2 are
in `doc/history.rst`, and each is rebuilt by `make signoff` from its commit (be5164d, e044778,
ced10b9).

| target | specification | A0, run r36 | A1, run r36 | source |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 30 passed, record 19 of 19; `--release` pass | pass, 31 passed, RTL proof 7 of 7, record 19 of 19; `--release` pass | sign-off |
| setup, 137.5 MHz, worst corner and mode | +0.117 ns or better | +0.321 ns (slow) | +0.321 ns | sign-off |
| hold, every corner and mode | +0.038 ns or better | +0.040 ns (fast), +0.102 ns (typical), +0.068 ns in scan shift | +0.040, +0.101, +0.067 ns | sign-off |
| workload power | 54.74 mW (locked goal 59.53 mW) | 55.14 mW (a miss), of which clock buffers 13.31 mW | 55.14 mW | sign-off, `make power-split` |
| port-register skew, clock-pin slew at typical | 0.5 ns, 150 ps | 0.396 ns, 130.8 ps | 0.397 ns, 131.5 ps | sign-off |
| start of detailed routing: setup / hold, functional mode | within 0.1 ns of met / met at slow, typical, fast | -0.237 ns (a miss) / +0.150, +0.092, +0.032 ns | | `make modes` |
| setup loss of the worst 100 paths, global to detailed routes | 0.20 ns | 0.184 ns (run r35's routes, which r36 repeats) | | `scripts/estimate_trial.tcl` |
| ECO, fix and hold mend cells | 300 | 574, 154 and 4 (a miss) | A1's ECO: one free A1 delay cell taken for hold, no cell added | stage reports |
| clock skew over all pins, slow / typical / fast | 0.50 ns | 0.590 (a miss) / 0.411 / 0.321 ns | 0.590 (a miss) / 0.411 / 0.321 ns | `make check-clock-tree` |
| clock insertion, slow / typical / fast | 3.0 ns | 2.653 / 1.758 / 1.243 ns | 2.650 / 1.756 / 1.241 ns | `make check-clock-tree` |
| skew inside one unit, slow / typical / fast | 0.30 ns | 0.484 (combiner, a miss) / 0.362 (a miss) / 0.295 ns | 0.484 (a miss) / 0.361 (a miss) / 0.295 ns | `make check-clock-tree` |
| port registers from the mean arrival, slow / typical / fast | 0.30 ns | 0.352 (fft and dmp, a miss) / 0.274 / 0.224 ns | 0.353 (a miss) / 0.274 / 0.224 ns | `make check-clock-tree` |
| spread growth, tree stage to final layout, slow | 0.10 ns | 0.285 ns (a miss) | | tree stage, `make check-clock-tree` |
| slew, capacitance, fanout, antennas | none over | none | none | sign-off |
| DRC, LVS | clean | clean (the SRAMs are the kit's black boxes) | clean | sign-off |
| static IR drop | 3% per rail | 0.105% at the assumed TopMetal2 feed points | 0.105% | sign-off |
| outline | 1.6:1, 53% starting utilization | 2299.2 x 1436.4 um, within the locked goal | A0's | sign-off goals |
| spare share at insertion, coverage | 3%, 60 um | 2.97%, 57.0 um | 57.0 um, no group used | `make check-floorplan`, `make check-floorplan-final` |
| A1 changes from spares | under 30 gates and 1 flop each | | 18 gates; 1 gate and 1 flop; 1 delay cell for hold; no cell added, removed, moved or resized | `make a1-eco` |
| A1 differs only in metal and vias, A0's connections kept | yes | | pass, and the bad copies fail | `make compare-layout`, `make compare-netlist` |
| scan chains, four-state reset, SRAM output registers | every chain shifts, no X, within 100 um | 8 chains (1,275 cycles), pass; pass; 30.1 to 38.1 um | 8 chains, pass; pass | own checks |
| throughput and latency | 200, 12,800, 4,104, 8 cycles | 115, 9,550, 4,102, 8 | as A0 | bench `test=workload` |
| size | about 31,000 cells | 43,251 logic cells at 3 engines, without buffers and ties | 43,459 | sign-off size |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.9% lines, 98.0% branches; 28 of 30, 19 of 20, survivors proved | | sign-off, `make prove-*` |

## Release 1.2 against release 1.3

| figure | release 1.2, run r30 (commit ced10b9) | release 1.3, run r36 |
|---|---|---|
| setup WNS / TNS at the start of detailed routing, slow | -0.589 / -2.70 ns, with `scan_en` live at 137.5 MHz | -0.237 / -0.44 ns, functional mode |
| hold there, slow / typical / fast | +0.054 / not timed / -0.027 ns | +0.150 / +0.092 / +0.032 ns |
| setup after detailed routing, slow | -1.547 / -66.56 ns | -0.690 / -3.09 ns |
| mean setup loss of the worst 100 paths, global to detailed routes | about 1.1 ns (run record r26) | 0.184 ns, worst 0.805 ns |
| ECO and fix cells | 983 and 102 | 574, 154, and 4 in the hold mend stage |
| clock skew over all pins, slow / typical / fast | 0.740 / not checked / 0.428 ns | 0.590 / 0.411 / 0.321 ns |
| clock insertion, slow / typical / fast | 3.026 / not checked / 1.351 ns | 2.653 / 1.758 / 1.243 ns |
| skew inside one unit, slow | up to 0.715 ns (the spare flops as one unit) | up to 0.484 ns (combiner), spare flops in the unit of their nearest register |
| port registers from the mean, slow | 0.148 ns | 0.352 ns |
| setup / hold at sign-off, worst corner and mode | +0.117 / +0.038 ns | +0.321 / +0.040 ns |
| workload power | 52.74 mW | 55.14 mW |
| of which clock buffers / clock gates / registers / logic / SRAMs | 10.98 / 0.10 / 24.09 / 9.03 / 8.53 mW | 13.31 / 0.10 / 24.17 / 9.03 / 8.53 mW |
| `make signoff` wall time, exit status | 3 h 48 min, 2 | 3 h 38 min, 2 |

## Status

Release 1.3 is **released**, and both revisions are **signed off**: `SIGNOFF PASS` in release
run r36 and with `--release`. Its `make signoff` exits 2 on the project's own clock tree
check, a listed miss (below).

Closed in release 1.3: every repair of the flow runs in sign-off's functional mode, and `make
modes` gives every stage's figures in the functional, scan shift and scan capture sets at the
slow, typical and fast corners, with no shift or capture hold miss that functional mode does
not share; the parasitics estimate is fitted to the extraction (run record r31), and detailed
routing loses 0.184 ns on the worst 100 paths against the 0.20 ns bound; sign-off's setup
(+0.321 ns) and hold (+0.040 ns) meet release 1.3's bounds of +0.117 and +0.038 ns at every
corner and mode; the clock tree check judges each spare flop
in the unit of its nearest register, at three corners, with one mean arrival shared with the
hand-off notes; A1 keeps its hold through the ECO's second pass, with no cell added.

Open: the workload power, the start of detailed routing, the ECO and fix cell count and the
clock tree budgets miss release 1.3's targets, as listed below with their figures and causes.
The clock tree row closes the tree's last attempt: it stays with this tree's figures.

## Open items

The row of `signoff/pending` and the release 1.3 targets that the release run misses, measured
on release run r36.

| item | figure | cause |
|---|---|---|
| clock tree budgets (own check, `signoff/pending`) | slow corner: skew 0.590 ns against 0.50, units up to 0.484 ns against 0.30 (combiner; tracker 0.309, engine array 0.326, engines 1 and 2 0.323 and 0.324), fft and dmp port registers 0.352 ns from the mean against 0.30, and the spread grew 0.285 ns from the tree stage against 0.10; typical corner: the combiner at 0.362 ns; insertion passes at every corner and the fast corner passes | the tree stage balanced 2.220 to 2.525 ns on global routes (0.305 ns), and the final layout reads 2.063 to 2.653 ns: the fix stage upsized 840 leaf buffers whose sinks read over 0.22 ns of slew on the routed wires, since the leaves are sized on the placement estimate; the two effects were not separated |
| workload power | 55.14 mW against 54.74 mW (locked goal 59.53 mW passes) | clock buffers 13.31 mW against release 1.2's 10.98: 171 `sg13g2_buf_16` on the repeaters and upper branches (4.93 mW, against 4.49 mW for release 1.2's 244 `buf_8` and 15 `buf_16`) and 1,641 `buf_2` leaves (6.56 mW, against 5.42 mW for 1,186); the fix stage upsized 840 leaf buffers one size to keep the clock-pin slew under sign-off's 150 ps at typical |
| start of detailed routing | setup -0.237 ns against within 0.1 ns of met (hold met at every corner) | the repair on global routes stops on paths inside engine 1 whose capture clock arrives 0.26 to 0.28 ns before their launch clock; a trial with the antenna diodes before the repair read -0.243 ns (run record r36) |
| ECO and fix cells | 574 + 154 + 4 against 300 | the ECO's first round repairs the -0.690 ns that detailed routing leaves, and its route of every net then reads -2.378 ns, which the second round repairs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sanya_bfrx.sv` is the top |
| `tb/` | the self-checking top-level testbench and the project's own scan and reset benches |
| `model/` | the bit-accurate reference model and the test-case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `doc/` | specification, interface, algorithm, integration notes, design review and release history |
| `formal/` | SBY proofs of the engine array's select range and of the two mutants that no bench can catch |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks (floorplan, SRAM outputs, clock tree, scan shift, four-state reset, layout and netlist comparison, proofs, test cases) |
| `eco/` | the revision A1 patch of the RTL and bench, and its make rules |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, SBY with z3 and ABC, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/sanya_bfrx.toml` (A0) and
`signoff run signoff/sanya_bfrx_a1.toml` (A1) counts as signed off.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage, mutants, test cases, the three proofs, the flow through placement, the early sign-off, the floorplan check, the four-state reset run and the scan shift, each with its self-test |
| `make place` | synthesis to legal placement in `build/sanya_bfrx` |
| `make final` | every stage of A0 to the final database and GDS |
| `make a1-eco` | revision A1 by its metal-only ECO on A0's final database, in `build/sanya_bfrx_a1`: the changes, then loads of changed nets under the hold margin moved behind free A1 delay cells |
| `make check-floorplan` | floorplan, pin, keep-out, spare and scan targets on the placement, and the bad copies that must fail |
| `make check-floorplan-final` | the same on the final database |
| `make check-dout` | every SRAM output register within about 100 um of its pin, on the final database |
| `make check-clock-tree` | clock insertion and skew by clock, corner and unit, and the port registers against the mean arrival |
| `make compare-layout` | A0 against A1: only metal and via layers may differ, and a copy with one cell moved must fail |
| `make compare-netlist` | A0 against A1: every cell and connection outside the ECO's changed nets must be the same, and a copy with one engine connection moved must fail |
| `make prove-array-index` | every select of the engine array stays below NUM_ENGINES, and the proof fails on a broken copy |
| `make prove-theta-index`, `make prove-norm-window`, `make prove-w-write-valid-reset` | the bench's surviving mutants change no output that the engine array takes, and the proofs fail on broken copies |
| `make power-split` | the last sign-off's workload power by kind and unit; `make power-split-selftest` shows it failing on an unknown cell |
| `scripts/load_rates.sh` | load rates of the register groups on the workload run, for the clock gating plan |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each (A1's branch beside A0's sign-off; `SIGNOFF_FLAGS=--release` for the release bars) and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |
| `make handoff-notes RUN=... COMMIT=...` | the integration notes' clock arrivals, cell counts, chain lengths and port slacks from a hand-off, naming the run; `make handoff-notes-selftest` shows it failing on broken copies |
| `make modes` | every stage's database from placement to the hold mend stage timed in the functional, scan shift and scan capture constraint sets at the slow, typical and fast corners |
| `python3 scripts/stage_table.py build/sanya_bfrx` | setup, hold and cell counts of every stage, as a table for a run record; with `--modes`, each stage's figures in every mode from `make modes` |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
