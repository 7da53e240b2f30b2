# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for a metal-only revision A1.

![routed layout, run r15](runs/r15_routed.png)

The picture shows the routed block of run r15 in the kit's layer colours. Row D, north-west,
has a route gap between T2 and T3, and row E holds CB and FB in the north-east. The small
square in the engine band is the process monitor's keep-out.

## Status

Neither revision is **signed off**. Run r15 built A0 from synthesis to GDS with the flow at
commit 64847cc and ran the steps of `make signoff`. On A0, 26 sign-off checks pass, among them
DRC, LVS, equivalence, the RTL proof, crossings, clocks, static IR drop, gate-level runs,
mutants and the goals (the die area fixed at RTL freeze). Setup at the slow corner (-0.409 ns, 11 endpoints), hold at the tracker SRAMs' data
inputs, a few slew and capacitance pins, three antenna nets and the sign-off record are open.
The project's own scan-shift, four-state reset and floorplan checks pass on A0's final
database, with the spare groups at 2.78% of the cell area and 56.9 um of coverage. The clock
tree and SRAM output checks fail. Revision A1 is built by its ECO from A0's final database and
judged in the same way (see below). Every miss stands in `signoff/pending` with its figure, and
the records are `runs/r15_closure.rst` and `runs/a1_trial.rst`.

