r18: release 1.0 from one make signoff
======================================

Run r18 is ``make signoff`` run once from a clean checkout of commit 7c1edbb, with ``build/``
linked to an empty folder and OpenROAD at the 8 threads that ``flow/config.mk`` pins, on a
15-core machine. It started at 03:18 UTC and ended after 3 h 17 min (11,799 s) with exit
status 2, which comes from the clock tree budget check failing on both revisions.
Nothing else ran in its build until it had ended, apart from the two ``--release`` runs, each
into a folder of its own, and ``make handoff``, all started once the final database that they
read was written. The proof of mutant 112 (commit 026828e) came after the checkout and was run on its
own, since it reads only the RTL.

Stages
------

Every stage gives the figures of runs r16 (up to the ECO) and r17 (fix and final stage), and
the final DEF and netlist are the same as r17's byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (flow)
     - hold WNS, fast / slow (flow)
   * - placement
     - +0.068 / 0 ns
     - -0.257 ns (ideal clocks)
   * - clock tree
     - -0.261 / -9.78 ns
     - -0.116 / +0.008 ns
   * - global route
     - -0.756 / -265.96 ns
     - -0.301 / -0.403 ns
   * - detailed route
     - -1.707 / -322.08 ns
     - -0.234 / -0.322 ns
   * - ECO (wire buffers 30 and 15, antenna rounds 9, 2 and 0 nets)
     - -0.417 / -72.26 ns
     - -0.099 / -0.135 ns
   * - fix and final
     - -0.219 / -5.61 ns
     - +0.035 / +0.117 ns

The flow's setup figure holds the ``scan_en`` paths, which it keeps live and which sign-off's
functional mode holds low.

Verdicts
--------

.. code-block:: text

   A0 (make signoff)   SIGNOFF PASS sanya_bfrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   A0 (--release)      SIGNOFF PASS sanya_bfrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   A1 (make signoff)   SIGNOFF OPEN sanya_bfrx_a1 (not signed off): 30 passed; open: rtl; not applicable:
                       rebuilt, levels, faults
   A1 (--release)      SIGNOFF FAIL sanya_bfrx_a1 (not signed off): 30 passed; failed: rtl; not applicable:
                       rebuilt, levels, faults
   figures: ... power_mw=79.487 period_ns=7.2727 setup_slack_ns=0.20566 hold_slack_ns=0.059395
   timed_endpoints=30679 exceptions=18 excepted_endpoints=2306 max_delays_ns=17.273

A0's ``--release`` run compares 19 of 19 figures with ``runs/signoff.csv`` (run r17) and they
agree. The mutants check gives 29 of 30 and 19 of 20 and names survivors 24 and 112, which
``make prove-theta-index`` and ``make prove-w-write-valid-reset`` prove to change no output.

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
     - pass; spare share 3.09% at insertion (a listed miss), 56.9 um
     - not run (A1 has A0's placement)
   * - floorplan on the final database, with its bad copies
     - pass; spare share 2.78%
     - pass; spare share 2.78%
   * - SRAM output registers, and the copy with one moved away
     - 30.9 to 39.3 um; the copy fails at 322.5 um
     - not run
   * - clock tree budgets, slow corner
     - fail: skew 0.639 ns against 0.50, unit skews up to 0.639 against 0.30, insertion 2.934 ns
     - fail: skew 0.639 ns, insertion 2.932 ns
   * - layout comparison with A0, and the moved-cell copy
     - pass: only Metal1 to Metal5 and Via1 to Via4 differ; the copy fails
     -
   * - netlist comparison with A0, and the moved-pin copy
     - pass: 159,572 cells and 202,105 pin connections, every difference on the 46 listed nets (154 cells touch them); the copy fails
     -
   * - proofs: array index, mutant 24, mutant 112
     - pass, each self-test failing its broken copies (mutant 112 run on its own at commit 026828e)
     -

Hand-off
--------

``make handoff`` on r18's build wrote GDS, LEF, netlist, Liberty and SPEF at the slow, typical
and fast corners, and the SDC of both modes at each corner, for both revisions, one OpenROAD
session a corner, and exited 0.

Not run
-------

The A1 half ECOs and renamed copies of ``runs/a1_rtl_proof.rst`` were run on r17's databases,
which r18 repeats byte for byte, and not again on r18. The floorplan check on the placement
and the SRAM output check were not run on A1, which has A0's placement.
