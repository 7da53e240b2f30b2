r12 to r14: closure trials on the r11 floorplan
==============================================

These runs tried the clock, reset and ECO changes that run r11 called for, one step at a time,
each from the stage that changed. None of them reached the final stage. Their findings went
into run r15, the run of record.

Changes and what they showed
----------------------------

**r12** (commit 0015dcd, r11's placement reused up to global placement).

* The clock gates move to the centre of the registers that they gate. The tree builder places a
  buffer every 200 um instead of every 100 um, with leaf clusters of up to 150 um instead of 60 um.
  Early gated subtrees, leaves and lone sinks then get a buffer or delay cell toward the mean
  arrival. This replaces r11's buffer beside each lone sink, which left those sinks late. At the
  clock tree stage, on placement wires, the register clock pins span 2.392 to 2.818 ns (mean
  2.547 ns), against 2.593 to 3.236 ns (mean 2.898 ns) in r11.
* The placer's strings of small buffers come off the reset, scan-enable and other high-fanout
  nets before their trees are built, and the reset synchronizer moves to the centre of its loads.
  The core reset's recovery went from -0.931 ns (r11, sign-off) to +1.57 ns after detailed
  routing.
* Hold repair no longer takes setup slack. At the ECO's first round it fixed 861 endpoints with
  429 buffers and kept setup at -0.654 ns (estimate), where r11 went from -1.591 to -2.468 ns.
* The routed clock was much slower than its estimate. Our clock check on the detailed route read
  register clock pins from 2.488 to 3.994 ns at the slow corner, with the ``fft_`` input registers
  up to 1.009 ns and the ``dmp_`` output registers up to 1.083 ns after the mean. The worst
  branches zigzag across the macro rows B and C: a level-3 buffer in the combiner band drives a
  level-5 buffer in the engine band, which drives a level-6 buffer back in the combiner band,
  and each of those nets carries 250 to 400 fF of wire.
* The ECO stopped in its first antenna round: the router found no pin access for a wire buffer
  that electrical repair had added in that round (``[ERROR DRT-0073] No access point for
  wire27540/A``, then ``Aborted``).

**r13** (commit 20d4c2c, from synthesis). The spare groups are laid out band by band (287
groups instead of 363), with an A1 cluster of 16 OR2 cells beside the scale output registers
and a spare flop with an AND-OR beside the status sources. The ECO rounds route only the changed
nets and the port nets again.

* Its routed clock was better than r12's: 2.421 to 3.436 ns at the slow corner, and the port
  registers at most 0.497 ns from the mean.
* Routing only the changed nets stopped on the router's own wires at the SRAMs' off-grid pins
  (``[ERROR DRT-1010] Unsupported non-orthogonal wire ... layer Metal2 on net net580``, at
  y = 129.99 um, a row A pin edge), and the round fell back to routing every net.
* The ECO stopped in its first antenna round in the same way as r12 (``No access point for
  wire26906/A``).
* In parallel, the A1 trial on r11's database found that the overrun flag could not be read out
  (runs/a1_trial.rst): with bit 31 of status word 1 a constant 0, synthesis had merged that bit
  with the first-word flag in nine registers. The RTL now drives the bit from a tie cell.

**r14** (commit 759b74c, from synthesis) had the tie cell, and the SRAM pin nets are routed
again with the changed nets. It was stopped at detailed routing, because the floorplan's tie
fanout repair had replaced the tie cell with a copy under another name. Holding the RTL's own
tie cells through that repair fixes it, and r15 holds them only for that command, since a held
cell got no supply connection.

**Band trunk, not adopted.** A trunk from the clock pin to each placement band, through the
free runs of the macro rows, with the tree builder below each band's tap
(``clock_tree_synthesis -clk_nets``), was tried at the clock tree stage on r13's placement. The
builder does not balance gated against free branches in that mode, and the pins spread over
1.26 ns (2.01 to 3.27 ns) even after the trims, against 0.51 ns with the tree over the whole core.
It was not taken further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS after detailed route
     - hold WNS after detailed route
     - recovery after detailed route
     - routed clock pins, slow corner
   * - r11
     - final
     - -1.591 ns
     - -0.588 ns
     - -0.931 ns (sign-off)
     - 2.857 to 4.099 ns
   * - r12
     - ECO, stopped
     - -1.591 ns
     - -0.561 ns
     - +1.573 ns
     - 2.488 to 3.994 ns
   * - r13
     - ECO, stopped
     - -4.581 ns
     - -0.635 ns
     - not read
     - 2.421 to 3.436 ns

r13's setup after detailed routing is set by a hold delay cell that clock tree repair placed on
``u_combiner.u_banks.w_write_slot[1]``, which drives 291 fF of routed wire there (2.2 ns), and by
``sg13g2_buf_1`` cells from placement that drive 300 fF each. The ECO's first round brought it to
-0.557 ns on its estimate.
