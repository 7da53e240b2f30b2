r08: routing r06's placement, and the row that blocks it
=======================================================

This run took run r06's placed database (RTL 923f75f, setup met at placement) through the
clock tree, global and detailed routing, fill and GDS, and ran the full sign-off on it. The
ECO stage was run on the routed database afterwards (see the end); the sign-off below is of
the layout before it.

.. image:: r08_routed.png
   :width: 600

Clock tree
----------

The SRAM clock pins are taken off before the tree is built and each is hung on the nearest
register leaf that has room under the fanout limit of eight. At the clock-tree stage the
fourteen SRAM clock pins arrive between 0.166 ns before and 0.148 ns after the mean of the
6,769 register clock pins (2.865 ns at the slow corner, placement parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS (fast)
   * - placement (r06)
     - +0.051 / 0 ns
     - -0.257 ns
   * - clock tree, repair, legalization
     - -0.267 / -56.3 ns
     - -0.102 ns
   * - global route (CUGR, estimated)
     - -10.21 / -15,991 ns
     - -1.237 ns
   * - detailed route (extracted)
     - -15.47 / -25,903 ns
     - -2.124 ns

Why global routing loses ten nanoseconds
----------------------------------------

Row D (T2 and T3, x 20 to 1,594 um, y 943 to 1,062 um) has no free vertical layer over it:
Metal2 and Metal4 are blocked by the SRAMs and Metal5 runs east-west. A net with pins on both
sides of the row must go around one of its ends. On r06's placement 211 nets have pins on both
sides and every pin within the row's x range, with 1,066 of their pins in the Jacobi engine
array, so the placer put engine cells north of the row. The router choices show it:

.. list-table::
   :header-rows: 1

   * - router and adjustments (Metal2, Metal3, Metal4, Metal5)
     - overflow
     - where
   * - FastRoute, 0.65 0.5 0.15 0.15 (r07's placement)
     - 1,853 (1,699 on Metal4)
     - over T2 and T3, at capacity 0
   * - CUGR, 0.65 0.5 0.15 0.15 (r07's placement)
     - 248
     - the east end of row D
   * - CUGR, 0.5 0.4 0.1 0.1 (r07's placement)
     - 103
     - the east end of row D
   * - CUGR, 0.5 0.4 0.1 0.1 (r06's placement)
     - 166
     - the ends of row D

FastRoute does not find the detours and overflows over the macros. CUGR finds them, and the
detoured nets then carry up to 0.64 pF at one driver. The committed flow uses FastRoute and
stops on the overflow, as it must. This run went on with CUGR and overflow allowed on the
command line, to see the rest of the sign-off. The router cleared every marker in 16 minutes.

Sign-off
--------

.. code-block:: text

   PASS  lock design size placement coverage bench corners grid exceptions constrained sdc macros
   PASS  rtl equiv structure parasitics power lvs routing (only their r07 rows failed)
   OPEN  antenna      140 nets ... (ratio 603.94, at most 200.00)
   OPEN  electrical   slew/func/slow_1p08V_125C: 572 pins over; worst ... 12.62 ns (at most 2.507)
                      fanout/func/slow_1p08V_125C: clkbuf_0_u_combiner.input_clk/X 16 (at most 8)
   OPEN  slack        setup/func/slow_1p08V_125C: -13.663 ns, scan_en to ...bank_read[85]/SCE
                      hold/func/slow_1p08V_125C: -1.626 ns; recovery -1.2849 ns; output_setup -0.61555 ns
   OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 1.669 ns (at most 0.5)
                      slew/func/typ_1p20V_25C: 1477.4 ps (at most 150), 31 of 7096 pins over
   OPEN  crossings    1648 crossings with no [[crossing]] entry

The sign-off figures by mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, slow
     - -13.663 ns
     - -1.626 ns
   * - func, typical
     - -7.668 ns
     - -1.285 ns
   * - func, fast
     - -4.173 ns
     - -1.067 ns
   * - scan_shift, slow
     - +5.170 ns
     - -1.626 ns
   * - scan_shift, typical
     - +6.763 ns
     - -1.285 ns
   * - scan_shift, fast
     - +7.713 ns
     - -1.067 ns

Clock latency 3.22 ns and skew 1.99 ns (slow), cell area 1.062 mm2 at 64.6% utilization
(66,515 placed cells without fill), 4.39 m of signal wire with 498,416 vias, no router marker,
and the kit's DRC deck clean. The gate-level bench runs, equivalence, LVS and the routing trace
passed.

Static IR drop, taken again with feed points on the current straps (a separate run with
``--only power,ir``), is 1.47 mV (0.12%) on VDD and 0.76 mV (0.06%) on VSS at 88.9 mW, against
3%. The feed points model a TopMetal2 grid of east-west straps, VDD and VSS alternating, 150 um
from one strap of a rail to the next and 10 um wide, with a point at each crossing of a
TopMetal1 strap of the same net (450 for VDD, 405 for VSS).

The clock misses have the same cause as the timing: the late and slow clock pins (a spare flop
at 4.89 ns against a mean of 3.22 ns, 1.48 ns of slew on an engine register) hang on clock nets
that cross row D. One gated subtree's root drove 16 buffers. The clock-tree stage now adds a
level under any tree net with more than eight loads, which left none on the same placement.

What follows
------------

The placement has to keep the engine array south of row D, or row D needs a route gap between
T2 and T3 like the one in rows B and C. Until then no router setting closes timing here. The
ECO stage (electrical and timing repair, incremental global route, a full detailed route from
the guides, then an antenna round) ran on this database after the sign-off.
