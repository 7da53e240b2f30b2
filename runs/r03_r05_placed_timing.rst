r03 to r05: closing placed timing
=================================

These three runs took the RTL with the pipelined engine and combiner through ``make place``
and decided how the placement stage repairs setup. Each ran on eight threads from synthesis.

r03: rebuffer chains
--------------------

With the engine's long paths split, the placed slow-corner WNS came to -1.901 ns (TNS -15.2
ns), all in ``u_cordic`` of engine 0. The path held about 2.6 ns of logic and a chain of 45
``sg13g2_buf_1`` cells that setup repair had hung on one net:

.. code-block:: text

   0.406 v u_jacobi_array.g_engine[0].u_engine.u_cordic.x_shift[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   2.578 v _121150_/Y (sg13g2_nor2_2)
   2.718 v rebuffer13915/X (sg13g2_buf_1)
   ...    (45 rebuffer stages, 0.10 to 0.13 ns each)
   8.245 v rebuffer13811/X (sg13g2_buf_1)
   8.569 v u_jacobi_array.g_engine[0].u_engine.u_cordic.y[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  -1.901   slack (VIOLATED)

r04: chains removed
-------------------

The placement stage now takes out every rebuffer cell that drives only another rebuffer cell
(276 on this netlist) and repairs again with buffering off. Tried first on r03's legal
placement:

.. list-table::
   :header-rows: 1

   * - repair after legalization
     - WNS (ns)
     - TNS (ns)
   * - default (r03)
     - -1.901
     - -15.2
   * - sizing only, no buffering at all
     - -1.44
     - -135.9
   * - default, chains removed, then sizing only
     - -0.78
     - -4.6
   * - the same twice
     - -0.75
     - -3.8

One round was kept. With the die now also at 1.6:1, r04 read -0.689 ns (TNS -4.0 ns), still
in engine 0's CORDIC (``x_shift`` to ``y``) and in the combiner's lower multiply products.

r05: timing-driven placement
----------------------------

Global placement became timing-driven. Engine 0's CORDIC registers and adders, which the
plain mode had spread, now sit together, and the run met setup at the slow corner with 0.051
ns to spare and no failing endpoint. The combiner change of commit 3af2775 is also in r05.
Hold at the fast corner reads -0.257 ns before the clock tree and before any hold repair,
which comes with the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
   * - logic cells at synthesis (without buffers and ties)
     - 45,877
   * - flops
     - 6,749
   * - die
     - 2299.2 x 1436.4 um (3.30 mm2)
   * - core
     - 2258.9 x 1413.7 um
   * - starting utilization
     - 52.9%
   * - placed utilization
     - 60.9%
   * - setup WNS / TNS, slow corner
     - +0.051 / 0 ns
   * - spare groups
     - 347, farthest cell place 55.6 um, 3.66% of the cell area (a miss against 3%)
   * - scan chains
     - 7 x 965 registers on ``clk_core``, 341 on ``clk_mac``

The floorplan check passed on r05 and failed as it must on its two bad copies. Its spare
measure first reported one group as incomplete: repair had upsized that group's flop to
``sg13g2_sdfrbpq_2``. A group is now judged by the function of its cells. ``signoff run
--early`` passed lock, sdc, constrained and exceptions.

Not run here: clock tree, routing, DRC.

.. image:: r05_placed.png
