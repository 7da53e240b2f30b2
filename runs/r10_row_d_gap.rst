r10: a route gap in row D, and register arrays mapped before synthesis
=====================================================================

Run r08 showed that row D (T2 and T3, 1,574 um of SRAM with no upright signal layer over it)
forced 211 nets to go round its ends. This run (flow at commit 7410eb0) changed the floorplan and the synthesis and took
the design from synthesis to the ECO stage. It stopped at the end of the ECO stage (see below),
so it has no final database; what it showed went into run r11.

Floorplan
---------

Three changes, judged at global placement by counting the nets that have pins on both sides of
row D with every pin over one of its SRAMs, and by the distance from their pins to the nearest
opening (a gap or the open east end):

.. list-table::
   :header-rows: 1

   * - placement
     - nets across row D
     - all pins over an SRAM
     - detour to an opening, sum / largest
   * - r06 (no gap, bands 0.28/0.42/0.30, density step 0.10)
     - 344
     - 179
     - no opening west of x = 1,594 um
   * - 150 um gap between T2 and T3
     - 315
     - 203
     - 46,958 / 587 um
   * - gap, bands 0.26/0.52/0.22
     - 221
     - 130
     - 34,418 / 572 um
   * - gap, bands 0.26/0.52/0.22, density step 0.20 (committed)
     - 169
     - 104
     - 23,212 / 435 um
   * - the same with T2 moved 100 um east, a second opening
     - 167
     - 126
     - 28,844 / 420 um

The gap alone did not keep the engines together: at a target density of 0.56 the placer spread
the engine array into the MAC band, which is larger than its own logic needs. A taller engine
band and a denser target kept most of it south of row D. The committed floorplan has the 150 um
gap, band shares 0.26/0.52/0.22 and a target density 0.20 above the cells' share of the rows.
FastRoute then routed the placed design without overflow (1,853 with r07's placement).

The functional SDC now holds ``test_mode`` low, which is its value in mission mode, and sign-off's
functional mode also holds ``scan_en`` low, in a file of its own, while the flow keeps it live so
that shift paths get hold repair.

Synthesis
---------

Sign-off's ``rtl`` check had failed on every earlier final netlist (1,504 registers, 2 outputs and
24 SRAM enables), while ``equiv`` and every gate-level run passed. The cause was in synthesis: the
memory passes inside ``synth`` widened the engines' small register arrays (``opt_mem_widen``,
by four for g, h, v and w, by two for the factors, products and selects), so the flop named
``g[1][0]`` held RTL ``g[4][0]``, and the proof paired the registers wrongly. Mapping the arrays to
flops before the coarse passes keeps one word per element. The netlist has 0.53% fewer cells
(82,973 against 83,413) and the same 6,749 flops.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS (fast)
   * - placement
     - +0.076 / 0 ns
     - -0.257 ns
   * - clock tree, repair, legalization
     - -0.238 / -54.2 ns
     - -0.086 ns
   * - global route (FastRoute, no overflow, 130 diodes)
     - -0.888 / -190.8 ns
     - -0.466 ns
   * - detailed route (extracted, 0 markers)
     - -1.175 / -154.9 ns
     - -0.507 ns

Routed setup was -13.66 ns on r08's placement. The first attempt stopped after detailed routing:
the flow's log check failed on 572 SPEF nodes that the reader could not place (``STA-1652``). The
clock-tree stage splits nets with more than eight loads, and it had named each new net like its
buffer, so the reader took the net's inner nodes (``NAME:84``) for pins of the buffer. The nets
now carry a name of their own.

Sign-off on the routed database (before the ECO) passed ``rtl`` (7 of 7 items; 141 of 23,493
compare points rest on random cycles), ``equiv``, ``structure`` and ``crossings`` (with the new
[[crossing]] entries), and the port-register skew. Clock-pin slew failed: 255.75 ps at the typical
corner against 150 ps, at 20 of 7,112 register clock pins, all of them spare flops. The tree
builder had hung the lone spare flops on upper branch nets (spare_273 on a branch net that spans 500 um with six
buf_16 loads, 467 ps after routing by our own reading).

The ECO stage ran one timing round (setup -1.175 to -0.487 ns before rerouting, 936 hold
buffers) and three antenna rounds (14, 4 and 3 nets left). It then stopped on a Tcl error,
because its script was edited while the stage ran and OpenROAD reads a script as it goes. No
final database was written.
