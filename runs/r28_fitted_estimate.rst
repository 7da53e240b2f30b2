r28: the fitted parasitics estimate, and the tree trials on it
==============================================================

Run r28 is ``make signoff`` from a clean checkout of commit ce00ad8: run r27's flow with the
parasitics estimate fitted to run r26's extraction (``flow/common.tcl``), OpenROAD at 8 threads,
``build/`` linked to an empty folder. It ran beside runs r27 and r29 and was stopped after A0's
sign-off and scan shift run. The tree trials below ran the tree stage alone, up to balancing, on
r28's placement at 4 threads, and read the slow corner on global routes. Balancing stages
count those of ``clk_core``, and a balancing that still added stages in its eighth round is
marked as not converged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast / slow (ns)
     - cells
     - cells added
   * - placement
     - -0.249 / -2.55
     - -0.282 (ideal clocks)
     -
     -
   * - clock tree
     - -0.605 / -209.01
     - -0.017 / +0.105
     - 62,051
     -
   * - global route, before repair
     - -0.574 / -182.42
     - -0.007 / +0.099
     - 62,051
     -
   * - global route
     - -0.781 / -146.14
     - -0.114 / +0.092
     - 62,238
     -
   * - detailed route
     - -1.187 / -245.32
     - -0.062 / +0.052
     - 62,238
     -
   * - ECO
     - -0.745 / -249.95
     - -0.186 / -0.157
     - 62,840
     - +602
   * - fix
     - -0.544 / -177.99
     - -0.112 / -0.018
     - 62,971
     - +131
   * - final (with fill)
     - -0.022 / -2.29
     - -0.112 / -0.018
     - 162,750
     -

Detailed routing now loses 0.41 ns of setup against the global routes (r26: 1.11 ns) and its
hold follows them (-0.062 ns against -0.114 ns at the fast corner). The TNS figures are larger
than r27's because the estimate no longer hides the long Metal5 nets, so repair works on many
more paths from the tree stage on. The repair at global route reached -0.334 ns before the
diodes, and the full route around the 86 diodes after it gave back 0.45 ns: commit 4a82dfa
places the diodes first and repairs on the final global routes.

The tree of r28 (no repeaters, ``sg13g2_buf_8`` above the leaves) read 1.895 to 3.300 ns before
balancing and 2.789 to 3.496 ns after the tree stage's repair, once its long Metal5 branches were
estimated at their extracted capacitance: the latest pins are past the 3.0 ns budget.

Tree trials on the fitted estimate
----------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - before balancing
     - after balancing
     - balancing stages
   * - no repeaters, buf_8 above the leaves (run r28)
     - 1.895 to 3.300
     - 2.807 to 3.523
     - 556, not converged in 8 rounds
   * - repeaters every 800 um, buf_8
     - 1.730 to 3.389
     - 2.601 to 3.398
     - 654, not converged
   * - repeaters every 800 um, branch buffers sized for 0.06 ns of slew (16 buf_16)
     - 1.783 to 3.356
     - 2.595 to 3.283
     - 675, not converged
   * - repeaters every 1,200 um, buf_16 above the leaves
     - 1.584 to 2.679
     - 2.101 to 2.748
     - 458, not converged
   * - repeaters every 800 um, buf_16 above the leaves
     - 1.615 to 2.850
     - 2.284 to 2.833
     - 487, not converged
   * - as above, target the 99.5th percentile
     - 1.615 to 2.850
     - 2.305 to 2.966
     - 697, not converged
   * - as above, 97th percentile, rounds routed one by one, late leaves upsized (commit 4a82dfa,
       run r29)
     - 1.615 to 2.850
     - 2.276 to 2.731
     - 421

With the rounds balanced on unrouted stages, a round read its new stages as early and the next
padded the branch again, so the latest pin rose above the target. Routing each round's stages
before the next reads the arrivals converged in seven rounds with the fewest stages and the
smallest skew, 0.455 ns. Upsizing the 17 late leaves did not move the latest pin, which sits at
the end of a zigzag of the upper levels along the combiner band.

