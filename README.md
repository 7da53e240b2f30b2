# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for a metal-only revision A1.

![routed layout, runs r17 and r18](runs/r17_routed.png)

The picture shows the routed block of runs r17 and r18, whose final DEF and netlist are the
same byte for byte, in the kit's layer colours. Row D, north-west, has a route gap between T2
and T3, and row E holds CB and FB in the north-east. The small
square in the engine band is the process monitor's keep-out. The red bands along the SRAM pin
edges are the SRAM output registers, placed beside their pins.

## Status

Release 1.2, the clock tree to its budgets, is **released**, both revisions **signed off**
(section Release 1.2 below). Its flow plans the clock tree itself, repairs timing on global
routes and fits the spare lattice to the bands. Revision A0 draws **52.74 mW** on the workload
run, against 64.0 mW and release 1.1's 58.53 mW plus 1.0. Run r30 is one `make signoff` from a
clean checkout of commit ced10b9 with an empty `build/`, and `signoff run ... --release` on its
build says `SIGNOFF PASS` for A0 and for A1. The clock tree misses two of its own budgets at the
slow corner (skew 0.740 ns against 0.50, insertion 3.026 ns against 3.0), a listed item.

Release 1.1, the power recovery, was released from commit e044778 on run r24 (58.53 mW, section
Release 1.1 below). The rest of this section is release 1.0.

Revision A0 is **signed off**. Run r18 is one `make signoff` from a clean checkout of commit
7c1edbb with an empty `build/`, and its sign-off of A0 says `SIGNOFF PASS sanya_bfrx: 30 passed`,
with setup +0.206 ns and hold +0.059 ns at their worst corners, no slew, capacitance or fanout
miss, no antenna net, and DRC and LVS clean. Its figures equal those recorded in
`runs/signoff.csv` (run r17). The project's own scan-shift, four-state reset, floorplan, SRAM
output, netlist and layout comparison checks and the proofs pass, and its clock tree budget
check fails (skew 0.639 ns against 0.50 at the slow corner). Revision A1 is built by its ECO
from A0's final database and is **not signed off**. Its sign-off passes every check but `rtl`,
which cannot pair A1's ECO netlist with the A1 RTL (below), and A1's RTL proof rests on the
project's own netlist comparison with A0 (`make compare-netlist`). Every open item stands in
`signoff/pending` with its figure, and the record is `runs/r18_release.rst`.

