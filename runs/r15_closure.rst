r15: closure run of record, A0 and A1
=====================================

This run is the flow at commit 64847cc from synthesis to GDS, then the steps of
``make signoff`` one by one: the sign-off command on A0, the project's own checks on A0, the A1
ECO on A0's final database, the sign-off command on A1, the own checks on A1 and the layout
comparison. It has the RTL with the tie cell on the reserved status bit (45,835 logic cells) and
everything that runs r12 to r14 found (runs/r12_r14_closure_trials.rst): the clock gates at
their registers, early branches delayed toward the mean, the reset synchronizer at the centre
of its tree, hold repair that keeps setup slack, extraction scaled per corner, the spare groups
laid out band by band with the A1 cluster, and an ECO that routes every net again in each round
with electrical repair in the timing rounds only.

.. image:: r15_routed.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS / TNS (fast)
     - notes
   * - placement
     - +0.076 / 0 ns
     - -0.258 / -13.4 ns
     - ideal clocks; 287 spare groups, 3.27% at the spares stage
   * - clock tree, repair, legalization
     - -0.253 / -9.0 ns
     - -0.044 / -0.3 ns
     - register clock pins 2.384 to 2.857 ns (placement wires), 1,087 hold buffers
   * - global route
     - -1.131 / -135.0 ns
     - -0.303 / -36.8 ns
     - FastRoute, no overflow
   * - detailed route
     - -2.395 / -597.4 ns
     - -0.225 / -26.9 ns
     - 0 markers; routed clock pins 2.443 to 3.332 ns (slow)
   * - ECO, timing round 1
     - -2.395 to -1.176 ns after rerouting
     - -0.225 to -0.001 ns
     - 154 cells resized, 393 hold buffers
   * - ECO, round 2 and two antenna rounds
     - -1.181 / -423.9 ns
     - -0.067 / -0.1 ns
     - 285 resized, 63 hold buffers; antenna rounds left 8 and 3 nets

These are the flow's own figures with ``scan_en`` live. Its worst functional endpoint after the
ECO is -0.61 ns (``u_jacobi_array.g_engine[0].u_engine.select_a[0][0]``); the rest are paths
from ``scan_en`` to the scan enables, which sign-off's functional mode holds low.

A partial route of the changed nets in the first ECO round ended in ``[ERROR DRT-0206]
checkConnectivity error`` after 20 minutes and fell back to routing every net. The ECO was then
started again from the detailed route with every net routed in each round (commit 64847cc).

A0 sign-off
-----------

``signoff run signoff/sanya_bfrx.toml`` on the final database:

.. code-block:: text

   SIGNOFF FAIL sanya_bfrx (not signed off): 25 passed; failed: clocks; open: antenna, slack,
   electrical, record; not applicable: frozen, rebuilt, levels, faults
   FAIL  clocks       16 of 17 items passed, 234 s
           fail pending/*: nothing fails under the pending row sanya_bfrx:clocks: remove the row
   OPEN  slack        32 of 39 items passed, 100 s
           fail setup/func/slow_1p08V_125C: -0.40936 ns (at least 0),
           u_jacobi_array.g_engine[1].u_engine.q_request$_DFF_PN0_/Q to
           u_jacobi_array.g_engine[0].u_engine.select_a[0][0]$_DFF_P_/D; 11 of 14667 endpoints miss
   OPEN  antenna      0 of 1 items passed, 48 s
           fail nets: 3 nets break an antenna rule: ... net24289 on Metal3 at place21288/A
           (ratio 465.38, at most 200.00) ...

The clocks check failed only on its stale pending row: every item passes, with the port
registers within 0.208 ns of the mean and the worst clock pin at 133.7 ps of slew. The row is
removed, and a second whole run with ``--release`` and the new pending list gives
``SIGNOFF FAIL sanya_bfrx (not signed off): 26 passed; failed: antenna, slack, electrical,
record``, the release bars taking the open items as failures. The worst path of each mode and corner is in ``r15_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r15
   * - setup WNS, slow corner
     - -1.866 ns (146 endpoints)
     - -0.409 ns (11 endpoints)
   * - recovery
     - -0.931 ns
     - met
   * - hold WNS, any corner
     - -0.008 ns (fast)
     - -0.093 ns (slow, 12 endpoints at tracker SRAM data inputs)
   * - port-register skew
     - 0.521 ns
     - 0.208 ns
   * - clock-pin slew, typical
     - 164.55 ps
     - 133.7 ps
   * - slew / capacitance pins over, slow corner
     - 38 / 40
     - 13 / 39
   * - antenna nets
     - 5
     - 3
   * - spare share, final layout
     - 3.35% (363 groups)
     - 2.78% (287 groups and the A1 cluster)
   * - spare coverage
     - 57.9 um
     - 56.9 um
   * - power
     - 88.9 mW
     - 79.5 mW
   * - cell area
     - 1.083 mm2
     - 1.039 mm2

Where the misses lie
--------------------

The setup paths that still miss run between engines, through the shared divider's arbitration:
``q_request`` of one engine reaches the select registers of another through a ``nand3_1`` and a
``nand2_1`` that drive long wires (2.1 ns each before the ECO's resizing). The engines are
placed around the keep-out, so these wires cross the band. The hold misses at the tracker SRAM
data inputs are at the slow corner too, where the SRAM's hold requirement is largest, and our
flow repairs hold against the fast corner's figure; the flow read +0.128 ns there.

The clock tree check fails on skew (0.882 ns at the slow corner against 0.50) and insertion
(3.338 ns against 3.0), and on the port registers of the FFT and demapper interfaces (0.422 and
0.315 ns from the mean against 0.30). Routing moved the latest clock pin from 2.857 ns on the
placement estimate to 3.338 ns, on branches that cross the macro rows. Sign-off's own
port-register bound of 0.5 ns is met.

The SRAM output check fails on every bank: the registers behind the DOUT pins stand 139 to 793
um from their pins, because placement gathers each bank's 64 output registers near the logic
that reads them instead of along the 785 um pin edge. Their wire is most of the capacitance over
64 fF at the tracker SRAM outputs. Placing those registers at their pins is a change to
placement, not to the ECO, and is not made here.

Own checks on A0's final database
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 8 chains, and its self-test
     - pass (959, 957, 958, 957, 958, 958, 957 and 342 registers); the copy with a cut chain fails
   * - four-state reset on the final netlist, and its self-test
     - pass; the broken copy fails
   * - floorplan, pins, keep-out, scan and spares, with the bad copies
     - pass; each bad copy fails
   * - SRAM output registers within 100 um (``make check-dout``)
     - fail, 139 to 793 um; the copy with one register moved fails too
   * - clock tree budgets (``make check-clock-tree``) and its self-test
     - fail at the slow corner as above; the copy with delay cells ahead of one register fails