Run r29, ``make signoff`` from a clean checkout of commit 4a82dfa (that last tree, with the
antenna diodes placed before the repair on global routes), stopped in the tree stage after
568 s: ``repair_design`` after the balancing gave EST-0104, an inconsistent parasitics state.
The stage alone on r29's placement stopped the same way without the leaf upsizing, again with a
full global route before ``repair_design``, and again with the balancing rounds inside one
incremental route as in runs r26 to r28. What is left between r28's passing tree stage and
these is the tree itself: repeaters every 800 um and ``sg13g2_buf_16`` above the leaves. The
flow therefore stays at commit ce00ad8's tree and global-route stage, whose run r28 is
recorded here, and the 800 um tree with ``sg13g2_buf_16`` is a lead for the next tree, once the
cause of the parasitics error is found.

Sign-off of A0
--------------

.. code-block:: text

   SIGNOFF FAIL sanya_bfrx (not signed off): 28 passed; failed: slack, record
   fail hold/func/typ_1p20V_25C: -0.041487 ns, u_combiner.u_banks.w_write_group[0]$_DFF_P_/Q to
     u_combiner.u_banks.g_bank[0].u_matrix.u_macro/A_ADDR[0]; 1 of 14650 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.078769 ns, same path; 3 of 14650 endpoints miss
   figures: power_mw=53.214 setup_slack_ns=0.34791 hold_slack_ns=-0.078769

Setup comes out 0.23 ns better than run r27's with the estimate that follows the extraction,
and three hold paths into SRAM C0's address miss, which the fix stage left at -0.112 ns in the
flow's own reading. The scan shift run passes on the final database. The run was stopped before
A1.

Flow for release 1.2
--------------------

With the fitted estimate the tree reads 0.5 ns later at its latest pin than run r27's and A0's
sign-off fails hold, while run r27 at commit b39c633, with the kit's estimate, passes every
sign-off check of both revisions but the record. The flow of release 1.2 is therefore commit
b39c633's: ``flow/common.tcl``, the ``Makefile`` and ``scripts/check_clock_tree.tcl`` are back
to that commit, and the fitted values stay in this record and in commit ce00ad8. The hold
misses above were not repaired.

Cause of EST-0104
-----------------

The tree stage of commit 4a82dfa was run again on a copy of run r29's placement, at 4 threads,
with the estimator's debug output during balancing. ``estimate_parasitics -global_routing``
rebuilds every net from its route but leaves the estimator's list of stale nets as it is; only
the placement estimate empties it (``estimateWireParasitics`` in OpenROAD's
``EstimateParasitics.cc``). Commit 4a82dfa ends ``balance_clock_tree`` with a global-route
estimate where commit de5b7cc ended it with a placement estimate, so the 561 nets that balancing
made or changed (421 new ``clkdelay_*`` nets from 421 stages, 139 ``clknet_plan_*`` nets and the
root net) stay on that list, and the next repair's guard stops with EST-0104. No net was left
without a global route (0 of 60,426 nets without guides after balancing). In the same session:

.. list-table::
   :header-rows: 1

   * - before ``repair_design``
     - result
   * - the stage as written
     - EST-0104
   * - full ``global_route``, then ``estimate_parasitics -global_routing``
     - EST-0104
   * - ``estimate_parasitics -placement``, then ``-global_routing``
     - ``repair_design`` runs (54 buffers in 43 nets)

With a placement estimate ahead of the global-route one at the end of ``balance_clock_tree``,
the tree read as run r29's after balancing (2.276 to 2.731 ns) and the stage went on:
``repair_design`` added 55 buffers in 49 nets, and setup repair took the flow's setup from
-1.476 to -0.399 ns. Hold then read -0.728 ns at 924 endpoints (TNS -139.1 ns), and hold repair
renewed the global routes after every buffer; the trial was stopped after 70 minutes in its
first pass, so this tree's figures at the end of the stage and after routing are not known.
The change is not in the flow.
