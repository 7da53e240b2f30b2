# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for a metal-only revision A1.

![routed layout, run r11](runs/r11_routed.png)

The picture shows the routed block of run r11 in the kit's layer colours. Row D, north-west,
has a route gap between T2 and T3, and row E holds CB and FB in the north-east.

## Status

The design is **not signed off**. Run r11 took the flow from synthesis to GDS and ran
`make signoff`. Global routing has no overflow, the router leaves no marker, and lock, design,
bench, size, placement, structure, grid, parasitics, corners, equivalence, RTL proof, coverage,
macros, mutants, constraints, exceptions, gate-level runs, power, routing, static IR drop, DRC,
LVS and crossings pass, and so do the project's own scan-shift, four-state reset and floorplan
checks on the final database. Setup at the slow corner, recovery, a few electrical limits, five antenna nets
and two clock items are still missed; each stands in `signoff/pending` with its figure. The
verdict of r11 was FAIL only because the pending rows for the RTL proof and the crossings, which
now pass, were still listed; they are removed. The record is in `runs/r11_full_pass.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, setup | 137.5 MHz (7.2727 ns) | -1.866 ns WNS, 146 endpoints (input `dmp_ready` through hold delay cells) | run r11 sign-off |
| recovery, slow corner | no violation | -0.931 ns, 61 endpoints (reset synchronizer to spare flops) | run r11 sign-off |
| hold, fast corner | no violation | -0.008 ns, 1 endpoint | run r11 sign-off |
| MAC clock | 100 MHz | +1.52 ns on the worst `clk_mac` path | run r11, flow's final report |
| port-register skew | 0.5 ns | 0.521 ns (8 of 238 port registers) | run r11 sign-off |
| clock-pin slew, typical | 150 ps | 164.55 ps at one spare flop, 7,111 of 7,112 pins within | run r11 sign-off |
| slew and capacitance limits | none over | 38 slew and 40 capacitance pins over at the slow corner | run r11 sign-off |
| antennas | none over | 5 nets (103 before the ECO) | run r11 sign-off |
| global route overflow | 0 | 0 (FastRoute) | run r11 |
| DRC, LVS | clean | clean (the SRAMs are the kit's black boxes) | run r11 sign-off |
| static IR drop | 3% per rail | passes at the assumed TopMetal2 feed points | run r11 sign-off |
| outline | 1.6:1, 53% starting utilization | 2299.2 x 1436.4 um, 52.9% | run r11 |
| pins, keep-out, macro rows and orientation | plan | floorplan check passes on the final layout | run r11, `make check-floorplan-final` |
| spare groups, share of cell area | 3% | 3.35% on the final layout (3.84% at placement), a miss (coverage kept) | run r11 |
| spare groups, coverage | 60 um | 57.9 um | run r11 |
| longest group | 200 cycles | 115 | bench `test=workload` |
| slot tracking | 12,800 cycles | 9,550 | bench `test=workload` |
| 2,048-tone symbol | 4,104 cycles | 4,102 | bench `test=workload` |
| tone latency | 8 cycles | 8 | bench `test=workload` |
| size | about 31,000 cells | 45,636 cells at 3 engines, without buffers and ties | run r11 synthesis |
| coverage | 90% lines and branches | 99.9% lines, 98.0% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |

The SDC limits no clock-path slew with `set_max_transition -clock_path`, so the project has no
own clock-tree slew check; sign-off's clock-pin slew limit stands. The sign-off's functional mode
holds `scan_en` low (`flow/constraints/func_scan_off.sdc`) while the flow keeps it live, so the
step from shift to capture is timed by the flow only.

**RTL freeze.** The RTL is frozen at commit 3af2775. At 53% starting utilization and 1.6:1 it
gives a core of 2258.88 x 1413.72 um and a die of 2299.2 x 1436.4 um (3.30 mm2), which the flow
now fixes. From here on an RTL change needs a reason from a report, a review or a failing test.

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
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, test cases) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/sanya_bfrx.toml` counts as
signed off.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage, mutants, test cases, the flow through placement, the early sign-off, the floorplan check and the four-state reset run |
| `make place` | synthesis to legal placement in `build/sanya_bfrx` |
| `make check-floorplan` | floorplan, pin, keep-out, spare and scan targets on the placement, and the bad copies that must fail |
| `make check-floorplan-final` | the same on the final database |
| `make signoff` | every stage to GDS from a clean checkout, the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC from the final database |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
