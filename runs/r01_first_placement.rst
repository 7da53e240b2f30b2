r01: first placement of the full RTL
====================================

The first run took the RTL at commit bcfa7bb, with ``NUM_ENGINES`` = 4, through synthesis,
floorplan, scan replacement, power grid, spare groups, global placement with scan stitching,
legal placement with electrical repair, and setup repair (``make place``). It decided the engine
count question and showed which paths the RTL and the flow must fix.

Size
----

Synthesis gave 55,746 cells without buffers and ties (104,702 with the 48,954 ABC buffers),
7,231 flops and the 14 macros. At 53% the cells (0.81 mm2 without ABC buffers) and macros
(1.00 mm2) set a core of 2337.6 x 1462.9 um. A hierarchical synthesis of the same RTL, with the
Booth and Sklansky mapping of r02, splits the count as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - each Jacobi engine
     - 7,800 to 7,900
   * - combiner
     - 9,180
   * - configuration decoder and sequencer
     - 5,199
   * - channel tracker
     - 4,900
   * - engine array outside the engines
     - 2,989
   * - precoder quantizer
     - 261

So the block comes to about 44,400 cells at three engines, 52,200 at four and 60,100 at five.
No allowed count comes near the planned 31,000, and three is the nearest. All three stay under
the size check's ceiling of 93,000.

Timing
------

After electrical repair the slow corner read -6.869 ns of setup slack (TNS -16,988 ns), and
after 20 passes of setup repair -6.218 ns (TNS -12,666 ns). Hold at the fast corner was
-0.259 ns before any hold repair. The worst paths fell in three groups:

- ``clk_core``: ``lane_shift`` to ``result_matrix`` in every engine, 13.5 ns, through a ripple
  carry of about 50 NAND2 stages that the plain adder mapping left. The combiner's
  ``product`` registers followed at about -5 ns.
- the asynchronous group: ``test_mode`` through the reset multiplexer of ``reset_sync`` to
  every ``RESET_B``, 12.6 ns, because electrical repair built the 8,000-pin reset net as a chain
  of ``sg13g2_buf_1`` with 1.4 to 1.9 ns a stage.
- the crossing bound: ``scan_en`` to every ``SCE``, 8.6 ns from the port, for the same reason.

.. code-block:: text

   0.305 v u_jacobi_array.g_engine[0].u_engine.lane_shift[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...    (NAND2 carry chain, 0.08 to 0.1 ns a stage)
   13.509 v u_jacobi_array.g_engine[0].u_engine.result_matrix[47]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   -6.869   slack (VIOLATED)

Checks
------

``signoff run --early`` on the legal placement passed ``lock``, ``sdc``, ``constrained``
and ``exceptions``. The floorplan check passed on the legal placement (eight chains of 1,035
to 1,040 registers on ``clk_core`` and 342 on ``clk_mac``, route gap of rows B and C 285 um)
and failed, as it must, on the copy with one tracked-channel bank turned. Its first spare
measure then found one cell place 61.5 um from a group, in the north-west corner, because the
spare stage sampled every third row only. The stage now samples every row.

Spare groups: 373 (285 on the staggered grid), 3.45% of the cell area after electrical
repair, against the 3% target. Global routing, DRC and the clock tree were not run.

What followed
-------------

Synthesis now maps multipliers as Booth arrays and adders with a Sklansky carry tree (6% fewer
cells and 3% less area on this RTL). The RTL owners get the engine and combiner paths above,
and the reset and ``scan_en`` trees need a buffering of their own in the flow.
