r02: three engines, new adder mapping and buffer trees
======================================================

The second run took the RTL at commit 377402e, where ``NUM_ENGINES`` is 3 and the engine is
pipelined, through ``make place``. Synthesis now maps multipliers as Booth arrays and adders with
a Sklansky carry tree, and the legal-placement stage builds buffer trees on the nets with the
most loads before electrical repair.

Why the buffer trees
--------------------

In r01, electrical repair turned the core reset net (about 8,000 ``RESET_B`` pins behind the
reset synchronizer's test multiplexer) and the ``scan_en`` net into chains of ``sg13g2_buf_1``,
1.4 to 1.9 ns a stage, 12.6 ns from ``test_mode`` to the farthest flop. The flow now splits the
loads of every net with 256 or more loads, and of the nets behind ``test_mode``, ``scan_en``,
``rst_core_n`` and ``rst_mac_n``, in halves along the longer side until eight are left, puts a
buffer at each group's centre, and repeats up to the driver. Tried on r01's global placement,
before setup repair:

.. list-table::
   :header-rows: 1

   * - path group (slow corner)
     - repair only
     - trees, then repair
   * - asynchronous (``test_mode`` to ``RESET_B``)
     - -5.875 ns
     - met
   * - crossing bound (``scan_en`` and the MAC-side resets)
     - -5.65 ns
     - met
   * - all of ``clk_core``, TNS
     - -16,988 ns
     - -5,962 ns

On r02 the trees are 1,170 buffers in four levels on ``scan_en``, 146 and 46 on the two reset
nets, and 4 on ``test_mode``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (bcfa7bb, 4 engines)
     - r02 (377402e, 3 engines)
   * - cells without buffers and ties
     - 55,746
     - 44,142
   * - core
     - 2337.6 x 1462.9 um
     - 2255.5 x 1409.9 um
   * - setup WNS after repair, slow corner
     - -6.218 ns
     - -3.942 ns
   * - setup TNS
     - -12,666 ns
     - -92.2 ns
   * - hold WNS before hold repair, fast corner
     - -0.259 ns
     - -0.257 ns
   * - spare groups, share of cell area
     - 373, 3.45%
     - 352, 3.71%
   * - farthest cell place from a group
     - 61.5 um
     - 56.5 um

Setup repair found 1,436 violating endpoints and left -2.500 ns before legalization, which
moved the repaired cells and read -3.942 ns after it. Every remaining path of the first forty
is in ``clk_core`` and inside the RTL:

- ``u_combiner.u_multiply.product`` to ``u_combiner.result`` (22 of 40, to -3.94 ns). The
  sum and the saturation select share one cycle, and the select drives every bit of the result
  word: the last ``sg13g2_o21ai_1`` before the flop alone takes 1.8 ns, and repair hung a chain
  of 50 ``rebuffer`` cells on the select.
- ``u_combiner.u_multiply.product`` itself (14 of 40, to -1.70 ns).
- ``u_cordic.y`` and ``cordic_magnitude`` in the engines (to -1.55 ns).

.. code-block:: text

   0.409 ^ u_combiner.u_multiply.product[1][23]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   2.305 ^ _100356_/Y (sg13g2_o21ai_1)
   8.016 ^ rebuffer14017/X (sg13g2_buf_1)    (50 rebuffer stages)
  10.129 ^ _100810_/Y (sg13g2_o21ai_1)
  10.274 ^ u_combiner.result[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -3.942   slack (VIOLATED)

Removing the chained ``rebuffer`` cells (999 of them) and repairing again by sizing alone gave
-3.182 ns, so the chains stay until the combiner's result stage is split.

Checks
------

``signoff run --early`` on the legal placement passed ``lock``, ``sdc``, ``constrained`` and
``exceptions``. The floorplan check passed, with chains of 961 to 968 registers on ``clk_core``
and 341 on ``clk_mac``, and failed as it must on both bad copies: one tracked-channel bank
turned to R270, and the most isolated spare group removed (a cell place 104.3 um from the
nearest group). The spare share of 3.71% is a miss against 3%, with coverage kept.

Not run: hold repair, clock tree, global routing (no overflow figure), DRC.

.. image:: r02_placed.png

The picture shows cell density in blue, the SRAMs in grey, the keep-out in red and the spare
flops in green.