| target | specification | A0, run r18 (commit 7c1edbb) | source |
|---|---|---|---|
| core clock, setup, slow corner | 137.5 MHz (7.2727 ns) | +0.206 ns WNS (worst path in an engine's CORDIC) | sign-off |
| hold, every corner and mode | no violation | met: +0.059 ns fast, +0.183 ns slow, +0.129 ns typical; +0.069 ns in scan shift | sign-off |
| recovery and removal | no violation | met | sign-off |
| MAC clock | 100 MHz | met | sign-off |
| port-register skew | 0.5 ns | 0.289 ns | sign-off |
| clock-pin slew, typical | 150 ps | 77.5 ps | sign-off |
| clock skew and insertion, own budget | 0.5 ns and 3.0 ns (slow) | skew 0.639 ns (a miss), insertion 2.934 ns; unit skews up to 0.639 ns against 0.30; port registers within 0.234 ns of the mean | `make check-clock-tree` |
| slew, capacitance and fanout limits | none over | none over | sign-off |
| SRAM output registers | within about 100 um of the pin | 30.9 to 39.3 um | `make check-dout` |
| antennas | none over | none | sign-off |
| global route overflow | 0 | 0 (FastRoute) | flow |
| DRC, LVS | clean | clean (the SRAMs are the kit's black boxes) | sign-off |
| static IR drop | 3% per rail | 0.075% (0.90 mV) at the assumed TopMetal2 feed points | sign-off |
| outline | 1.6:1, 53% starting utilization | 2299.2 x 1436.4 um (3,302,571 um2), within the locked goal | sign-off goals |
| pins, keep-out, macro rows and orientation | plan | floorplan check passes | `make check-floorplan-final` |
| spare groups, share of cell area | 3% | 3.09% at insertion (a listed miss), 2.78% on the final layout (287 groups and the A1 cluster) | `make check-floorplan`, `make check-floorplan-final` |
| spare groups, coverage | 60 um | 56.9 um | `make check-floorplan-final` |
| scan chains | every chain shifts | 8 chains pass | `scripts/sim_scan_shift.sh` |
| power | none set | 79.5 mW on the workload run | sign-off |
| longest group | 200 cycles | 115 | bench `test=workload` |
| slot tracking | 12,800 cycles | 9,550 | bench `test=workload` |
| 2,048-tone symbol | 4,104 cycles | 4,102 | bench `test=workload` |
| tone latency | 8 cycles | 8 | bench `test=workload` |
| size | about 31,000 cells | 45,821 logic cells at 3 engines, without buffers and ties | sign-off size |
| coverage | 90% lines and branches | 99.9% lines, 98.0% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 24 and 112 are proved to change no output (112 with the combiner's write grant, cleared by the same reset, taken from its RTL) | sign-off, `make prove-theta-index`, `make prove-w-write-valid-reset` |

The specification treats 3% as the budget inside which the 60 um coverage must fit, so
coverage is kept and the share at insertion, 28,887 um2 or 3.09% of the placed cell area, is
listed as a miss. Once the clock tree and repair have added cells, the same groups are 2.78% of
the final layout's cell area.

Revision A1 is built by `make a1-eco` (commit 7c1edbb) from run r18's final database: the
LLR scales saturate at 255 on 18 spare OR2 cells, and the sticky overrun flag takes the spare
flop and AND-OR of the A1 cluster. No cell is added, removed, moved or resized.

| target | specification | A1 on run r18 (commit 7c1edbb) | source |
|---|---|---|---|
| changes built from spares | under 30 gates and 1 flop each | 18 gates, no flop; 1 gate and 1 flop | `flow/eco_a1.tcl` report |
| cells added, removed, moved or resized | none | none (159,572 cells compared) | sign-off frozen and goals |
| A1 differs from A0 only in metal and vias | yes | Metal1 to Metal5 and Via1 to Via4 changed, placements identical | `make compare-layout` |
| equivalence with A1's synthesis | pass | pass | sign-off equiv |
| RTL proof against the A1 RTL | pass | open on a fault of the check (see the open items); the stand-in passes: every cell and connection outside the ECO's 46 changed nets equals A0's | sign-off rtl, `make compare-netlist` |
| A1 bench cases (R6, R10) | pass | pass, with every A0 run under `+revision=a1` | sign-off bench |
| timing, electrical, antennas | as A0 | setup and hold met at every corner and mode, no slew, capacitance or fanout miss, no antenna net | sign-off |
| DRC, LVS | clean | clean | sign-off |
| scan shift, four-state reset, floorplan | pass | pass | own checks |
| clock tree budgets (own check) | as A0 | as A0: skew 0.639 ns, a miss (A1 reads within 3 ps of A0) | `make check-clock-tree` |

The SDC limits no clock-path slew with `set_max_transition -clock_path`, so the project has no
own clock-tree slew check; sign-off's clock-pin slew limit stands. The sign-off's functional mode
holds `scan_en` low (`flow/constraints/func_scan_off.sdc`) while the flow keeps it live, so the
step from shift to capture is timed by the flow only.

**RTL freeze.** The RTL was frozen at commit 3af2775. At 53% starting utilization and 1.6:1 it
gives a core of 2258.88 x 1413.72 um and a die of 2299.2 x 1436.4 um (3.30 mm2), which the flow
fixes. Two changes have been made since. A tie cell drives the reserved bit of status word 1, so
that revision A1 can read its overrun flag out, with the A1 trial as its reason (commit 759b74c).
For release 1.1, eleven register groups that seldom load are clocked through gates on their
load enables, and `scan_en` drives the test pin of every clock gate, the 15 of release 1.0 too
(commit 8209ad9). The reasons are release 1.0's workload power of 79.5 mW against the 64.0 mW
target of release 1.1 (`runs/r18_power_split.rst`), and review case R17, since gates forced on
by `test_mode` hid their enables from scan test.

**How the figures were made.** Run r18 is `make signoff` run once, as a new user would run it,
from a clean checkout of commit 7c1edbb with `build/` linked to an empty folder, OpenROAD
pinned at 8 threads on a 15-core machine. It built every stage of A0 to GDS, A1 by its ECO, ran
the sign-off command on both revisions and every own check, and exited with status 2 after
3 h 17 min (11,799 s). The clock tree budget check, failing on both revisions, is what makes it
fail. A1's sign-off ends `SIGNOFF OPEN` on its listed `rtl` item, which exits 0. The proof of
mutant 112 (`make prove-w-write-valid-reset`, commit 026828e) came after that checkout and was
run on its own; it reads only the RTL. Both `--release` runs and `make handoff` then ran on
r18's build. The record is `runs/r18_release.rst`.

## Open items

This is the row of `signoff/pending`, measured on release run r30 (commit ced10b9), whose
figures equal run r27's, and the release 1.2 targets that the project's own figures miss.

| item | figure | cause |
|---|---|---|
| clock tree budgets (own check) | skew 0.740 ns against 0.50 and insertion 3.026 ns against 3.0 at the slow corner, unit skews up to 0.715 ns against 0.30; at the fast corner skew 0.428 ns and insertion 1.351 ns pass; port registers within 0.193 ns of the mean pass | a fifth, structurally different tree, planned by the flow; it was balanced on the kit's parasitics estimate, which gives Metal5 less than half its extracted capacitance, so the long branches to the east end of the combiner band arrive up to 0.33 ns later once extracted (run records r26 and r27); on an estimate fitted to the extraction this tree reads 2.807 to 3.523 ns at the tree stage (run r28), and a tree with repeaters every 800 um and buf_16 above the leaves 2.276 to 2.731 ns (run r29), whose stage stopped on the estimator's stale-net list and, with that cleared, read hold -0.728 ns at 924 endpoints with a repair too slow to finish in a trial (run record r28) |
| flow's timing at the start of detailed routing (release 1.2 plan) | setup -0.589 ns (TNS -2.70 ns) and hold -0.027 ns at the fast corner after the repair on global routes, against within 0.1 ns of met and met; detailed routing then reads -1.547 ns, and the ECO and fix stages close it (983 and 102 cells) | the flow's setup figure keeps `scan_en` live, which sign-off's functional mode holds low, and the kit's estimate gives Metal5 less than half its extracted capacitance, so detailed routing loses about 1 ns against the global routes (run record r26); the estimate fitted to the extraction cut that loss to 0.41 ns but moved the tree and hold (run r28) |

The spare share, a listed miss in release 1.1 (3.17% at insertion), is met by the lattice fitted
to the bands: 2.97% at insertion and 57.0 um of coverage on release run r30, so its row is gone. The A1
RTL proof, a `tool:` row in release 1.0, passes since run r23, and `make compare-netlist` still
runs as before.

## Release 1.0

Release 1.0 is commit be5164d, and it is rebuilt from a checkout of that commit. It holds
revision A0 as run r18 (commit 7c1edbb), which is **signed off**, and revision A1 as its metal-only ECO on the same build,
which is not, with the hand-off views of both (`make handoff`). It replaces the cut on run r17
(commit 5460225), whose figures r18 repeats, and a first candidate at commit a1be78d on run
r15, which was signed off for neither revision.

- `signoff run signoff/sanya_bfrx.toml --release` on r18's A0 says `SIGNOFF PASS sanya_bfrx: 30
  passed; not applicable: frozen, rebuilt, levels, faults`, its record check agreeing with
  `runs/signoff.csv` on 19 of 19 figures.
- `signoff run signoff/sanya_bfrx_a1.toml --release` on r18's A1 says `SIGNOFF FAIL sanya_bfrx_a1
  (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults`, since a
  release admits no pending row, the `tool:` row included.
- Closed since the cut on r17: the cause of A1's `rtl` miss is traced to the check, with its own
  stand-in; the three mutants that survived the bench are caught (23) or proved to change no
  output (24, 112); the synthesis warnings on the engine array's reads are explained and proved
  harmless; the whole sign-off runs as one command from a clean checkout.
- Open: the clock tree budgets of the project's own check, on both revisions, A1's RTL proof
  (a fault of the check, with the stand-in passing), and the spare share at insertion (the
  table above).

## Release 1.1

Release 1.1 sizes the clock tree to its loads and gates eleven register groups that seldom load,
with `scan_en` on the test pin of every clock gate; outline, macro places, pins, keep-out, power
grid, spare groups and chain count are release 1.0's. It is built from commit e044778; later
commits add only its records and documents. Run r24 is
`make signoff` run once from a clean checkout of commit 668129e, which differs from e044778
only in A1's rows of `runs/signoff.csv` and the A1 run record, with `build/` linked to an empty
folder and OpenROAD at 8 threads: it built every stage of A0 to GDS and A1 by its ECO, ran the
sign-off command on both and every own check, and exited with status 2 after 3 h 46 min
(13,539 s). Every stage's figures and the final DEF and netlist equal run r23's, the candidate on which the work was
closed (`runs/r19_r23_power.rst`). The record is `runs/r24_release.rst`.

![routed layout of runs r23 and r24](runs/r23_routed.png)

The picture, made by `flow/gds_picture.py` from r24's GDS, equals r23's byte for byte.

- `signoff run signoff/sanya_bfrx.toml --release` on r24's A0 says `SIGNOFF PASS sanya_bfrx: 30
  passed; not applicable: frozen, rebuilt, levels, faults`, its record agreeing with
  `runs/signoff.csv` on 19 of 19 figures.
- `signoff run signoff/sanya_bfrx_a1.toml --release` on r24's A1 says `SIGNOFF PASS
  sanya_bfrx_a1: 31 passed; not applicable: rebuilt, levels, faults`, its record agreeing on 19
  of 19 figures and its RTL proof passing (7 of 7 items).
- `make handoff` on r24's build wrote GDS, LEF, netlist, Liberty and SPEF at the slow, typical
  and fast corners and the SDC of both modes at each corner, for both revisions, one OpenROAD
  session a corner, and exited 0.
- In r24's `make signoff` itself, A0 says `SIGNOFF PASS sanya_bfrx: 30 passed`, and A1 says
  `SIGNOFF FAIL sanya_bfrx_a1 (not signed off): 30 passed; failed: record`, since A1's figures
  in `runs/signoff.csv` were still release 1.0's at commit 668129e (15 of 19 agree). The exit
  status comes from that and from the clock tree budget check on both revisions, a listed
  miss. Every other own check passes: scan shift (8 chains), four-state reset, floorplan and
  power split on both revisions, SRAM output registers on A0, the layout and netlist
  comparisons and the four proofs; each check's bad copy fails.

Revision A1 is rebuilt by `make a1-eco` on the new A0 with the two changes of release 1.0 from
spares, and no cell added, removed, moved or resized (161,363 cells compared). Where a chain of
hold delay cells after a product register feeds both the next scan link and functional loads
(bits 7 to 9 of stream 0), the chain stays with the scan link, and the saturation gate reads
the product bit at the chain's end and bit 15 through two spare groups in series (an OR2 as a
buffer, an INV and a NOR2 as an inverter in each), so that the queue registers keep their hold
delay. The saturation takes 23 gates (limit 30), the overrun flag one gate and one flop. One
net that the router's repair passes moved broke the antenna rule (516 on Metal3) and one jumper
round cleared it. A first build on r23, which moved such a chain onto the OR2, broke scan chain
0; the five builds are in `runs/a1_trial.rst`.

| figure | specification | release 1.0, run r18 (7c1edbb) | release 1.1, run r24 (668129e) | source |
|---|---|---|---|---|
| workload power | 64.0 mW (1.1) | 79.49 mW | 58.53 mW | sign-off |
| clock buffers | | 33.12 mW | 16.54 mW | `make power-split` |
| clock gates | | 0.06 mW (15 gates) | 0.11 mW (38 gates) | `make power-split` |
| registers | | 29.07 mW | 24.23 mW | `make power-split` |
| logic | | 8.70 mW | 9.12 mW | `make power-split` |
| SRAMs | | 8.53 mW | 8.53 mW | `make power-split` |
| setup, worst corner | met | +0.206 ns | +0.058 ns | sign-off |
| hold, worst corner | met | +0.059 ns | +0.053 ns | sign-off |
| port-register skew | 0.5 ns | 0.289 ns | 0.256 ns | sign-off |
| clock-pin slew, typical | 150 ps | 77.5 ps | 127.2 ps | sign-off |
| slew, capacitance, fanout, antennas | none over | none | none | sign-off |
| DRC, LVS | clean | clean | clean | sign-off |
| static IR drop | 3% | 0.075% | 0.070% | sign-off |
| logic cells | about 31,000 | 45,821 | 43,251 | sign-off size |
| starting utilization on the frozen outline | 53% at the freeze | 52.89% | 52.27% | floorplan report |
| spare share at insertion | 3% | 3.09% | 3.17% (a listed miss) | `make check-floorplan` |
| clock tree skew and insertion, slow (own budget) | 0.5 ns, 3.0 ns | 0.639 ns, 2.934 ns | 1.056 ns, 3.885 ns (a listed miss) | `make check-clock-tree` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 (survivors proved, see the specification's Verification) | sign-off, `make prove-*` |
| throughput and latency | 200, 12,800, 4,104, 8 cycles | 115, 9,550, 4,102, 8 | 115, 9,550, 4,102, 8 | bench `test=workload` |
| A1 power, setup, hold | as A0 | 79.49 mW, +0.205 ns, +0.060 ns | 58.54 mW, +0.057 ns, +0.061 ns | sign-off of A1 |

## Release 1.2

Release 1.2 brings the `clk_core` tree toward its budgets and the flow's timing after placement
in line with the routed result, keeping release 1.1's RTL, outline, macro places, pins,
keep-out, power grid, clock gates, chains and limits, with the workload power bound at 64.0 mW
and within 1.0 mW of release 1.1's 58.53 mW. It is built from commit ced10b9; later commits add
only its records and documents, and a change to the notes generator (below). Releases 1.0 and 1.1 are rebuilt from checkouts of commits
be5164d and e044778.

- The tree is planned by the flow (`flow/clock_plan.tcl`, specification section Clock tree):
  every pin reaches the root through the same number of stages, in groups of eight within each
  band, each gate drives one buffer beside it, and early branches are balanced on global routes
  by buffer stages, with no delay chains.
- Setup and hold are repaired on global routes at the tree and global-route stages, so the ECO
  after routing adds 983 cells where release 1.1's added 1,746.
- The parasitics estimate stays the kit's. Metal2 to Metal5 values fitted to the extraction of
  run r26 brought detailed routing to within 0.41 ns of the global routes, against 1.1 ns
  (`runs/r26_routed_loss.rst`), but on them the tree read 3.523 ns at its latest pin and
  sign-off hold failed on three SRAM address paths (run r28, `runs/r28_fitted_estimate.rst`), so
  release 1.2 keeps the flow of run r27.
- The spare lattice is fitted to the bands (`runs/spare_lattice_trial.rst`), and A1 takes only
  dedicated A1 cells placed in A0. The floorplan check counts a spare cell only while its inputs
  are tied, so A1's coverage is measured with its used cells left out.

Run r30 is `make signoff` run once from a clean checkout of commit ced10b9, with `build/` linked
to an empty folder and OpenROAD at 8 threads: it built every stage of A0 to GDS and A1 by its
ECO, ran the sign-off command on both and every own check, and exited with status 2 after
3 h 48 min (13,677 s). Every stage database of A0, and the final DEF and netlist of both revisions, equal those of run
r27 (commit b39c633, the candidate whose figures commit ced10b9 records) byte for byte. The
record is `runs/r30_release.rst`.

![routed layout of runs r27 and r30](runs/r27_routed.png)

The picture, made by `flow/gds_picture.py` from r30's GDS, equals r27's byte for byte.

- `signoff run signoff/sanya_bfrx.toml --release` on r30's A0 says `SIGNOFF PASS sanya_bfrx: 30
  passed; not applicable: frozen, rebuilt, levels, faults`, its record agreeing with
  `runs/signoff.csv` on 19 of 19 figures.
- `signoff run signoff/sanya_bfrx_a1.toml --release` on r30's A1 says `SIGNOFF PASS
  sanya_bfrx_a1: 31 passed; not applicable: rebuilt, levels, faults`, its record agreeing on 19
  of 19 figures and its RTL proof passing (7 of 7 items).
- `make handoff` on r30's build wrote GDS, LEF, netlist, Liberty and SPEF at the slow, typical
  and fast corners and the SDC of both modes at each corner, for both revisions, one OpenROAD
  session a corner, and exited 0 after 419 s; `make handoff-notes RUN=r30 COMMIT=ced10b9` wrote
  the integration notes' figures (`doc/handoff_figures.rst`) from it, with the generator's
  change that takes no dummy clock load as a true count (the planned tree places none), and
  `make handoff-notes-selftest` passed.
- In r30's `make signoff` itself, A0 says `SIGNOFF PASS sanya_bfrx: 30 passed` and A1 `SIGNOFF PASS sanya_bfrx_a1: 31 passed`.
  The exit status comes from the clock tree budget check on both revisions, a listed item.
  Every other own check passes: scan shift (8 chains, 1,276 cycles), four-state reset,
  floorplan and power split on both revisions, SRAM output registers on A0 (30.9 to 38.4 um),
  the layout and netlist comparisons and the four proofs; each check's bad copy fails.

A1 is rebuilt by `make a1-eco` on the new A0 from the dedicated A1 cells alone: the saturation
of both streams on 16 `spare_a1_or2` and two `spare_a1_buf` cells (18 gates, limit 30), the
overrun flag on `spare_a1_a21o_0` and `spare_a1_sdfrbpq_0`. No lattice group is used, and no
cell is added, removed, moved or resized (162,749 cells compared).

| figure | specification | release 1.1, run r24 (668129e) | release 1.2, run r30 (ced10b9) | source |
|---|---|---|---|---|
| workload power | 64.0 mW, and 59.53 mW (1.2) | 58.53 mW | 52.74 mW | sign-off |
| clock buffers | | 16.54 mW | 10.98 mW | `make power-split` |
| clock gates | | 0.11 mW | 0.10 mW | `make power-split` |
| registers | | 24.23 mW | 24.09 mW | `make power-split` |
| logic | | 9.12 mW | 9.03 mW | `make power-split` |
| SRAMs | | 8.53 mW | 8.53 mW | `make power-split` |
| setup, worst corner | met | +0.058 ns | +0.117 ns | sign-off |
| hold, worst corner | met | +0.053 ns | +0.038 ns | sign-off |
| clock skew, slow / fast | 0.50 ns | 1.056 / 0.541 ns | 0.740 (a listed miss) / 0.428 ns | `make check-clock-tree` |
| clock insertion, slow / fast | 3.0 ns | 3.885 / 1.695 ns | 3.026 (a listed miss) / 1.351 ns | `make check-clock-tree` |
| skew inside one unit, slow | 0.30 ns | up to 0.976 ns | up to 0.715 ns (a listed miss) | `make check-clock-tree` |
| port registers from the mean | 0.30 ns | 0.268 ns | 0.193 ns | `make check-clock-tree` |
| port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.256 ns, 127.2 ps | 0.323 ns, 135.6 ps | sign-off |
| flow's setup / hold at global route, after repair | within 0.1 ns of met, met | -2.807 / -0.673 ns (no repair) | -0.589 / -0.027 ns (a listed miss) | flow, `scripts/stage_table.py` |
| ECO and fix cells after routing | | 1,746 and 38 | 983 and 102 | flow |
| spare share at insertion / final, A0 | 3% | 3.17% / 2.91% | 2.97% / 2.79% | `make check-floorplan`, `make check-floorplan-final` |
| spare coverage, A0 | 60 um | 56.9 um | 57.0 um | `make check-floorplan-final` |
| A1 power, setup, hold | as A0 | 58.54 mW, +0.057 ns, +0.061 ns | 52.75 mW, +0.128 ns, +0.038 ns | sign-off of A1 |
| A1 saturation gates | under 30 | 23 | 18 | `make a1-eco` |
| spare coverage, A1, used cells left out | 60 um | not measured | 57.0 um | floorplan check on A1 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sanya_bfrx.sv` is the top |
| `tb/` | the self-checking top-level testbench and the project's own scan and reset benches |
| `model/` | the bit-accurate reference model and the test-case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `doc/` | specification, interface, algorithm, integration notes and design review |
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
| `python3 scripts/stage_table.py build/sanya_bfrx` | setup, hold and cell counts of every stage, as a table for a run record |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
