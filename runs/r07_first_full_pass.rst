r07: first pass to GDS and the first full sign-off
==================================================

This run took the RTL at 4e2f318, placed without timing-driven placement and with the
buffer-tree cells still named like their nets, through the clock tree, global and detailed
routing, fill and GDS, and then ran ``signoff run`` in both modes on a copy of the
configuration that points at that build. The ECO stage did not run. Global routing used CUGR
with overflow allowed (335, at the ends of row D), since FastRoute left 1,853. It was meant to
find what breaks after placement, however dirty, and it did.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS (fast)
     - notes
   * - clock tree and repair
     - -1.007 / -205.7 ns
     - -0.075 ns
     - setup skew 2.11 ns between the combiner's bank registers and its datapath gate
   * - detailed route, extracted
     - -24.975 / -19,715 ns
     - -3.543 ns
     - 14 router shorts, 4.77 ns setup skew

The sign-off command's own lines:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:64784: ERROR: Cannot add cell `\_042483__tree_0_0'
                      because a signal with the same name was already created
   FAIL  antenna      123 nets break an antenna rule ... net13298 on Metal3 (ratio 273.26, at most 200.00)
   FAIL  parasitics   1355 of 65025 loaded nets have no or partial parasitics
   FAIL  electrical   slew/func/slow_1p08V_125C: 844 pins over; worst _136580_/B1 18 ns (at most 2.507)
   FAIL  slack        setup/func/slow_1p08V_125C: -28.016 ns ... 5224 of 21781 endpoints miss
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 2.3882 ns (at most 0.5)
   FAIL  lvs          1 shorts: VDD with VSS with net14129
   PASS  lock design bench size placement coverage grid corners constrained exceptions sdc

Diagnosis
---------

- The buffer trees gave each buffer the name of the net it drives. The netlist that the
  sign-off command writes then declares one name twice, so every check that reads it (rtl,
  structure, crossings, equiv, gatesim, power and ir) stopped, and the SPEF reader dropped
  those nets, which is the parasitics failure. Commit 923f75f names the cells apart.
- The 2.1 ns of setup skew at the clock tree is the gating check from a register to its clock
  gate, whose clock pin sits 1.9 ns up the tree. The registers themselves arrived within
  2.67 to 3.27 ns. After routing the skew grew to 4.8 ns because clock and data nets with pins
  on both sides of row D detour around its ends (run r08 gives the figures).
- Slew and capacitance were not repaired after routing, and antenna repair ran once.
- The router's 14 shorts are supply straps against signal wires on Metal4 and Metal5, one of
  which is the LVS short.

The run finished later than this record was first written. The kit's DRC deck passed on the GDS
(density not checked), macros, mutants and goals passed, routing failed on 11 shorts of a
supply strap against a signal wire (Metal5 and Via4), and record failed since runs/signoff.csv
has no row yet. Next: rebuild from run r06's placement with the fixed names, balance the tree,
repair after routing and repeat antenna repair until clean.
