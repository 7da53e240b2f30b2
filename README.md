# sanya-bfrx

sanya-bfrx is the beamformed precoding and combining block of a two-stream powerline receiver.
For each of 256 tone groups and four mains-cycle slots it tracks the 2x2 channel, takes its SVD
on three CORDIC Jacobi engines, feeds back a codebook index for the precoder and combines every
data tone with W = S^-1 U^H and two LLR scales. It is closed flat in IHP SG13G2 at 137.5 MHz
with 14 single-port SRAMs, as revision A0, with spare cells for a metal-only revision A1.

![placed layout, run r05](runs/r05_placed.png)

The picture shows the placed block of run r05: cell density in blue, SRAMs in grey, the
process-monitor keep-out in red and the spare groups in green.

## Status

The design is **not signed off**. The RTL, its testbench and the flow through placement are
complete, and placed setup timing is met at the slow corner. A first pass reached GDS and a
full `signoff` run (run r07, on a placement without timing-driven placement and with a netlist
naming fault since fixed); its misses, with their figures, stand in `signoff/pending`. Closing
the clock tree and the routed timing is the next work.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, setup | 137.5 MHz (7.2727 ns) | +0.051 ns WNS after placement, ideal clocks | run r05, b52e08f |
| hold, fast corner | no violation | -0.257 ns before the clock tree and hold repair | run r05 |
| MAC clock | 100 MHz | met after placement | run r05 |
| outline | 1.6:1, 53% starting utilization | 2299.2 x 1436.4 um, 52.9% | run r05 |
| pins, keep-out, macro rows and orientation | plan | floorplan check passes on the placement | run r05, `make check-floorplan` |
| spare groups, share of cell area | 3% | 3.66%, a miss (coverage kept) | run r05 |
| spare groups, coverage | 60 um | 55.6 um | run r05 |
| longest group | 200 cycles | 115 | bench `test=workload` |
| slot tracking | 12,800 cycles | 9,550 | bench `test=workload` |
| 2,048-tone symbol | 4,104 cycles | 4,102 | bench `test=workload` |
| tone latency | 8 cycles | 8 | bench `test=workload` |
| size | about 31,000 cells | 45,877 cells at 3 engines, without buffers and ties | run r05 synthesis |
| coverage | 90% lines and branches | 99.9% lines, 98.0% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |
| static IR drop | 3% per rail | not measured: the final netlist of r07 could not be read | run r07 |
| routed setup, slow corner | 0 ns | -28.0 ns (clock skew 2.4 ns) | run r07 |
| LVS | clean | one supply short | run r07 |
| antennas | clean | 123 nets, worst ratio 273 against 200 | run r07 |
| DRC | clean | not finished | run r07 |

Timing after placement uses ideal clocks and estimated wires, so it is no sign-off figure.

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
| `make check-floorplan` | floorplan, pin, keep-out, spare and scan targets on the placement, and two copies that must fail |
| `make signoff` | every stage to GDS from a clean checkout, the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC from the final database |

`build/` is the only output folder. A stage reruns when the content of its scripts, settings
or the stage before it changes.
