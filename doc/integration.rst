Integration notes
=================

sanya-bfrx is delivered as a hard block for flat placement in the chip. This page lists what
the chip needs to know to place it, feed it and time it. Port behaviour is in the interface
description, and the figures quoted here come from the runs listed in ``runs/``.

Hand-off views
--------------

``make handoff`` builds the views below from the final database into
``build/sanya_bfrx/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sanya_bfrx.gds``
   * - abstract
     - ``sanya_bfrx.lef``
   * - timing, one file per corner
     - ``sanya_bfrx_slow.lib``, ``sanya_bfrx_fast.lib``, ``sanya_bfrx_typ.lib``
   * - netlist
     - ``sanya_bfrx.v``
   * - parasitics, one file per corner
     - ``sanya_bfrx_slow.spef``, ``sanya_bfrx_typ.spef``, ``sanya_bfrx_fast.spef``
   * - constraints
     - ``func.sdc``, ``scan_shift.sdc``

Each timing view is written in an OpenROAD session with only its own corner loaded, because
with several corners loaded the fast view takes the slow corner's clock-to-output delays and
hides hold misses at the chip level. The views are written from the functional constraints
without ``set_driving_cell``, which would otherwise add the driver's delay to every arc. They
list VDD and VSS as plain inputs with no capacitance, and the netlist leaves them unconnected.

The parasitics come from the platform's IHP extraction rules, which hold one nominal model.
The slow file scales resistance and capacitance by 1.11 and the fast file by 0.89, which is
the spread that the sign-off extraction uses for this kit.

The constraint files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which
puts each port budget against the mean clock arrival at the block's registers. A chip-level
run without that tool replaces those calls with ``-clock`` and the block's clock latency.

Pins and outline
----------------

The block is a rectangle of 1.6:1. Pins sit on Metal2 (north edge) and Metal3 (west and east
edges):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``fft_``, ``est_``
   * - east
     - ``dmp_``
   * - north, west part
     - ``clk_core``, ``clk_mac``, ``rst_core_n``, ``rst_mac_n``, ``mac_rx_``, ``mac_tx_``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The north-east corner is taken by the codebook and feedback memories, so no pin lies there.

Process-monitor keep-out
------------------------

A square of 70 x 70 um is left free for the chip's process monitor. Its centre lies at 40% of
the die width from the west edge and 55% of its height from the south edge, inside the engine
band, which is the block's densest logic. The block places no cell in it and draws no Metal1
to Metal4 shape in it, power included. Metal5 and TopMetal1 straps cross it without vias. The
chip places the monitor there and may route its connections on Metal1 to Metal4 inside the
square.

Power
-----

The block's supply pins VDD and VSS are its TopMetal1 straps, which run north to south over
the whole die. TopMetal2 is left empty for the chip. The static IR-drop figure is computed
with the block fed only where a chip-level TopMetal2 grid would reach it: straps running east
to west, VDD and VSS alternating, 150 um from one strap of a rail to the next and 10 um wide,
the first VDD strap 37.5 um above the block's south edge, with a via stack at every crossing
of a TopMetal1 strap of the same net. A chip grid with a coarser pitch gives a larger drop
than the figure in ``runs/``. The limit is 3% per rail for the block, and the chip's own drop
down to TopMetal2 comes on top of it.

Clocks and resets
-----------------

``clk_core`` (137.5 MHz) and ``clk_mac`` (100 MHz) are asynchronous to each other, and every
path between them is bounded by ``set_max_delay`` in the block's constraints. Both resets are
asynchronous, active low and synchronized inside the block. ``rst_core_n`` must last at least
40 ns and ``rst_mac_n`` at least 29.1 ns, as derived in the interface description.

Port budgets in functional mode count from the mean clock arrival at the block's registers:
2.9 ns of input delay on the FFT and estimator inputs and on ``dmp_ready``, 3.3 ns of output
delay on the demapper outputs and on ``fft_ready`` and ``est_ready``, and 5.0 ns each way on
the MAC link. In scan shift every port has 10 ns each way. The block assumes an
``sg13g2_buf_4`` driving each input and 20 fF on each output.

Test
----

Scan uses eight chains. Chains 0 to 6 run on ``clk_core`` and chain 7 on ``clk_mac``, and no
chain mixes the clocks. ``test_mode`` high opens every clock gate, bypasses the reset
synchronizers (the reset ports then reach the registers directly) and holds every SRAM
disabled. Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high. The chain lengths are
in the scan run's report (``make sim-scan-shift``).

Scan and reset simulations
--------------------------

Two Icarus runs cover what the sign-off command does not measure. Both use the kit's cell
and SRAM models. Icarus evaluates the flip-flop models in zero time, so a register behind a
clock gate or clock buffer would take data that changed at the same edge. We therefore give
every register output 0.1 ns in a copy of the netlist before simulating it.

The scan shift run (``make sim-scan-shift``) writes the netlist of the placed or final
database and traces each chain from ``scan_in[k]`` through the SCD and Q pins of its
registers to ``scan_out[k]``. The lengths come from that trace. The trace also checks that
every scan register lies on a chain, that every SCE pin is driven by ``scan_en``, and that
chains 0 to 6 run on ``clk_core`` and chain 7 on ``clk_mac``. With ``test_mode`` and
``scan_en`` high and both clocks at 25 MHz, 256 pseudo-random bits and a single one are
shifted through all eight chains at once. From the cycle equal to its length on, each
``scan_out[k]`` must show the sequence bit for bit, with no unknown value.

The four-state reset run (``make sim-reset-x``) starts every register and memory unknown and
drives every input. It asserts both resets for their minimum lengths and then checks
``fft_ready``, ``est_ready``, ``dmp_valid`` and ``scan_out`` at every falling edge of
``clk_core``, and ``mac_rx_ready``, ``mac_tx_valid`` and ``mac_tx_first`` at every falling
edge of ``clk_mac``. ``dmp_data``, ``dmp_scale``, ``dmp_tag`` and ``mac_tx_data`` are checked
while their valid is high. The checks run through 300 idle cycles, a status request, one
estimate and one tone, and then each reset alone at its minimum length. The run covers the
RTL, the synthesized netlist and the scan-stitched netlist.

Each run has a self-test that must fail. ``make sim-scan-shift-selftest`` ties one SCD pin of
chain 0 low in a copy of the netlist. ``make sim-reset-x-selftest`` ties high the reset of a
register that feeds a control output and holds its own value.
