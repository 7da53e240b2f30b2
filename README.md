# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for two metal-only revisions: A1,
whose changes A0 foresaw, and A2, built from the spare lattice for a change that A0 did not
foresee.

![routed layout of release 1.4, run r38, rebuilt byte for byte by release run r40](runs/r38_routed.png)

The picture shows the routed block in the kit's layer colours, made by
`flow/gds_picture.py` from the GDS of candidate run r38, whose final layout release runs r40
and r42 rebuilt byte for byte. Row D, north-west, has a route gap between T2
and T3, and row E holds CB and FB in the north-east. The small square in the engine band is the
process monitor's keep-out, and the red bands along the SRAM pin edges are the SRAM output
registers, placed beside their pins.

## Main after release 1.5: antenna diodes at the SRAM inputs, runs r43 and r44

Main is **not signed off**, and its flow has not yet finished a layout. Sign-off's antenna
check reads an SRAM only as its LEF states, and the kit's antenna deck, made stricter (`make
check-antenna-gds`), fails release 1.5's A0 layout at 221.5 on `A_ADDR[1]` of the channel
tracker's bank 2 SRAM, against the 220 that it accepts. Three stages now follow the mend stage
(specification, section "Closure after routing"): a diode beside each of the 850 SRAM inputs
that logic drives, an electrical repair of the nets that the diodes load, and a second mend of
setup and hold.

The last finished layout is of commit bb57a5b (run r43), whose flow had no electrical repair
after the diodes. On that layout the stricter GDS antenna check passes on A0 and A1 (no SRAM gate
at 200 or over; one flop's two gates at 200.2, `u_jacobi_array.g_engine[0].u_engine.v[3][3]`,
listed), and sign-off's electrical check fails: 42 SRAM input pins over the slew limit at the
slow corner (worst 0.696 ns against 0.595 on `A_ADDR[4]` of the combiner's bank 2 matrix SRAM),
2 at the typical and fast corners, and 3 flop outputs at 305.9 fF against 300 fF (listed in
`signoff/pending`). Run record r43 gives the figures.

The electrical repair stage (run r44) finds on the antenna stage's extraction 76 SRAM inputs
within 10% of their slew limit and 5 drivers within 10% of their capacitance limit, among them
the three flop outputs, which carry no diode, and buffers them. Its first layout with the
repair stopped on hold: the strong buffer that it put at `u_combiner.u_banks.w_write_group[7]`
sped the `A_ADDR[7]` nets of seven combiner SRAMs up, to -0.086 ns of hold at the fast corner,
where the session, before routing, still read the old wire. Hold is now mended in a stage of its
own on the repaired layout's extraction. In run r44 the electrical stage left no pin over its
slew or capacitance limit at any corner on its own extraction (worst slew 0.56 ns against 0.60
at the slow corner), with setup at +0.129 ns and hold at -0.080 ns at the fast corner for the
SRAM mend stage to repair; that stage had not finished when this was written, so neither A0
nor A1 and A2 on it has been checked or signed off. Release 1.5 (commit 2c67e9f)
below stays the last signed-off state.

## Release 1.5, release run r42

Release 1.5 adds revision A2, a metal-only respin of A1 on A0's unchanged base layers. A2 adds
the scale saturation flag, status word 2 bit [24], which a tone whose scale product reaches
2^15 sets and control packet bit [2] clears (interface document, section "Status word"). Its
RTL is `eco/a2_rtl.patch` over A1's patch, its bench cases `eco/a2_tb.patch` over the locked
testbench, and its layout `make a2-eco` on A1's final database, with 16 gates and one flop of
nine spare lattice groups and no cell added, moved or resized (run record r41). A0 and A1 are
release 1.4's, unchanged.

Release 1.5 is commit 2c67e9f. Its release run r42 is one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit with `build/` empty, OpenROAD at 8
threads: 2 h 27 min, exit status 2 from the project's clock tree check alone. All three
revisions give `SIGNOFF PASS` with `--release`, each with record 19 of 19 against
`runs/signoff.csv` (A0's and A1's rows from candidate run r38, A2's from run r41). A0's and A1's
stage databases and final layouts equal release 1.4's byte for byte, and A2's final layout
equals run r41's.

| target | specification | A0, run r42 | A1, run r42 | A2, run r42 | source |
|---|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 30 passed, with `--release` | pass, 31 passed, with `--release` | pass, 31 passed, with `--release` | sign-off |
| setup, 137.5 MHz, every corner and mode | +0.117 ns or better | +0.164 ns (slow, functional) | +0.165 ns | +0.165 ns | sign-off |
| hold, fast / typical / slow, alike in scan shift | +0.038 ns or better | +0.041 / +0.104 / +0.168 ns | +0.040 / +0.102 / +0.167 ns | +0.039 / +0.101 / +0.167 ns | sign-off |
| workload power | 54.74 mW (locked goal 64.0 mW) | 54.22 mW, of which clock buffers 12.63 mW | 54.21 mW | 54.22 mW | sign-off, `make power-split` |
| cells added, removed, moved, resized | 0 for A1 and A2 | | 0 | 0 (against A1) | sign-off `frozen` |
| gates and flops of a change | under 30 and 1 | | saturation 18 and 0, overrun 1 and 1, and 2 hold delay cells | 16 and 1 from nine lattice groups, no hold cell | ECO reports |
| layout against earlier revisions | metal and via layers only | | against A0: pass | against A0 and A1: pass | `make compare-layout` |
| netlist against earlier revisions | equal outside the changed nets | | against A0: pass | against A1 (33 nets) and A0 (77 nets): pass | `make compare-netlist` |
| spare coverage by complete groups | 60 um | passes | passes | a figure: 113.0 um farthest, 2.24% of places beyond 60 um | floorplan check |
| ECO, fix and mend cells | 300 | 146, 22 and 0 (168) | | | stage reports |
| clock spread growth, tree stage to final layout, slow | 0.10 ns | 0.091 ns (0.362 to 0.453 ns) | | | tree stage, `make check-clock-tree` |
| clock skew over all pins, slow / typical / fast | 0.50 ns | 0.453 / 0.356 / 0.288 ns | 0.453 / 0.357 / 0.288 ns | 0.454 / 0.357 / 0.288 ns | `make check-clock-tree` |
| skew inside one unit, slow / typical / fast | 0.30 ns | 0.409 (combiner, a miss) / 0.329 (a miss) / passes | 0.409 / 0.330 / passes | 0.409 / 0.330 / passes | `make check-clock-tree` |
| port registers from the mean arrival, slow / typical / fast | 0.30 ns | 0.278 / 0.217 / 0.181 ns | 0.279 / 0.218 / 0.182 ns | 0.279 / 0.218 / 0.182 ns | `make check-clock-tree` |
| clock insertion, slow / typical / fast | 3.0 ns | 2.573 / 1.698 / 1.196 ns | 2.573 / 1.699 / 1.197 ns | 2.573 / 1.700 / 1.197 ns | `make check-clock-tree` |
| port-register skew, clock-pin slew at typical | 0.5 ns, 150 ps | 0.291 ns, 135.6 ps | 0.292 ns, 135.6 ps | 0.292 ns, 135.6 ps | sign-off |
| scan chains, four-state reset | every chain shifts, no X | 8 chains (1,275 cycles), pass; pass | pass; pass | pass; pass | own checks |

A0's and A1's stage and final figures are release 1.4's, which run r42 rebuilt (run record
r40 gives their stages). An empty cell means the figure does not apply to that revision. The clock tree
figures are `make check-clock-tree` on each revision's final layout in run r42.

![A2's changed routes, run r41](runs/r41_a2_routes.png)

A2's routes in colour, from run r41's final database (`scripts/route_picture.py`). The event
leaves the combiner band's east end through the gap of rows B and C, the flag stands in the
engine band, and the flag and the clear cross row D in its gap between T2 and T3 to the MAC
band. Each crossing is under 1 mm and takes one cycle, the tightest (the clear) with 0.997 ns
to spare on the flow's extraction. Used cells are black, the lattice flops green.

## Release 1.4, release run r40

Release 1.4 kept release 1.3's RTL, floorplan, power grid, clock gates, tree plan, spares and
chains, and changed how the flow closes timing from the tree stage on: the flow times with the
standard-cell views that sign-off reads, every extraction gives the same SPEF however often it
runs in one session, the leaves are sized on global routes before the tree is balanced, the
global route places its diodes without routing every net again, and the stages after detailed
routing each work on the previous stage's extraction and route only the nets they change. The
specification's section "Closure after routing" gives the targets, and run records r37, r38 and
r40 the figures. Release 1.4 is commit 8c823f9 (release run r40, 1 h 50 min, exit status 2
from the project's clock tree check alone).

## Release 1.3 against release 1.4

| figure | release 1.3, run r36 | release 1.4, run r40 (equal to r38) |
|---|---|---|
| cell views from the tree stage on | kit's (capacitance ranges) | sign-off's |
| global route: setup, diodes, nets over the antenna ratio at its end | -0.237 ns, 98, 153 | +0.043 ns, 120, 0 |
| after detailed routing: setup, nets over the antenna ratio | -0.690 ns, 142 | -0.772 ns, 15 |
| ECO / fix / mend cells | 574 / 154 / 4 | 146 / 22 / 0 |
| leaf buffers upsized in the fix stage | 840 | 0 (sized at the tree stage) |
| the flow's final setup, slow, against sign-off's | +0.022 against +0.321 ns | +0.164 against +0.164 ns |
| the flow's final hold, fast, against sign-off's | +0.007 against +0.040 ns | +0.041 against +0.041 ns |
| `clk_core` spread, slow: tree stage, detailed route, final | 0.305, 0.476, 0.590 ns | 0.362, 0.462, 0.453 ns |
| clock skew, slow / typical / fast | 0.590 / 0.411 / 0.321 ns | 0.453 / 0.356 / 0.288 ns |
| worst unit skew, slow / typical | 0.484 / 0.362 ns (combiner) | 0.409 / 0.329 ns (combiner) |
| port registers from the mean, slow | 0.352 ns | 0.278 ns |
| clock insertion, slow / typical / fast | 2.653 / 1.758 / 1.243 ns | 2.573 / 1.698 / 1.196 ns |
| sign-off setup / hold | +0.321 / +0.040 ns | +0.164 / +0.041 ns |
| workload power | 55.14 mW | 54.22 mW |
| of which clock buffers / clock gates / registers / logic / SRAMs | 13.31 / 0.10 / 24.17 / 9.03 / 8.53 mW | 12.63 / 0.10 / 24.20 / 8.76 / 8.53 mW |

Release 1.3's flow read 0.30 ns of setup worse than sign-off, so its repairs kept that much
more slack than sign-off asks for; release 1.4's flow reads what sign-off reads and repairs to
0.15 ns, so sign-off's setup is lower and still over the 0.117 ns target.

## Status

Main after release 1.5 is **not signed off**: its flow, with the electrical repair after the
SRAM antenna diodes (run r44), has not finished a layout, and the last finished layout, of commit
bb57a5b (run r43), passes the stricter GDS antenna check but fails sign-off's slew and
capacitance limits at the SRAM inputs that the diodes load (open items). Release 1.5 is **released** (commit 2c67e9f, release run r42): A0, A1 and A2 give `SIGNOFF
PASS` with `--release`, and every target of the specification for A2 is met. A2's spare
coverage is a figure and not a target, and the clock tree check's unit skew budget still fails
on the combiner (open items). Releases 1.0 to 1.4 stay buildable from be5164d, e044778,
ced10b9, dd54a04 and 8c823f9.

Closed in release 1.5: revision A2's function is specified, modelled, in RTL and tested by its
own bench cases (a saturated tone and one below, kept across reports, cleared by bit [2] and
kept without it, a clear meeting a saturation at one edge, a MAC reset in mid-report, a dropped
report, a core reset, and 0 in A0 and A1 on the same stimulus). Its ECO finds its nets by query,
budgets every new path before routing, uses only lattice cells and routes only the changed
nets. A2's layout differs from A0's and A1's in metal and via layers only, and its netlist from
theirs only on the ECOs' nets.

## Open items

| item | figure | cause |
|---|---|---|
| clock tree budgets (own check, `signoff/pending`) | the combiner's skew inside its unit: 0.409 ns at the slow corner and 0.329 ns at the typical one (A1 and A2: 0.330), against 0.30; every other figure passes at every corner | the combiner's spare flops and queue registers at the west and east ends of its band arrive last (2.573 ns), as in release 1.3; the tree is release 1.3's, its last attempt, and A1 and A2 keep it |
| slew and capacitance after the SRAM antenna diodes (`signoff/pending`) | run r43's A0 (commit bb57a5b): 42 SRAM input pins over the slew limit at the slow corner (worst 0.696 ns against 0.595), 2 at the typical and fast corners, 3 flop outputs at 305.9 fF against 300 fF | the diodes load the SRAM input nets, and r43's flow had no stage after them to repair slew or capacitance; the electrical repair stage (run r44) buffers 76 SRAM inputs and 5 drivers, and its layout had not finished when this was written; release 1.5 passed |
| flat timing against the kit's newer cell views | not a sign-off figure | sign-off reads the platform's views; on release 1.3's layout the kit's newer views read the worst path 0.30 ns slower (run record r37), and releases 1.4 and 1.5 repair to sign-off's views only |
| A2's spare coverage | 113.0 um farthest cell place from a complete group, 2.24% of cell places beyond 60 um (nine groups used) | a figure, not a target: a group whose cells A2 connected no longer counts as complete, so the coverage shows the reach left for the next change; A0 and A1 pass the 60 um target |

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
| `eco/` | the revision A1 and A2 patches of the RTL and bench, and their make rules |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, SBY with z3 and ABC, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/sanya_bfrx.toml` (A0),
`signoff run signoff/sanya_bfrx_a1.toml` (A1) and `signoff run signoff/sanya_bfrx_a2.toml` (A2)
counts as signed off. Sign-off's antenna check reads an SRAM only as its LEF states, so `make
check-antenna-gds` measures the antenna ratios in each revision's GDS with the SRAMs' own metal
and gates.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage, mutants, test cases, A2's bench and its saturation run on A0's and A1's RTL, the three proofs, the flow through placement, the early sign-off, the floorplan check, the four-state reset run and the scan shift, each with its self-test |
| `make place` | synthesis to legal placement in `build/sanya_bfrx` |
| `make final` | every stage of A0 to the final database and GDS |
| `make a1-eco` | revision A1 by its metal-only ECO on A0's final database, in `build/sanya_bfrx_a1`: the changes, then loads of changed nets under the hold margin moved behind free A1 delay cells |
| `make a2-eco` | revision A2 by its metal-only ECO on A1's final database, in `build/sanya_bfrx_a2`: the nets found by query, the lattice groups chosen by route length, the budget on global routes, the changed nets routed, antenna repair by layer change |
| `make a2-signoff` | A2's RTL and bench patches, synthesis, ECO and sign-off |
| `make check-floorplan-a2` | the floorplan targets on A2's final database with its cells held to A1's, the spare coverage as a figure, and the bad copies that must fail |
| `scripts/a2_bench_revisions.sh` | A2's saturation run on A0's and A1's RTL, where bit 24 must read 0; `selftest` shows it failing |
| `make check-floorplan` | floorplan, pin, keep-out, spare and scan targets on the placement, and the bad copies that must fail |
| `make check-floorplan-final` | the same on the final database |
| `make check-dout` | every SRAM output register within about 100 um of its pin, on the final database |
| `make check-clock-tree` | clock insertion and skew by clock, corner and unit, and the port registers against the mean arrival |
| `make clock-spread` | `clk_core`'s spread at the slow corner after each stage from detailed routing on, against the tree stage's |
| `make check-antenna-gds` | antenna ratios in A0's final GDS by the kit's deck, made stricter (a driver or diode counts only from the metal that joins it, SRAM metal and gates count); `ANTENNA_GDS_LAYOUT=build/sanya_bfrx_a1/final` or `_a2/final` for A1 or A2; `make check-antenna-gds-selftest` shows it failing on an SRAM copy with a long wire on an address pin |
| `make check-extraction` | two extractions in one session write the same SPEF files, and release 1.3's procedure stops on its second |
| `make compare-layout` | A1 against A0, and A2 against A0 and A1: only metal and via layers may differ, and copies with one cell moved or resized must fail |
| `make compare-netlist` | A1 against A0 outside A1's changed nets, A2 against A1 outside A2's and A2 against A0 outside both ECOs' nets: every cell and connection there must be the same, and copies with a connection moved must fail |
| `make prove-array-index` | every select of the engine array stays below NUM_ENGINES, and the proof fails on a broken copy |
| `make prove-theta-index`, `make prove-norm-window`, `make prove-w-write-valid-reset` | the bench's surviving mutants change no output that the engine array takes, and the proofs fail on broken copies |
| `make power-split` | the last sign-off's workload power by kind and unit; `make power-split-selftest` shows it failing on an unknown cell |
| `scripts/load_rates.sh` | load rates of the register groups on the workload run, for the clock gating plan |
| `make signoff` | the three revisions from a clean checkout, the sign-off command on each (A1's branch beside A0's sign-off, A2's beside A1's checks; `SIGNOFF_FLAGS=--release` for the release bars) and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the three revisions |
| `make handoff-notes RUN=... COMMIT=...` | the integration notes' clock arrivals, cell counts, chain lengths and port slacks from a hand-off, naming the run; `make handoff-notes-selftest` shows it failing on broken copies |
| `make modes` | every stage's database from placement to the SRAM mend stage timed in the functional, scan shift and scan capture constraint sets at the slow, typical and fast corners |
| `python3 scripts/stage_table.py build/sanya_bfrx` | setup, hold and cell counts of every stage, as a table for a run record; with `--modes`, each stage's figures in every mode from `make modes` |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
