# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for a metal-only revision A1.

![routed layout of release 1.2, runs r27 and r30](runs/r27_routed.png)

The picture shows release 1.2's routed block in the kit's layer colours, made by
`flow/gds_picture.py` from the GDS of run r30, which equals run r27's. Row D, north-west, has a
route gap between T2 and T3, and row E holds CB and FB in the north-east. The small square in
the engine band is the process monitor's keep-out, and the red bands along the SRAM pin edges
are the SRAM output registers, placed beside their pins.

## Release 1.2

Release 1.2 is commit ced10b9. Run r30 is `make signoff` run once from a clean checkout of that
commit, with `build/` linked to an empty folder and OpenROAD at 8 threads. It built every stage
of A0 to GDS and A1 by its metal-only ECO, ran the sign-off command on both and every own check,
and exited with status 2 after 3 h 48 min, from the clock tree budget check alone. The record is
`runs/r30_release.rst`, and releases 1.0 and 1.1 are in `doc/history.rst`.

| target | specification | A0, run r30 | A1, run r30 | source |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 30 passed; `--release` pass, record 19 of 19 | pass, 31 passed, RTL proof 7 of 7; `--release` pass, record 19 of 19 | sign-off |
| setup, 137.5 MHz, worst corner and mode | met | +0.117 ns (slow) | +0.128 ns | sign-off |
| hold, worst corner and mode | met | +0.038 ns (fast); +0.053 ns in scan shift | +0.038 ns | sign-off |
| workload power | 59.53 mW | 52.74 mW, of which clock buffers 10.98 mW | 52.75 mW | sign-off, `make power-split` |
| port-register skew, clock-pin slew at typical | 0.5 ns, 150 ps | 0.323 ns, 135.6 ps | as A0 | sign-off |
| clock skew over all pins, slow / fast (own budget) | 0.50 ns | 0.740 ns (a miss) / 0.428 ns | 0.739 / 0.429 ns | `make check-clock-tree` |
| clock insertion, slow / fast (own budget) | 3.0 ns | 3.026 ns (a miss) / 1.351 ns | as A0 within 1 ps | `make check-clock-tree` |
| skew inside one unit, slow (own budget) | 0.30 ns | up to 0.715 ns (a miss) | as A0 | `make check-clock-tree` |
| port registers from the mean clock arrival | 0.30 ns | 0.193 ns | as A0 | `make check-clock-tree` |
| slew, capacitance, fanout, antennas | none over | none | none | sign-off |
| DRC, LVS | clean | clean (the SRAMs are the kit's black boxes) | clean | sign-off |
| static IR drop | 3% per rail | 0.104% at the assumed TopMetal2 feed points | | sign-off |
| outline | 1.6:1, 53% starting utilization | 2299.2 x 1436.4 um, within the locked goal | A0's | sign-off goals |
| spare share at insertion / final, coverage | 3%, 60 um | 2.97% / 2.79%, 57.0 um | 57.0 um with used cells left out | `make check-floorplan`, `make check-floorplan-final` |
| A1 changes from spares | under 30 gates and 1 flop each | | 18 gates; 1 gate and 1 flop; no cell added, removed, moved or resized | `make a1-eco` |
| A1 differs only in metal and vias, A0's connections kept | yes | | pass, and the bad copies fail | `make compare-layout`, `make compare-netlist` |
| scan chains, four-state reset, SRAM output registers | every chain shifts, no X, within 100 um | 8 chains (1,276 cycles), pass, 30.9 to 38.4 um | 8 chains, pass | own checks |
| throughput and latency | 200, 12,800, 4,104, 8 cycles | 115, 9,550, 4,102, 8 | as A0 | bench `test=workload` |
| size | about 31,000 cells | 43,251 logic cells at 3 engines, without buffers and ties | | sign-off size |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.9% lines, 98.0% branches; 28 of 30, 19 of 20, survivors proved | | sign-off, `make prove-*` |

## Status

Release 1.2 is **released**, and both revisions are **signed off**. Its `make signoff` exits 2
on the project's own clock tree check, which misses its skew and insertion budgets at the slow
corner (below).

Release 1.3 is in progress on main: the flow times what sign-off times. Its repairs run in
sign-off's functional mode, with `scan_en` and `test_mode` held low, and `make modes` times
every stage's database in the functional, scan shift and scan capture constraint sets at the
slow, typical and fast corners (specification section Timing modes). The parasitics estimate is
fitted to run r30's extraction (`runs/r31_estimate_fit.rst`), the `clk_core` tree has repeaters
every 800 um with its hold repaired on written-out parasitics (`runs/r32_tree_trials.rst`), and a
hold mend stage after the fix stage repairs what the fix's own routing leaves. Candidate run r35
(`runs/r35_candidate.rst`, commit cf05960) reads, against release 1.2's run r30:

| figure | target of release 1.3 | release 1.2, run r30 | candidate run r35 |
|---|---|---|---|
| functional setup / hold at the start of detailed routing, slow | within 0.1 ns of met, met | -0.589 / +0.054 ns (scan_en live) | -0.237 / +0.150 ns (a miss) |
| functional hold there, typical / fast | met | not timed / -0.027 ns | +0.092 / +0.032 ns |
| mean setup loss of the worst 100 paths, global to detailed routes | 0.20 ns | about 1.1 ns (run record r26) | 0.184 ns |
| ECO, fix and hold mend cells | 300 | 983 and 102 | 574, 154 and 4 (a miss) |
| clock skew over all pins, slow / typical / fast | 0.50 ns | 0.740 / not checked / 0.428 ns | 0.590 (a miss) / 0.411 / 0.321 ns |
| clock insertion, slow | 3.0 ns | 3.026 ns | 2.653 ns |
| skew inside one unit, slow / typical | 0.30 ns | up to 0.715 ns (spare flops in one unit) | up to 0.484 / 0.362 ns (a miss) |
| port registers from the mean, slow | 0.30 ns | 0.148 ns | 0.352 ns (a miss) |
| spread growth, tree stage to final, slow | 0.10 ns | not measured | 0.285 ns (a miss) |
| A0 sign-off | `SIGNOFF PASS` | pass, 30 passed | pass, 29 passed, figures recorded with `--record` |
| setup / hold, worst corner and mode | +0.117 / +0.038 ns or better | +0.117 / +0.038 ns | +0.321 / +0.040 ns |
| workload power | 54.74 mW | 52.74 mW (clock buffers 10.98) | 55.14 mW (clock buffers 13.31, a miss) |
| A1 sign-off | `SIGNOFF PASS` | pass, 31 passed | fails hold by 0.004 ns on one scan link into a spare flop (a miss) |

Run r35 is a candidate, not a release run: it stopped in the fix stage on a hold miss and was
resumed from there with the hold mend stage. The release 1.3 run, one `make signoff` from a
clean checkout, is still to come.

## Open items

The row of `signoff/pending`, measured on release run r30 (commit ced10b9), and the release 1.2
targets that the project's own figures miss.

| item | figure | cause |
|---|---|---|
| clock tree budgets (own check) | skew 0.740 ns against 0.50 and insertion 3.026 ns against 3.0 at the slow corner, unit skews up to 0.715 ns against 0.30; at the fast corner skew 0.428 ns and insertion 1.351 ns pass; port registers within 0.193 ns of the mean pass | the tree was balanced on the kit's parasitics estimate, which gives Metal5 less than half its extracted capacitance, so the long branches to the east end of the combiner band arrive up to 0.33 ns later once extracted (run records r26 and r27); the spare flops form one unit that spans the die (0.715 ns of the 0.740) |
| flow's timing at the start of detailed routing | setup -0.589 ns and hold -0.027 ns after the repair on global routes, against within 0.1 ns of met and met; detailed routing then reads -1.547 ns, and the ECO and fix stages close it (983 and 102 cells) | the kit's estimate gives Metal5 less than half its extracted capacitance, so detailed routing loses about 1 ns against the global routes (run record r26) |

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
| `make a1-eco` | revision A1 by its metal-only ECO on A0's final database, in `build/sanya_bfrx_a1` |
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
| `make signoff` | both revisions from a clean checkout, the sign-off command on each and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |
| `make handoff-notes RUN=... COMMIT=...` | the integration notes' clock arrivals, cell counts, chain lengths and port slacks from a hand-off, naming the run; `make handoff-notes-selftest` shows it failing on broken copies |
| `make modes` | every stage's database from placement to the fix stage timed in the functional, scan shift and scan capture constraint sets at the slow, typical and fast corners |
| `python3 scripts/stage_table.py build/sanya_bfrx` | setup, hold and cell counts of every stage, as a table for a run record; with `--modes`, each stage's figures in every mode from `make modes` |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
