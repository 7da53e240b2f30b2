r24: release 1.1 from one make signoff
======================================

Run r24 is ``make signoff`` run once from a clean checkout of commit 668129e, in a folder beside
the project's working copy, with ``build/`` linked to an empty folder and OpenROAD at the 8
threads that ``flow/config.mk`` pins, on a 15-core machine. It started at 14:15 UTC and ended
after 3 h 46 min (13,539 s) with exit status 2, which comes from the clock tree budget check
failing on both revisions (a listed miss) and from A1's ``record`` item, since A1's rows of
``runs/signoff.csv`` were still release 1.0's at 668129e. Beside it ran, each into a folder of
its own: A1's builds on run r23 (``runs/a1_trial.rst``, until 14:52), a clean-clone run of
``.ci/run`` at commit e044778 (11 passed, 0 failed) and a trial of ``make handoff`` on r23's
build (which passed); and, once the final database that they read was written, A0's
``--release`` run, ``make handoff`` and A1's ``--release`` run, from a second checkout at
commit e044778 linked to r24's build. Commit e044778 differs from 668129e only in A1's rows of
``runs/signoff.csv`` and the A1 run record.

Two earlier starts at commit 0ada21e were stopped: one in a folder where the sign-off command's lock check
could not run, after seconds, and one in detailed routing, 31 minutes in, when A1's sign-off on
r23 found an antenna net that that commit's ECO left (``runs/a1_trial.rst``, build 4).
Commit 668129e adds the antenna rounds.

Stages
------

Every stage's timing report, the final DEF and the final netlist equal run r23's byte for byte
(r23's stages up to the ECO are run r21's, at commit 0d527a5, with the same inputs).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (flow)
     - hold WNS, fast / slow (flow)
     - cells
   * - placement
     - -0.240 / -2.14 ns
     - -0.278 ns (ideal clocks)
     -
   * - clock tree
     - -0.474 / -143.67 ns
     - -0.142 / -0.030 ns
     - 62,212
   * - global route (overflow 0)
     - -2.807 / -309.99 ns
     - -0.673 / -0.769 ns
     - 62,364
   * - detailed route
     - -2.404 / -250.27 ns
     - -0.448 / -0.675 ns
     - 62,364
   * - ECO (antenna rounds 16 and 0 nets)
     - -0.489 / -151.06 ns
     - -0.053 / -0.232 ns
     - 64,110
   * - fix (antenna rounds 3, 1, 1 and 0 nets)
     - -0.292 / -78.85 ns
     - +0.013 / +0.013 ns
     - 64,148
   * - final (with fill and taps)
     - -0.341 / -107.04 ns
     - +0.013 / +0.013 ns
     - 161,363

The flow's setup figure holds the ``scan_en`` paths, which it keeps live and which sign-off's
functional mode holds low; sign-off reads +0.058 ns.

Verdicts
--------

.. code-block:: text

   A0 (make signoff)   SIGNOFF PASS sanya_bfrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   A0 (--release)      SIGNOFF PASS sanya_bfrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   A1 (make signoff)   SIGNOFF FAIL sanya_bfrx_a1 (not signed off): 30 passed; failed: record; not applicable:
                       rebuilt, levels, faults (record 15 of 19: cell area, power, setup slack and
                       synthesized cells against release 1.0's A1 rows)
   A1 (--release)      SIGNOFF PASS sanya_bfrx_a1: 31 passed; not applicable: rebuilt, levels, faults
   A0 figures: power_mw=58.53 setup_slack_ns=0.058238 hold_slack_ns=0.053191 synth_cells=78548
               cell_area_um2=9.946e+05 wire_length_um=3.8917e+06 timed_endpoints=30725
   A1 figures: power_mw=58.536 setup_slack_ns=0.056889 hold_slack_ns=0.060559 synth_cells=78770
               cell_area_um2=9.946e+05 wire_length_um=3.8938e+06 timed_endpoints=30727

A0's and A1's ``--release`` runs each compare 19 of 19 figures with ``runs/signoff.csv`` and
they agree (A1's rows are those of its fifth build on r23, and r24's A1 equals that build's DEF
and netlist byte for byte). A ``--release`` run leaves out the kit's extra DRC rules, since the
design is over 10,000 cells; the runs in ``make signoff`` include them (2,079 s on A0).
The mutants check gives 28 of 30 and 19 of 20, and its survivors are proved to change no
output (``make prove-theta-index``, ``make prove-norm-window``,
``make prove-w-write-valid-reset``), each proof run in ``make signoff``.

Workload power of A0 by ``make power-split`` (sign-off's ``power/instances.tsv``):

.. code-block:: text

   161363 instances, 58.53 mW (sign-off power_mw 58.53 mW)
   kind                   mW   share
   clock buffers       16.54   28.3%
   clock gates          0.11    0.2%
   registers           24.23   41.4%
   logic                9.12   15.6%
   SRAMs                8.53   14.6%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - A1
   * - scan shift, 8 chains, and its cut-chain copy
     - pass (1,278 cycles); the copy fails
     - pass
   * - four-state reset, and its cut-reset copy
     - pass (1,309 clk_core and 951 clk_mac samples); the copy fails
     - pass
   * - floorplan on the placement, with its bad copies
     - pass; 38 clock gates, all 38 test enables on ``scan_en``; spare share 3.17% at insertion
       (a listed miss), 56.9 um
     - not run (A1 has A0's placement)
   * - floorplan on the final database, with its bad copies (gate test pin on ``test_mode``
       among them)
     - pass; spare share 2.91%
     - pass; spare share 2.91%
   * - SRAM output registers, and the copy with one moved away
     - 30.9 to 38.9 um; the copy fails
     - not run
   * - clock tree budgets, slow corner
     - fail: skew 1.056 ns against 0.50, unit skews up to 0.976 ns against 0.30, insertion
       3.885 ns against 3.0 (fast corner: skew 0.541 ns)
     - fail: skew 1.057 ns, insertion 3.886 ns
   * - power split, and its unknown-cell copy
     - as above; the copy fails
     - 58.54 mW: clock buffers 16.55, gates 0.11, registers 24.23, logic 9.12, SRAMs 8.53
   * - layout comparison with A0, and the moved-cell copy
     - pass: only Metal1 to Metal5 and Via1 to Via4 differ (34 layers compared); the copy fails
     -
   * - netlist comparison with A0, and the moved-pin copy
     - pass: 161,363 cells and 194,847 pin connections, every difference on the 52 listed nets
       (112 cells touch them); the copy fails
     -
   * - proofs: array index, mutant 24, survivor 25 (norm window), mutant 112
     - pass, each self-test failing its broken copies
     -

Hand-off
--------

``make handoff`` on r24's build (from the second checkout) wrote GDS, LEF, netlist, Liberty
and SPEF at the slow, typical and fast corners, and the SDC of both modes at each corner, for
both revisions, one OpenROAD session a corner, and exited 0 (8.5 min for A0, 11.8 min for A1).
Each view's readback and each SDC's check pass, and the slow corner with the fast corner's
constraints fails as it must.

Not run
-------

The floorplan check on the placement and the SRAM output check were not run on A1, which has
A0's placement.

Noticed
-------

The ECO report of r24's A1 holds the same lines as that of the fifth build on r23, in another
order: the script sorts the changed nets by their handles, which follow memory addresses. The
DEF, netlist and every figure are the same.