| target | specification | A0, run r15 (commit 64847cc) | source |
|---|---|---|---|
| core clock, setup, slow corner | 137.5 MHz (7.2727 ns) | -0.409 ns WNS, 11 endpoints (engine arbitration) | sign-off |
| hold, every corner | no violation | -0.093 ns slow, -0.023 ns fast, 12 endpoints at tracker SRAM data inputs; -0.042 ns at 3 scan inputs in scan shift | sign-off |
| recovery and removal | no violation | met | sign-off |
| MAC clock | 100 MHz | met, no `clk_mac` path among the misses | sign-off |
| port-register skew | 0.5 ns | 0.208 ns | sign-off |
| clock-pin slew, typical | 150 ps | 133.7 ps | sign-off |
| clock skew and insertion, own budget | 0.5 ns and 3.0 ns (slow) | 0.882 ns and 3.338 ns; port registers up to 0.422 ns from the mean against 0.30 | `make check-clock-tree` |
| slew and capacitance limits | none over | 13 slew and 39 capacitance pins over at the slow corner, 8 SRAM outputs over 64 fF at the fast corner | sign-off |
| SRAM output registers | within about 100 um of the pin | 139 to 793 um, all 14 banks over | `make check-dout` |
| antennas | none over | 3 nets (worst ratio 465 on Metal3) | sign-off |
| global route overflow | 0 | 0 (FastRoute) | flow |
| DRC, LVS | clean | clean (the SRAMs are the kit's black boxes) | sign-off |
| static IR drop | 3% per rail | 0.072% at the assumed TopMetal2 feed points | sign-off |
| outline | 1.6:1, 53% starting utilization | 2299.2 x 1436.4 um (3,302,571 um2), within the locked goal | sign-off goals |
| pins, keep-out, macro rows and orientation | plan | floorplan check passes | `make check-floorplan-final` |
| spare groups, share of cell area | 3% | 2.78% (287 groups and the A1 cluster) | `make check-floorplan-final` |
| spare groups, coverage | 60 um | 56.9 um | `make check-floorplan-final` |
| scan chains | every chain shifts | 8 chains pass | `scripts/sim_scan_shift.sh` |
| power | none set | 79.5 mW on the workload run | sign-off |
| longest group | 200 cycles | 115 | bench `test=workload` |
| slot tracking | 12,800 cycles | 9,550 | bench `test=workload` |
| 2,048-tone symbol | 4,104 cycles | 4,102 | bench `test=workload` |
| tone latency | 8 cycles | 8 | bench `test=workload` |
| size | about 31,000 cells | 45,821 logic cells at 3 engines, without buffers and ties | sign-off size |
| coverage | 90% lines and branches | 99.9% lines, 98.0% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off |

Revision A1 is built by `make a1-eco` (commit 58d90d8) from run r15's final database: the
LLR scales saturate at 255 on 18 spare OR2 cells, and the sticky overrun flag takes the spare
flop and AND-OR of the A1 cluster. No cell is added, removed, moved or resized.

| target | specification | A1 on run r15 (commit 58d90d8) | source |
|---|---|---|---|
| changes built from spares | under 30 gates and 1 flop each | 18 gates, no flop; 1 gate and 1 flop | `flow/eco_a1.tcl` report |
| cells added, removed, moved or resized | none | none (160,166 cells compared) | sign-off frozen and goals |
| A1 differs from A0 only in metal and vias | yes | Metal1 to Metal5 and Via1 to Via4 changed, placements identical | `make compare-layout` |
| equivalence and RTL proof against the A1 RTL | pass | pass | sign-off equiv, rtl |
| A1 bench cases (R6, R10) | pass | pass, with every A0 run under `+revision=a1` | sign-off bench |
| timing, electrical, antennas | as A0 | setup -0.392 ns (8 endpoints), hold -0.081 ns slow and -0.019 ns fast at the tracker SRAM inputs, -0.045 ns in scan shift; 13 slew and 39 capacitance pins; 2 antenna nets | sign-off |
| DRC, LVS | clean | clean | sign-off |
| scan shift, four-state reset, floorplan | pass | pass | own checks |
| sign-off goals | met | `cells_removed` reads 1: the reserved bit's tie cell, left with no net on its output, counts as removed, although the placement and frozen checks find every cell in place | sign-off goals |

The SDC limits no clock-path slew with `set_max_transition -clock_path`, so the project has no
own clock-tree slew check; sign-off's clock-pin slew limit stands. The sign-off's functional mode
holds `scan_en` low (`flow/constraints/func_scan_off.sdc`) while the flow keeps it live, so the
step from shift to capture is timed by the flow only.

**RTL freeze.** The RTL was frozen at commit 3af2775. At 53% starting utilization and 1.6:1 it
gives a core of 2258.88 x 1413.72 um and a die of 2299.2 x 1436.4 um (3.30 mm2), which the flow
fixes. One change has been made since, with the A1 trial as its reason (commit 759b74c): a tie
cell drives the reserved bit of status word 1, so that revision A1 can read its overrun flag out.

## Open items

These are the rows of `signoff/pending`, each measured on run r15. A0 and A1 share them.

| item | figure | cause |
|---|---|---|
| setup, slow corner | -0.409 ns (A1 -0.392 ns) | engine-to-engine arbitration through small gates on long wires |
| hold at the tracker SRAM data inputs | -0.093 ns slow, -0.023 ns fast; -0.042 ns at scan inputs in scan shift | the flow repairs hold against the fast corner, and the SRAM's hold requirement is largest at the slow one |
| slew and capacitance | 13 slew and 39 capacitance pins at the slow corner, 8 SRAM outputs over 64 fF at the fast corner | the SRAM output registers stand far from their pins |
| antennas | 3 nets (A1 2) | every ECO round routes all nets again, which breaks the rule on a few new nets |
| sign-off record | not written | written with `--record` once a run passes |
| A1 goal `cells_removed` | 1 (at most 0) | the A1 ECO removes the net of the reserved bit's tie cell, and a cell with no net reads as removed; the ECO should leave it a net of its own |
| clock tree budgets (own check) | skew 0.882 ns, insertion 3.338 ns, port registers 0.422 ns from the mean | routing slows the branches that cross the macro rows |
| SRAM output registers (own check) | 139 to 793 um from their pins | placement gathers them near their logic |

## Release 1.0

Release 1.0 is the commit that carries this section. It holds A0 as run r15 (flow at commit
64847cc) and A1 as its ECO (commit 58d90d8), with the hand-off views of both
(`make handoff`). Neither revision is signed off. Closed since the first full pass: recovery,
port-register skew, clock-pin slew, the spare share (2.78% at 56.9 um), DRC, LVS, equivalence
and the RTL proof of both revisions, the A1 bench cases, and the layout comparison. Open: the
items above. `signoff run signoff/sanya_bfrx.toml --release` on A0 says
`SIGNOFF FAIL sanya_bfrx (not signed off): 26 passed; failed: antenna, slack, electrical,
record`, since the release bars take open items as failures. On A1 it says `SIGNOFF FAIL
sanya_bfrx_a1 (not signed off): 26 passed; failed: antenna, slack, electrical, goals, record`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sanya_bfrx.sv` is the top |
| `tb/` | the self-checking top-level testbench and the project's own scan and reset benches |
| `model/` | the bit-accurate reference model and the test-case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `doc/` | specification, interface, algorithm, integration notes and design review |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks (floorplan, SRAM outputs, clock tree, scan shift, four-state reset, layout comparison, test cases) |
| `eco/` | the revision A1 patch of the RTL and bench, and its make rules |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/sanya_bfrx.toml` (A0) and
`signoff run signoff/sanya_bfrx_a1.toml` (A1) counts as signed off.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage, mutants, test cases, the flow through placement, the early sign-off, the floorplan check, the four-state reset run and the scan shift, each with its self-test |
| `make place` | synthesis to legal placement in `build/sanya_bfrx` |
| `make final` | every stage of A0 to the final database and GDS |
| `make a1-eco` | revision A1 by its metal-only ECO on A0's final database, in `build/sanya_bfrx_a1` |
| `make check-floorplan` | floorplan, pin, keep-out, spare and scan targets on the placement, and the bad copies that must fail |
| `make check-floorplan-final` | the same on the final database |
| `make check-dout` | every SRAM output register within about 100 um of its pin, on the final database |
| `make check-clock-tree` | clock insertion and skew by clock, corner and unit, and the port registers against the mean arrival |
| `make compare-layout` | A0 against A1: only metal and via layers may differ, and a copy with one cell moved must fail |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
