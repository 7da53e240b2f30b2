r07: first pass to GDS and the first full sign-off
==================================================

This run took the frozen RTL (3af2775), placed without timing-driven placement and with the
buffer-tree cells still named like their nets, through the clock tree, global and
detailed routing, the routed-database ECO, fill and GDS, and then ran ``signoff run
signoff/sanya_bfrx.toml`` in both modes. It was meant to find what breaks after placement,
however dirty, and it did.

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
- The clock tree left 2.1 ns of skew before routing and 4.8 ns after it, which sets the setup,
  hold and port-skew misses. The register tree is not yet balanced against the gated branches.
- Slew and capacitance were not repaired after routing, and antenna repair ran once.
- The router's 14 shorts are supply straps against signal wires on Metal4 and Metal5, one of
  which is the LVS short.

Not finished in this run: routing, drc, macros, mutants, goals and record. Next: rebuild from
run r06's placement with the fixed names, balance the tree, repair after routing and repeat
antenna repair until clean.
