Release history
===============

Every release is rebuilt by ``make signoff`` from a checkout of its commit with an empty
``build/``. Each release run's record is in ``runs/``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - what changed
   * - 1.0
     - be5164d
     - r18 (checkout of 7c1edbb)
     - First sign-off of A0. A1 built by its metal-only ECO on the same build, signed off for
       every check but ``rtl``, whose fault lay in the check (``make compare-netlist`` stood in).
   * - 1.1
     - e044778
     - r24 (checkout of 668129e)
     - Power recovery: the clock tree sized to its loads, eleven register groups that seldom
       load gated on their enables, and ``scan_en`` on the test pin of every clock gate. A1
       rebuilt and signed off.
   * - 1.2
     - ced10b9
     - r30
     - The ``clk_core`` tree planned by the flow (equal stages to every pin, groups of eight by
       band, gates driving one buffer beside them, early branches balanced on global routes),
       setup and hold repaired on global routes, and the spare lattice fitted to the bands. A1
       takes only dedicated A1 cells.
   * - 1.3
     - dd54a04
     - r36 (checkout of e969c2c, moved to dd54a04 during its ECO stage)
     - The flow times what sign-off times: every repair in sign-off's functional mode, ``make
       modes`` for the shift and capture sets, a parasitics estimate fitted to the extraction,
       a ``clk_core`` tree with repeaters every 800 um and hold repaired on written-out
       parasitics, a hold mend stage after the fix stage, and A1's ECO moving loads under its
       hold margin behind free A1 delay cells.
   * - 1.4
     - 8c823f9
     - r40
     - The flow times with sign-off's cell views from the tree stage on, every extraction gives
       the same SPEF however often it runs in one session, the leaves are sized on global
       routes before the tree is balanced, the global route places its diodes routing only the
       nets they change, and the ECO, fix and mend stages each work on the previous stage's
       extraction and route only the nets they change. A1 rebuilt by its two-pass ECO.
   * - 1.5
     - 2c67e9f
     - r42
     - Revision A2, a metal-only respin of A1 that adds the scale saturation flag (status word 2
       bit [24], cleared by control packet bit [2]) from 16 gates and one flop of the spare
       lattice, found by query, budgeted before routing and routed alone, with antenna repair
       by layer change. A0 and A1 are release 1.4's, rebuilt.

Key figures
-----------

Sign-off figures are those of each release run's A0 unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - 1.0, run r18
     - 1.1, run r24
     - 1.2, run r30
     - 1.3, run r36
     - 1.4, run r40
     - 1.5, run r42
   * - workload power
     - locked goal 64.0 mW from 1.1; release bounds 59.53 mW (1.2) and 54.74 mW (1.3, 1.4)
     - 79.49 mW
     - 58.53 mW
     - 52.74 mW
     - 55.14 mW (misses release 1.3's 54.74 mW)
     - 54.22 mW
     - 54.22 mW (A2: 54.22 mW)
   * - clock buffers
     -
     - 33.12 mW
     - 16.54 mW
     - 10.98 mW
     - 13.31 mW
     - 12.63 mW
     - 12.63 mW
   * - setup, worst corner
     - met
     - +0.206 ns
     - +0.058 ns
     - +0.117 ns
     - +0.321 ns
     - +0.164 ns
     - +0.164 ns (A2: +0.165 ns)
   * - hold, worst corner
     - met
     - +0.059 ns
     - +0.053 ns
     - +0.038 ns
     - +0.040 ns
     - +0.041 ns
     - +0.041 ns (A2: +0.039 ns)
   * - port-register skew
     - 0.5 ns
     - 0.289 ns
     - 0.256 ns
     - 0.323 ns
     - 0.396 ns
     - 0.291 ns
     - 0.291 ns
   * - clock-pin slew, typical
     - 150 ps
     - 77.5 ps
     - 127.2 ps
     - 135.6 ps
     - 130.8 ps
     - 135.6 ps
     - 135.6 ps
   * - clock skew, slow corner (own check)
     - 0.50 ns
     - 0.639 ns
     - 1.056 ns
     - 0.740 ns
     - 0.590 ns
     - 0.453 ns
     - 0.453 ns
   * - clock insertion, slow corner (own check)
     - 3.0 ns
     - 2.934 ns
     - 3.885 ns
     - 3.026 ns
     - 2.653 ns
     - 2.573 ns
     - 2.573 ns
   * - ECO and fix cells after routing
     -
     - not recorded
     - 1,746 and 38
     - 983 and 102
     - 574, 154 and 4 (hold mend)
     - 146, 22 and 0 (hold mend)
     - 146, 22 and 0 (hold mend)
   * - spare share at insertion
     - 3%
     - 3.09%
     - 3.17%
     - 2.97%
     - 2.97%
     - 2.97%
     - 2.97%
   * - spare coverage
     - 60 um
     - 56.9 um
     - 56.9 um
     - 57.0 um
     - 57.0 um
     - 57.0 um
     - 57.0 um (A2: 113.0 um, a figure)
   * - A1 saturation gates
     - under 30
     - 18
     - 23
     - 18
     - 18, and 1 delay cell for hold
     - 18, and 2 delay cells for hold
     - 18, and 2 delay cells for hold
   * - A1 sign-off
     - ``SIGNOFF PASS``
     - all but ``rtl``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - A2 lattice gates and flops, A2 sign-off
     - under 30 and 1, ``SIGNOFF PASS``
     -
     -
     -
     -
     -
     - 16 and 1, pass
   * - ``make signoff`` wall time and exit status
     -
     - 3 h 17 min, 2
     - 3 h 46 min, 2
     - 3 h 48 min, 2
     - 3 h 38 min, 2
     - 1 h 50 min, 2
     - 2 h 27 min, 2

Every release run exits with status 2 because the project's own clock tree check misses its
budgets on every revision, a listed item in each release. In release 1.0 the A1 ``rtl`` item
also ended ``SIGNOFF OPEN``. DRC and LVS are clean, and no slew, capacitance or fanout limit
is exceeded, in every release. Sign-off's antenna check passes in every release, but it reads an
SRAM only as its LEF states. No release was run through the stricter GDS antenna check
(``make check-antenna-gds``), which came after release 1.5. On A0's layout rebuilt from release
1.5's commit, it reads 221.5 on ``A_ADDR[1]`` of ``u_channel_tracker.g_bank[2]``'s SRAM, over
the 220 that it accepts (A1 and A2 of that release were not run through it).
