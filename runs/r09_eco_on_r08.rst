r09: the routed-database ECO on run r08
=======================================

This run starts from run r08's routed database (r06's placement, RTL 923f75f) and runs the ECO
stage, then fill, GDS and the full sign-off. The ECO works in two rounds. The first repairs
slew and capacitance, then setup at the slow corner and hold at the fast one with a margin of
0.04 ns. The second adds antenna diodes on the routed wires. In each round the cells that
existed before are locked while the new and resized ones are legalized, the incremental global
route gives new guides to the changed nets, and the detailed router routes every net again from
its guides. It cannot read back and extend its own earlier wiring here: it stopped on a port net
with DRT-1010 (a non-orthogonal wire), so we remove every signal wire before the route.

The first round resized 82 cells and added 13 buffers for slew and capacitance, resized 309
cells for setup, and added 2,714 hold buffers. 5,475 nets had new or moved pins. The second
round changed 163 nets. Both routes ended without a marker.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (routed)
     - r09 (after the ECO)
   * - setup WNS, func, slow / typical / fast
     - -13.663 / -7.668 / -4.173 ns
     - -7.142 / -1.091 / met
   * - setup TNS, func, slow
     - -20,880 ns (8,057 endpoints)
     - -4,612 ns (5,523 endpoints)
   * - hold WNS, func, slow / typical / fast
     - -1.626 / -1.285 / -1.067 ns
     - met / met / -0.184 ns (2 endpoints)
   * - recovery WNS, func, slow
     - -1.285 ns
     - -2.935 ns
   * - antenna
     - 140 nets, worst ratio 604
     - 13 nets, worst ratio 222
   * - pins over the slew limit, slow
     - 572
     - 225
   * - port-register skew, slow
     - 1.669 ns
     - 1.642 ns
   * - clock-pin slew, typical
     - 1,477 ps
     - 1,464 ps

The worst setup path is now inside an engine (``step`` to ``select_a``), on a net that detours
around row D. Recovery grew worse: the paths from ``test_mode`` to the spare flops' resets
carry more delay after the hold round. The single clock buffer with 16 loads is from r06's clock
tree, which predates the split that the clock-tree stage now makes.

The sign-off ends OPEN: every failing check stands in the pending list. Lock, design, size,
structure, bench, placement, coverage, equivalence, parasitics, corners, grid, power, static IR
drop, constraints, LVS, routing, gate-level runs, DRC, mutants and goals pass. Power is 89.5 mW
at the typical corner; the static drop at the assumed TopMetal2 feed points is 1.38 mV (0.11%)
on VDD and 0.76 mV (0.06%) on VSS. Clock latency is 3.19 ns with 1.97 ns of skew at the slow
corner, the cell area 1.110 mm2 at 66.1% utilization (69,515 cells without fill), and the
signal wire 4.39 m with 506,941 vias.

The project's own checks on this final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all eight chains (965 registers on each core chain, 341 on the MAC chain)
     - pass, 0 wrong and 0 unknown bits
   * - scan shift self-test (one chain cut)
     - the copy fails, as it must
   * - four-state reset run on the final netlist
     - pass, no unknown control output in 1,309 core and 951 MAC samples
   * - reset self-test (one reset cut)
     - the copy fails, as it must
   * - floorplan check
     - fails: its chain trace follows buffers only and stops at the hold delay cells on the
       scan paths (the scan shift above shows the chains intact), and its spare share counts
       fill cells in the cell area (1.80%)

Not improved here: everything that follows from the 211 nets that cross row D, which needs a
placement that keeps the engine array south of that row.
