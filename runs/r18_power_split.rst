Run r18: workload power by kind, and a clock tree sized to its loads
=====================================================================

Release 1.0 (run r18) draws 79.49 mW on the workload run at sign-off's typical corner. The
report script ``scripts/power_split.py`` (``make power-split``) splits sign-off's instance table
into five kinds and by unit. A cell is a clock buffer when it sits on the clock network traced
from ``clk_core`` and ``clk_mac`` through buffers, inverters, delay cells and gate clock pins, so
the tree builder's dummy loads and the trim delay cells count as clock buffers. Registers and
clock gates are known by their Liberty groups, SRAMs by their master, and every other cell is
logic. A named cell goes to its unit by name, a clock buffer to the unit of most registers below
it, and any other cell to the unit of the nearest register that it feeds. The kinds must add up
to sign-off's ``power_mw`` within 0.01 mW, and a row whose cell is in no Liberty file, whose
instance is not in the netlist or whose master differs from the netlist's stops the script
(``make power-split-selftest`` shows the first).

.. code-block:: text

   159572 instances, 79.49 mW (sign-off power_mw 79.49 mW)

   kind                   mW   share
   clock buffers       33.12   41.7%
   clock gates          0.06    0.1%
   registers           29.07   36.6%
   logic                8.70   10.9%
   SRAMs                8.53   10.7%

   unit                             clock buffers   clock gates     registers         logic         SRAMs    total
   u_combiner                                6.05          0.04          7.46          5.88          7.44    26.87
   u_config_sequencer                        6.55          0.00          5.28          0.08          0.00    11.90
   u_jacobi_array.engine0                    3.78          0.01          3.92          0.79          0.00     8.50
   u_jacobi_array.engine1                    4.03          0.01          3.52          0.81          0.00     8.37
   u_jacobi_array.engine2                    3.66          0.01          3.56          0.82          0.00     8.05
   spares                                    4.26          0.00          2.01          0.06          0.00     6.32
   u_jacobi_array                            3.71          0.00          2.41          0.10          0.00     6.22
   u_channel_tracker                         0.80          0.01          0.63          0.10          0.59     2.12
   u_precoder_quantizer                      0.22          0.00          0.26          0.01          0.50     0.99
   u_core_reset                              0.06          0.00          0.01          0.00          0.00     0.08
   top ports                                 0.00          0.00          0.00          0.07          0.00     0.07

The clock kind (33.12 mW with the gates' 0.06 mW) equals sign-off's own ``clock_power_mw`` of
33.19 mW. The split in the plan (31.1 mW of tree buffers and 10.5 mW of other logic) counted the
dummy loads and delay cells as logic. Of the clock kind, the 1,503 ``sg13g2_buf_16`` cells take
31.50 mW, 20.09 mW of it their own internal energy and 11.41 mW the switching of the nets they
drive. The spare flops cost 6.3 mW, two thirds of it in their leaves, which spread over the whole
core.

Sizing the tree, measured on r18's wires
----------------------------------------

Before the flow was changed, the buffers of r18's final database were resized in place and the
workload power was computed again with sign-off's typical parasitics and workload activity of
r18, in OpenROAD's power report. This keeps r18's wires, so it estimates the sized tree rather
than measuring a rebuilt one; on r18 unchanged the same session gives 79.487 mW, as sign-off
does. A leaf takes the smallest buffer whose sinks see the leaf slew at the slow corner on r18's
slow extraction, and the buffers above take the smallest of the sizes listed that meet the branch
slew.

.. list-table::
   :header-rows: 1

   * - leaves (slow slew)
     - branches
     - clock buffers
     - registers
     - total
     - latest clock pin, slow
     - worst clock pin slew, typical
   * - r18, ``buf_16``
     - ``buf_16``
     - 33.12 mW
     - 29.07 mW
     - 79.49 mW
     - 2.93 ns
     -
   * - ``buf_16``
     - 0.12 ns, ``buf_4`` to ``buf_16``
     - 27.92 mW
     - 29.05 mW
     - 74.26 mW
     - 3.58 ns
     -
   * - 0.15 ns
     - ``buf_16``
     - 22.54 mW
     - 28.67 mW
     - 68.51 mW
     - 2.96 ns
     -
   * - 0.20 ns
     - ``buf_16``
     - 21.90 mW
     - 28.54 mW
     - 67.74 mW
     - 2.96 ns
     - 0.122 ns
   * - 0.15 ns
     - 0.10 ns, ``buf_8`` or ``buf_16``
     - 18.67 mW
     - 28.67 mW
     - 64.63 mW
     - 3.11 ns
     - 0.093 ns
   * - 0.20 ns
     - 0.10 ns, ``buf_8`` or ``buf_16``
     - 18.03 mW
     - 28.54 mW
     - 63.86 mW
     - 3.10 ns
     - 0.122 ns
   * - 0.15 ns
     - 0.12 ns, ``buf_4`` to ``buf_16``
     - 16.76 mW
     - 28.65 mW
     - 62.70 mW
     - 3.64 ns
     -
   * - 0.20 ns
     - 0.12 ns, ``buf_4`` to ``buf_16``
     - 16.11 mW
     - 28.52 mW
     - 61.92 mW
     - 3.64 ns
     - 0.123 ns
   * - 0.25 ns
     - 0.12 ns, ``buf_4`` to ``buf_16``
     - 15.86 mW
     - 28.48 mW
     - 61.63 mW
     - 3.64 ns
     -

Logic (8.70 mW) and SRAMs (8.53 mW) do not move. With leaves at 0.20 ns, 751 of the 868 leaves
take ``buf_2``, 73 ``buf_4``, 34 ``buf_1`` and 10 ``buf_8``. The registers' own clock-pin power
fell slightly with the slower leaf edges on this library (29.07 to 28.54 mW), so the total keeps
falling as the leaf slew rises. The leaf slew is therefore set by the clock-pin slew limit of
0.150 ns at the typical corner: 0.20 ns at the slow corner gives 0.122 ns there, and 0.25 ns would
come close to the limit. Branches of ``buf_4`` save another 2 mW but make the tree 0.5 ns longer,
over the insertion budget of 3.0 ns, so branches keep ``buf_8`` or ``buf_16``.

Leaves alone leave 67.7 mW, as the plan expected. With the branches the estimate is 63.86 mW,
which is below 64.0 mW by too little to hold once the tree is rebuilt, trimmed and repaired, so
register gating is still needed. The flow now sizes the tree this way after the tree builder
(``CTS_LEAF_SLEW`` 0.20 ns, ``CTS_BRANCH_SLEW`` 0.10 ns) and before the trim that balances it.
The clock stage on r18's placement then reads clk_core arrivals of 2.496 to 2.912 ns at the slow
corner after the trim, against 2.374 to 2.794 ns with the ``buf_16`` tree (spread 0.416 ns
against 0.420 ns), and setup -0.365 ns against -0.308 ns after its repair.

SRAM clock pins
---------------

The SRAM Liberty charges ``A_CLK`` internal power only with ``A_MEN`` high, or with ``A_MEN`` low
while ``A_WEN`` or ``A_REN`` is high (0.31 to 1.94 pJ against 49.6 to 72.6 pJ for an access). With
all three low it is zero. Gating an SRAM's clock would save only its 3.8 fF pin, so that lever is
not taken.
