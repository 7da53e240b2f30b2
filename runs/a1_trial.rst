A1 trials: metal-only ECO on A0 layouts
=======================================

Revision A1 is made as a metal-only ECO on a copy of an A0 layout with ``make a1-eco``
(``flow/eco_a1.tcl``) and judged with ``signoff/sanya_bfrx_a1.toml``. The trial on run r11
mapped the saturation onto the spare groups and found that the overrun flag could not be read
out, which led to the tie cell on bit 31 of status word 1. The trial on run r13 maps the
saturation onto the A1 cluster of spare cells, and the trial on run r15 makes both changes on a
layout that has the cluster and the tie cell.

Run r11, spare groups only
--------------------------

Revision A1 was tried as a metal-only ECO on a copy of run r11's final database, with
``make a1-eco A1_CHANGES=saturation`` (``flow/eco_a1.tcl``). Only the saturation of the LLR
scales could be mapped onto the spares of that database. The overrun flag cannot be read out on
it, for the reason given below, and the ECO stops there when asked for both changes. Sign-off
items of ``signoff/sanya_bfrx_a1.toml`` were run on the result against the RTL with the
saturation change alone (the combiner part of ``eco/a1_rtl.patch``), and equiv once more against
the whole patch. The RTL, its synthesis and the layout of the trial lay under ``build/a1trial/a1``:

.. code-block:: text

   make a1-eco A1_BUILD=build/a1trial/a1 A1_START=build/a1trial/start.odb A1_CHANGES=saturation
   signoff run signoff/sanya_bfrx_a1.toml -D a1=build/a1trial/a1 -D layout=build/a1trial/a1/final \
     --only equiv,frozen,slack,electrical,clocks,antenna

Saturation of the LLR scales
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 scale bits got the nearest spare OR2, or a NOR2 and an INV of one group where that
group stood more than 40 um nearer than the nearest free OR2. The product register keeps its scan
load, and all its other loads (hold delay cells, queue entries and the head register) moved to
the spare's output. Bit 15 of each product would then drive eight spares and a scan input, one
more than the kit's fanout limit of 8, so a spare OR2 with both inputs on bit 15 drives the four
spares farthest from the register.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - groups
   * - ``sg13g2_or2_1``
     - 12
     - 21, 22, 23, 44, 45, 46, 47, 272, 273, 286, 287, 297
   * - ``sg13g2_nor2_1``
     - 6
     - 22, 23, 44, 45, 46, 286
   * - ``sg13g2_inv_1``
     - 6
     - 22, 23, 44, 45, 46, 286

The change takes 24 gates against the limit of 30, and no flop. A mapping with NOR2 and INV
pairs alone would take 34, and the script stops on such a count (seen with 32 before the
bit 15 buffers).

Wire lengths are the centre lines of the routed segments. The product net runs from the register
to the spare and its scan load, the saturated net from the spare to the former loads. Slack is
the worst path through the spare's output, on the wires that the ECO extracted, setup at the slow
corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - bit
     - spare
     - distance
     - product net
     - saturated net
     - setup
     - hold
   * - stream 0, bit 7
     - ``spare_22_or2_1``
     - 27.7 um
     - 61.3 um
     - 48.6 um
     - 3.788 ns
     - 0.385 ns
   * - stream 0, bit 8
     - ``spare_23_or2_1``
     - 41.7 um
     - 46.4 um
     - 129.7 um
     - 3.789 ns
     - 0.159 ns
   * - stream 0, bit 9
     - ``spare_46_or2_1``
     - 69.5 um
     - 92.5 um
     - 248.6 um
     - 3.200 ns
     - 0.223 ns
   * - stream 0, bit 10
     - ``spare_22_nor2_1``, ``spare_22_inv_1``
     - 31.0 um
     - 50.1 um
     - 52.3 um (6.3 um between the two)
     - 3.757 ns
     - 0.352 ns
   * - stream 0, bit 11
     - ``spare_23_nor2_1``, ``spare_23_inv_1``
     - 33.1 um
     - 37.1 um
     - 35.4 um (4.6 um)
     - 3.920 ns
     - 0.194 ns
   * - stream 0, bit 12
     - ``spare_45_or2_1``
     - 48.5 um
     - 85.6 um
     - 294.1 um
     - 3.391 ns
     - 0.267 ns
   * - stream 0, bit 13
     - ``spare_21_or2_1``
     - 43.7 um
     - 67.5 um
     - 338.9 um
     - 4.220 ns
     - 0.250 ns
   * - stream 0, bit 14
     - ``spare_272_or2_1``
     - 75.7 um
     - 95.7 um
     - 196.7 um
     - 4.200 ns
     - 0.178 ns
   * - stream 1, bit 7
     - ``spare_45_nor2_1``, ``spare_45_inv_1``
     - 41.9 um
     - 62.6 um
     - 147.5 um (8.9 um)
     - 3.273 ns
     - 0.176 ns
   * - stream 1, bit 8
     - ``spare_44_or2_1``
     - 30.0 um
     - 47.9 um
     - 312.9 um
     - 4.161 ns
     - 0.216 ns
   * - stream 1, bit 9
     - ``spare_286_or2_1``
     - 37.7 um
     - 94.1 um
     - 284.2 um
     - 3.483 ns
     - 0.234 ns
   * - stream 1, bit 10
     - ``spare_46_nor2_1``, ``spare_46_inv_1``
     - 42.7 um
     - 68.4 um
     - 43.1 um (4.2 um)
     - 3.286 ns
     - 0.224 ns
   * - stream 1, bit 11
     - ``spare_286_nor2_1``, ``spare_286_inv_1``
     - 21.3 um
     - 55.6 um
     - 305.9 um (4.2 um)
     - 3.671 ns
     - 0.271 ns
   * - stream 1, bit 12
     - ``spare_44_nor2_1``, ``spare_44_inv_1``
     - 10.3 um
     - 32.9 um
     - 388.1 um (4.2 um)
     - 3.891 ns
     - 0.256 ns
   * - stream 1, bit 13
     - ``spare_297_or2_1``
     - 54.5 um
     - 81.9 um
     - 454.2 um
     - 3.615 ns
     - 0.322 ns
   * - stream 1, bit 14
     - ``spare_287_or2_1``
     - 103.0 um
     - 151.0 um
     - 80.1 um
     - 3.355 ns
     - 0.184 ns

Bit 15 of stream 0 runs 380.8 um to its spares and to ``spare_273_or2_1``, which stands
67.4 um from the centre of the four far spares and drives them over 230.0 um. Bit 15 of stream 1
runs 455.5 um, and its buffer ``spare_47_or2_1`` stands 144.6 um from its four spares and drives
them over 314.0 um. The two buffers keep 3.200 and 3.273 ns of setup slack. In A0 the two nets
ran 34.6 and 23.5 um to a scan input. The twelve groups' tie nets shrank to 11 to 21 um. The
changed nets hold 6,076 um of wire, against 3,346 um on the same nets in A0, so the change adds
2,729 um. Every changed path keeps at least 3.200 ns of setup slack and 0.159 ns of hold slack,
and none is among the sign-off misses below.

Sign-off items
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - frozen
     - pass, 7 of 7 items; no cell added, removed, resized or moved (159,121 cells, fill
       included), 140 nets rerouted
   * - equiv, against the synthesised saturation RTL
     - pass, 6 of 6 items
   * - rtl, against the saturation RTL
     - pass, 7 of 7 items; 142 of 23,505 compare points rest on 20,000 random cycles (144 in A0)
   * - slack
     - fail, 36 of 39 items, with A0's three misses: setup -1.862 ns (A0 -1.866 ns, ``dmp_ready``
       to ``dmp_tag[1]``), recovery -0.990 ns (A0 -0.931 ns, core reset synchronizer to
       ``spare_270_sdfrbpq_1``), hold -0.0076 ns (A0 -0.0078 ns, a tracker SRAM input)
   * - electrical
     - fail, 11 of 19 items, the same misses as A0 (38 slew and 40 capacitance pins at the slow
       corner, 9 SRAM outputs at the fast corner)
   * - clocks
     - fail, 13 of 16 items, as A0: port skew 0.520 ns (A0 0.521 ns) and the clock pin slew of
       ``spare_70_sdfrbpq_1`` (164.55 ps)
   * - antenna
     - fail, A0's five nets and no new one
   * - equiv, against the synthesised whole patch
     - fail, as it must without the overrun flag: the next states of the eight transmit FIFO
       registers ``memory[0..7][31]`` differ, and ``u_config_sequencer.overrun`` has no partner

The A1 bench runs (``+revision=a1``) pass on the RTL of the whole patch and fail on A0's RTL.

The ECO destroys the wires of the changed nets only, but the router moved 90 nets whose pins did
not change: 59 nets of the clock trees with the roots of every tree, 15 clock gate outputs, 4 clock
delay nets, 3 branches of the scan enable tree and 9 signal nets beside the changes. The recovery
miss grew by 59 ps with them. A run that took the global route guides off every unchanged net,
so that the router could not move them, stopped at 112 Metal1 and Metal2 spacing violations, and
the script does not do that. Holding all other wires needs the changed nets routed in a scratch
session where every other net is special, and their wiring spliced back.

The overrun flag
~~~~~~~~~~~~~~~~

The flag itself maps onto group 202, 29.5 to 42.6 um from the NAND2 of ``sounding_done`` and
``tracking_enable``. Its NOR2 takes that NAND2's output and the existing inverter of
``jobs_running`` (the set term), its OR2 holds the flag, and its flop stores it, two gates and one
flop in all. That flop meets reset recovery with 0.427 ns to spare in the trial's sign-off, and is
not among the 61 spare flops that miss it. The readout is what cannot be mapped. In A0 bit 31 of
status word 1 is a constant 0, and bit 31 of every other transmit word equals the first-word flag
(bit 32), since both are 1 on report headers alone. Synthesis therefore stores the two bits in one
register in each of the eight transmit FIFO entries, and one register on the MAC side drives both
``mac_tx_first`` and ``mac_tx_data[31]``. The A1 synthesis has those nine registers apart from
their partners, and the flag as the tenth. No spare can set bit 31 of status word 1 without raising
the first-word flag with it, and the MAC-side register would need a flop on ``clk_mac``, which no
spare group has.

The fix belongs to A0. With a tie cell instance (``sg13g2_tielo``, ``u_overrun_reserved``)
driving bit 31 of status word 1 in place of the constant, synthesis cannot see the constant and
keeps the nine registers apart. The A0 RTL now has that cell. Its synthesis gives 6,758 flops
against r11's 6,749, exactly the eight FIFO bits ``memory[0..7][32]`` and ``mac_tx_data[31]``,
and 83,463 cells against 82,973. The synthesis of the A1 patch on that RTL differs from it by the
flag register ``u_config_sequencer.overrun`` alone.

A1 then moves the tie cell's loads to the spare flag flop, which the ECO script does when it
finds the cell. That step was run only on a stand-in, a tie cell added in memory to the r11
database with one spare input as its load, which it moved onto the flag. The floorplan stage's
``repair_tie_fanout`` replaces every tie cell by one beside each load, with a generated name, and
run r14's floorplan has lost ``u_overrun_reserved`` that way. Set dont_touch ahead of that
command, the cell stays with its one load (an ``sg13g2_a21o_1`` that forms bit 31 of the
transmit word), as a trial on r14's synthesis showed (1,542 tie cells inserted against 1,543).
The trial on run r15 below tries the readout on a layout of the new A0.

Run r13, saturation on the A1 cluster
-------------------------------------

Run r13 is the first A0 layout with the A1 cluster of the specification (Spare groups): eight
``sg13g2_or2_1`` beside each stream's scale product register, and a flop with an
``sg13g2_a21o_1`` beside the status sources. It has no tie cell on bit 31 yet, so the trial makes
the saturation alone. Its ECO stage stopped with a crash in antenna repair and left no final
database, so the trial starts from its detail-route database, which has the cluster but no fill
and none of the ECO stage's repairs. That database takes the place of A0's final one for the
frozen check. The RTL is run r13's with the combiner part of ``eco/a1_rtl.patch``, synthesized
with ``flow/synth.tcl`` (83,368 cells against 82,973 for run r13's A0). The trial lies under
``build/a1trial2``:

.. code-block:: text

   make a1-eco OPENROAD_THREADS=4 A1_BUILD=build/a1trial2/a1 A1_START=build/a1trial2/a0/final/final.odb \
     A1_CHANGES=saturation
   signoff run signoff/sanya_bfrx_a1.toml -D a0=build/a1trial2/a0 -D a1=build/a1trial2/a1 \
     -D layout=build/a1trial2/a1/final --only equiv,frozen,slack --out build/a1trial2/so

Mapping
~~~~~~~

The script pairs the eight product bits 7 to 14 of a stream with the eight OR2 of that stream's
cluster nearest first, over all 64 pairs. Bit 15 of each product then drives eight spares and
its scan input, one load over the kit's fanout limit. The scan input cannot move to one of the
spares' outputs, because the chain would then shift the OR of two bits. The cluster has no
seventeenth OR2, so one group OR2 a stream buffers bit 15 to the four cluster spares farthest
from the register. Its A input takes bit 15 and its B input stays on the group's tie net, so
that bit 15 drives six pins in all. The groups serve nowhere else.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - where
   * - ``sg13g2_or2_1``
     - 16
     - A1 cluster, ``spare_a1_or2_0`` to ``spare_a1_or2_15``
   * - ``sg13g2_or2_1``
     - 2
     - groups 137 and 165, the bit 15 buffers

The change takes 18 gates against the limit of 30, and no flop. Against the r11 trial it saves
six gates, since no bit needs a NOR2 and an INV pair.

Wire lengths and slack are counted as in the r11 trial, setup at the slow corner and hold at the
fast corner on the wires that the ECO extracted.

.. list-table::
   :header-rows: 1

   * - bit
     - spare
     - distance
     - product net
     - saturated net
     - setup
     - hold
   * - stream 0, bit 7
     - ``spare_a1_or2_5``
     - 33.8 um
     - 57.7 um
     - 110.5 um
     - 4.656 ns
     - 0.136 ns
   * - stream 0, bit 8
     - ``spare_a1_or2_3``
     - 95.6 um
     - 136.3 um
     - 173.4 um
     - 5.022 ns
     - 0.206 ns
   * - stream 0, bit 9
     - ``spare_a1_or2_6``
     - 28.7 um
     - 57.1 um
     - 117.5 um
     - 4.731 ns
     - 0.140 ns
   * - stream 0, bit 10
     - ``spare_a1_or2_4``
     - 4.8 um
     - 33.3 um
     - 128.1 um
     - 4.309 ns
     - 0.141 ns
   * - stream 0, bit 11
     - ``spare_a1_or2_7``
     - 26.5 um
     - 51.7 um
     - 184.0 um
     - 4.613 ns
     - 0.148 ns
   * - stream 0, bit 12
     - ``spare_a1_or2_1``
     - 79.6 um
     - 100.9 um
     - 329.2 um
     - 4.704 ns
     - 0.256 ns
   * - stream 0, bit 13
     - ``spare_a1_or2_0``
     - 48.0 um
     - 65.2 um
     - 273.9 um
     - 4.971 ns
     - 0.156 ns
   * - stream 0, bit 14
     - ``spare_a1_or2_2``
     - 3.8 um
     - 19.5 um
     - 174.9 um
     - 4.912 ns
     - 0.165 ns
   * - stream 1, bit 7
     - ``spare_a1_or2_13``
     - 63.2 um
     - 90.3 um
     - 165.4 um
     - 4.470 ns
     - 0.225 ns
   * - stream 1, bit 8
     - ``spare_a1_or2_8``
     - 119.8 um
     - 157.0 um
     - 148.1 um
     - 4.895 ns
     - 0.195 ns
   * - stream 1, bit 9
     - ``spare_a1_or2_14``
     - 30.1 um
     - 49.9 um
     - 113.9 um
     - 4.553 ns
     - 0.134 ns
   * - stream 1, bit 10
     - ``spare_a1_or2_15``
     - 11.1 um
     - 58.9 um
     - 182.9 um
     - 4.671 ns
     - 0.181 ns
   * - stream 1, bit 11
     - ``spare_a1_or2_11``
     - 134.9 um
     - 165.7 um
     - 268.1 um
     - 4.746 ns
     - 0.237 ns
   * - stream 1, bit 12
     - ``spare_a1_or2_9``
     - 170.6 um
     - 192.8 um
     - 278.4 um
     - 4.793 ns
     - 0.286 ns
   * - stream 1, bit 13
     - ``spare_a1_or2_12``
     - 121.0 um
     - 145.6 um
     - 259.9 um
     - 4.736 ns
     - 0.215 ns
   * - stream 1, bit 14
     - ``spare_a1_or2_10``
     - 139.2 um
     - 162.4 um
     - 236.8 um
     - 4.786 ns
     - 0.260 ns

Stream 1's registers for bits 7 to 14 spread over 310 um from west to east, and its cluster
stands at their centre, so four of its bits run 120 to 171 um to their spare. Stream 0's lie
within 96 um of theirs. Bit 15 of stream 0 runs 142.3 um (10.2 um in A0) to its scan input, four
cluster spares and ``spare_137_or2_1``, which drives the other four over 75.6 um. Bit 15 of
stream 1 runs 287.2 um (18.4 um in A0), and ``spare_165_or2_1`` drives its four over 46.2 um. The
two buffers keep 4.309 and 4.470 ns of setup slack and 0.311 and 0.320 ns of hold slack. The
changed nets hold 5,271 um of wire, against 3,214 um on the same nets in A0, so the change adds
2,058 um. Every changed path keeps at least 4.309 ns of setup slack and 0.134 ns of hold slack.
In sign-off's timing the 58 queue registers that the saturated nets feed keep at least 5.046 ns
of setup slack and 0.185 ns of hold slack.

Routing
~~~~~~~

The script now routes the port nets and the SRAM pin nets again with the changed nets, as the A0
ECO stage does, since reading back the router's own off-grid wires at those pins stopped that
stage in run r13 (DRT-1010). The router took 12 minutes on four threads for 40 changed nets and 3,807
nets routed again, and ended with no violation. Sign-off's frozen check counts 1,709 nets whose
wires changed.

Sign-off items
~~~~~~~~~~~~~~

The slack and electrical items were also run on run r13's detail-route database itself, as A0,
with the same configuration (``--out build/a1trial2/so_a0`` and ``so_el_a0``).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - frozen
     - pass, 7 of 7 items; no cell added, removed, resized or moved (65,185 cells, no fill)
   * - equiv, against the synthesized saturation RTL
     - pass, 6 of 6 items
   * - slack
     - fail, 32 of 39 items, the same seven items that A0's detail-route database misses:
       setup -4.642 ns at the slow corner (A0 -4.625 ns) with 147 endpoints (A0 144), and hold
       at every corner of both modes, at the fast corner -0.218 ns (A0 -0.217 ns) with 68
       endpoints (A0 66)
   * - electrical
     - fail, 11 of 19 items, as A0: 62 slew pins over at the slow corner (A0 62) and capacitance
       pins over at each corner, 47, 30 and 18 (A0 46, 30 and 17). Fanout passes, and no changed
       net is among the misses

Eleven endpoints miss that A0 meets, five at slow-corner setup by at most 18 ps (tracker
registers behind the SRAM outputs) and six at fast-corner hold by at most 3 ps. None lies on a
changed path. Since no cell changed, they follow from the 1,709 nets whose wires the router
moved. The largest losses lie on SRAM pins, 74 ps of setup on an address input and 42 ps of hold
on a data input, both already misses in A0.

Run r15, both changes
---------------------

Run r15 has the A1 cluster and the tie cell ``u_config_sequencer.u_overrun_reserved`` on bit 31
of status word 1. The tie cell's one load is the ``sg13g2_a21o_1`` that forms bit 31 of the
transmit word. The trial makes both changes first on run r15's detail-route database, while its ECO
stage still ran, and then on its final database. The RTL is the committed RTL with the whole
``eco/a1_rtl.patch``, which applies without offset or fuzz. Verilator's lint (``-Wall``, the
kit's cell and SRAM models) reports the same warnings on it as on A0, except that bit 15 of each
scale product is now read. Its synthesis has 83,421 cells and 6,759 flops against run r15's
83,463 and 6,758, the one more flop being the flag ``u_config_sequencer.overrun``. The trial
lies under ``build/a1trial3``:

.. code-block:: text

   make a1-rtl a1-synth A1_BUILD=build/a1trial3/a1
   make a1-eco OPENROAD_THREADS=4 A1_BUILD=build/a1trial3/dr A1_START=build/a1trial3/a0dr/final/final.odb
   signoff run signoff/sanya_bfrx_a1.toml -D a0=build/a1trial3/a0dr -D a1=build/a1trial3/a1 \
     -D layout=build/a1trial3/dr/final --only equiv,frozen,rtl,slack,bench,design --out build/a1trial3/so_dr

Mapping
~~~~~~~

The saturation maps as on run r13, with groups 137 and 164 giving the bit 15 buffers. The flag
is the cluster's flop ``spare_a1_sdfrbpq_0``, and ``spare_a1_a21o_0`` forms its next state
with A1 on ``slot_start``, A2 on ``jobs_running`` and B1 on the flag. The layout has lost
the kept name of ``slot_start``, so the script takes the inverter output after the NAND2 of
``sounding_done`` and ``tracking_enable`` (net ``_018559_``). The tie cell's load moves to the
flag's net, which keeps its scan link. The tie cell stays with its output open, and its net is
removed.

.. list-table::
   :header-rows: 1

   * - change
     - kind
     - cells
     - where
   * - saturation
     - ``sg13g2_or2_1``
     - 16
     - A1 cluster, ``spare_a1_or2_0`` to ``spare_a1_or2_15``
   * - saturation
     - ``sg13g2_or2_1``
     - 2
     - groups 137 and 164, the bit 15 buffers
   * - overrun
     - ``sg13g2_a21o_1``
     - 1
     - A1 cluster, ``spare_a1_a21o_0``
   * - overrun
     - ``sg13g2_sdfrbpq_1``
     - 1
     - A1 cluster, ``spare_a1_sdfrbpq_0``

The saturation takes 18 gates against the limit of 30 and no flop, the overrun flag one gate and
one flop against 30 and 1. Distances, wires and slack below are counted as for run r13.

.. list-table::
   :header-rows: 1

   * - bit
     - spare
     - distance
     - product net
     - saturated net
     - setup
     - hold
   * - stream 0, bit 7
     - ``spare_a1_or2_0``
     - 14.3 um
     - 45.7 um
     - 70.3 um
     - 4.579 ns
     - 0.168 ns
   * - stream 0, bit 8
     - ``spare_a1_or2_5``
     - 60.5 um
     - 111.0 um
     - 121.1 um
     - 4.530 ns
     - 0.205 ns
   * - stream 0, bit 9
     - ``spare_a1_or2_4``
     - 3.8 um
     - 42.8 um
     - 64.1 um
     - 4.510 ns
     - 0.173 ns
   * - stream 0, bit 10
     - ``spare_a1_or2_6``
     - 53.1 um
     - 77.3 um
     - 106.0 um
     - 4.582 ns
     - 0.191 ns
   * - stream 0, bit 11
     - ``spare_a1_or2_3``
     - 3.9 um
     - 21.8 um
     - 169.4 um
     - 4.837 ns
     - 0.210 ns
   * - stream 0, bit 12
     - ``spare_a1_or2_7``
     - 42.4 um
     - 62.1 um
     - 112.1 um
     - 4.321 ns
     - 0.219 ns
   * - stream 0, bit 13
     - ``spare_a1_or2_1``
     - 44.7 um
     - 62.9 um
     - 184.5 um
     - 4.682 ns
     - 0.223 ns
   * - stream 0, bit 14
     - ``spare_a1_or2_2``
     - 69.1 um
     - 71.4 um
     - 186.0 um
     - 4.828 ns
     - 0.210 ns
   * - stream 1, bit 7
     - ``spare_a1_or2_11``
     - 75.3 um
     - 131.6 um
     - 185.6 um
     - 4.552 ns
     - 0.259 ns
   * - stream 1, bit 8
     - ``spare_a1_or2_12``
     - 47.6 um
     - 69.9 um
     - 160.3 um
     - 4.319 ns
     - 0.181 ns
   * - stream 1, bit 9
     - ``spare_a1_or2_13``
     - 30.1 um
     - 73.4 um
     - 143.1 um
     - 4.372 ns
     - 0.164 ns
   * - stream 1, bit 10
     - ``spare_a1_or2_8``
     - 3.8 um
     - 44.0 um
     - 203.3 um
     - 4.373 ns
     - 0.208 ns
   * - stream 1, bit 11
     - ``spare_a1_or2_14``
     - 27.2 um
     - 47.3 um
     - 220.7 um
     - 4.492 ns
     - 0.211 ns
   * - stream 1, bit 12
     - ``spare_a1_or2_15``
     - 11.4 um
     - 49.6 um
     - 278.6 um
     - 4.394 ns
     - 0.230 ns
   * - stream 1, bit 13
     - ``spare_a1_or2_10``
     - 63.5 um
     - 88.4 um
     - 274.1 um
     - 4.633 ns
     - 0.261 ns
   * - stream 1, bit 14
     - ``spare_a1_or2_9``
     - 15.4 um
     - 59.9 um
     - 243.6 um
     - 4.651 ns
     - 0.229 ns

Bit 15 of stream 0 runs 123.4 um (13.1 um in A0) and ``spare_137_or2_1`` drives its four far
spares over 51.0 um. Bit 15 of stream 1 runs 240.5 um (39.2 um in A0) and ``spare_164_or2_1``
drives its four over 30.4 um. The buffers keep 4.321 and 4.319 ns of setup slack and 0.311 and
0.331 ns of hold slack.

.. list-table::
   :header-rows: 1

   * - overrun net
     - wire
     - A0 wire
     - setup
     - hold
   * - ``slot_start`` (``_018559_``)
     - 83.0 um
     - 15.6 um
     - 5.335 ns
     - 0.177 ns
   * - ``jobs_running``
     - 385.5 um
     - 372.1 um
     - 2.462 ns
     - 0.129 ns
   * - flag, ``spare_a1_sdfrbpq_0_scan_q``
     - 170.9 um
     - 9.7 um
     - 5.997 ns
     - 0.219 ns
   * - next state, ``a1_overrun_next``
     - 9.5 um
     - none
     - 5.335 ns
     - 0.277 ns

The slack of a net is the worst over all its loads. The flag now runs to its scan successor,
the AND-OR and the transmit word's AND-OR, 75 um west and 75 um north of the flop. The tie net
held 1.9 um. The changed nets hold 4,902 um of wire against 3,448 um on the same nets in A0, so
the two changes add 1,454 um. The router took 12 minutes on four threads for 45 changed nets and
3,824 nets routed again, with no violation left.

Every path through a spare's output keeps at least 4.319 ns of setup slack and 0.164 ns of hold
slack. One changed path misses. Bit 8 of stream 1 keeps its scan input on the product net, and
the A1 wire to it is shorter than A0's, which ran past the queue entries first. OpenROAD gives
-0.199 ns of hold at the fast corner on that scan input, sign-off -0.062 ns (A0 -0.018 ns, a miss
before the A0 ECO stage already) and -0.029 ns at the slow corner (A0 +0.065 ns). A metal-only
change cannot add the delay cell that the A0 ECO stage would. A spare gate used as a buffer in
that scan link would give the delay, and the script does not do that yet. On the final database
below, where the A0 ECO stage has mended that path, it passes.

Sign-off items
~~~~~~~~~~~~~~

The slack item was also run on run r15's detail-route database itself, as A0
(``--out build/a1trial3/so_dev_a0``).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - design
     - pass, 14 of 14 items
   * - bench, the A1 runs with ``+revision=a1`` on the A1 RTL
     - pass, 14 of 14 items, among them the scales and overrun cases
   * - equiv, against the synthesized A1 RTL
     - pass, 6 of 6 items
   * - frozen
     - pass, 7 of 7 items; no cell added, removed, resized or moved (65,110 cells, no fill),
       1,754 nets with changed wires
   * - rtl, against the A1 RTL
     - pass, 7 of 7 items; 141 of 23,508 compare points rest on 20,000 random cycles
   * - slack
     - fail, 32 of 39 items, the same seven items that A0's detail-route database misses:
       setup -2.281 ns at the slow corner (A0 -2.256 ns) with 199 endpoints (A0 187), and hold
       at every corner of both modes, at the fast corner -0.092 ns (A0 -0.080 ns) with 63
       endpoints (A0 52)

Of the endpoints that miss where A0 meets, the twelve at slow-corner setup, by at most 56 ps,
all start at the port ``dmp_ready``, whose net the ECO routes again. Five miss at slow-corner
hold, by at most 29 ps, among them the scan input of stream 1's bit 8 above, and eleven at
fast-corner hold, by at most 11 ps, on tracker SRAM inputs and scan inputs beside the rerouted
nets.

On the final database
~~~~~~~~~~~~~~~~~~~~~

Run r15's final database came out while the trial ran, and the same ECO was run on it, with the
A0 slack item on the final database for comparison (``--out build/a1trial3/so_a0``):

.. code-block:: text

   make a1-eco OPENROAD_THREADS=4 A1_BUILD=build/a1trial3/a1 A1_START=build/r15/final/final.odb
   signoff run signoff/sanya_bfrx_a1.toml -D a0=build/r15 -D a1=build/a1trial3/a1 \
     -D layout=build/a1trial3/a1/final --only equiv,frozen,rtl,slack,bench,design --out build/a1trial3/so

The script takes the same spares as on the detail-route database, 18 gates for the saturation
and one gate and one flop for the overrun flag, and the router ends with no violation after
12 minutes. The wires differ by a few micrometres on most nets. Bit 15 runs 123.4 and 233.8 um
(13.1 and 39.2 um in A0), the buffers drive 50.1 and 30.4 um, and the flag's net runs 173.7 um.
The changed nets hold 4,960 um of wire against 3,469 um in A0, so the two changes add 1,491 um.

Every path through a spare's output keeps at least 4.271 ns of setup slack at the slow corner
and 0.168 ns of hold slack at the fast corner. Over all loads of every changed net, scan inputs
included, hold keeps at least 0.077 ns (the scan input on bit 9 of stream 0). The scan input of
stream 1's bit 8, which missed hold on the detail-route database, keeps 0.328 ns at the fast
corner in sign-off (A0 0.234 ns here, and -0.018 ns before the A0 ECO stage). The worst setup over a
changed net's loads is 2.436 ns, on an A0 load of ``jobs_running``. The overrun paths keep
5.372 ns into the flag and 5.985 ns out of it.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - design
     - pass, 14 of 14 items
   * - bench, the A1 runs with ``+revision=a1`` on the A1 RTL
     - pass, 14 of 14 items
   * - equiv, against the synthesized A1 RTL
     - pass, 6 of 6 items
   * - frozen
     - pass, 7 of 7 items; no cell added, removed, resized or moved (160,166 cells, fill
       included), 1,793 nets with changed wires
   * - rtl, against the A1 RTL
     - pass, 7 of 7 items; 141 of 23,508 compare points rest on 20,000 random cycles
   * - slack
     - fail, 32 of 39 items, the same seven items that run r15's A0 misses: setup -0.410 ns at
       the slow corner (A0 -0.409 ns) with 11 endpoints (A0 11), hold at the fast corner
       -0.022 ns (A0 -0.023 ns) with 12 endpoints (A0 12)

Three endpoints miss at some corner where A0 meets them, two tracker SRAM data inputs and one
spare flop's scan input, each by less than 1 ps. None lies on a changed path.

Build of record on run r15
--------------------------

``make a1-eco`` at commit 58d90d8 builds A1 from run r15's final database into
``build/sanya_bfrx_a1``, and the steps of ``make signoff`` judge it. The first build of that
day moved ``hold25881``, a hold delay cell between ``u_combiner.scale_product_1[8]`` and the
next register's scan input, onto the saturating OR2 with the functional loads. The project's
scan-shift check found it (``FAIL chain 0 ends after 716 registers:
u_combiner.scale_product_1[8]$_DFF_P_ reaches neither a scan input nor scan_out[0]``), since
shifting would have ORed bit 15 into the chain. The script now keeps every buffer or delay
cell that leads only to a scan input on the register's output, and stops on one that drives
both kinds. The second build passes the scan shift on all eight chains.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - spares
     - saturation 18 ``sg13g2_or2_1`` (16 of the cluster, two group OR2 cells as bit-15 buffers),
       0 flops; overrun flag 1 ``sg13g2_a21o_1`` and 1 ``sg13g2_sdfrbpq_1``
   * - cell check
     - 160,166 cells compared with A0, no difference
   * - nets
     - 45 changed, 9,900 um of wire on them against 6,936 um on the same nets in A0; the changed,
       port and SRAM pin nets (3,824) routed again
   * - changed paths
     - setup at least 4.247 ns (slow), hold at least 0.078 ns (fast)
   * - layout comparison
     - passes: placements identical, Metal1 to Metal5 and Via1 to Via4 changed; the copy with one
       cell moved fails
   * - own checks
     - scan shift (8 chains) and its self-test, four-state reset and floorplan pass; the clock
       tree check fails as on A0

Builds on run r23 (release 1.1)
-------------------------------

``make a1-eco`` on run r23's final database, at four versions of ``flow/eco_a1.tcl``. Each
build starts from the same A0 database, which it only reads; the second to fourth ran in
scratch checkouts beside r23's A0 build, with r23's A1 synthesis.

.. list-table::
   :header-rows: 1

   * - build (commit)
     - what the ECO did with a hold delay chain that feeds both a scan link and functional loads
     - result
   * - 1 (08cd566, in r23's ``make signoff``)
     - moved the chain onto the saturation OR2 with the functional loads
     - chain 0 of the scan shift run stops after 361 registers at
       ``u_combiner.scale_product_0[7]``, and the floorplan check fails; sign-off of A1 passes
       30 checks, failing only ``record``
   * - 2 (working copy)
     - the scan link kept the whole chain; the OR2 read the product bit at the chain's end and
       bit 15 straight from its register
     - the ECO's fast-corner hold estimate over the changed nets reads -0.202 ns at worst
       (``a1_scale_byte_0_1``): bit 15 reaches the queue registers with no delay
   * - 3 (working copy)
     - the chain split: the scan link behind its first delay cell, the functional loads behind
       the rest, after the OR2
     - functional nets +0.104 ns at worst, but the scan links -0.132 ns
       (``u_combiner.u_queue.entry[205]``), -0.037 and -0.004 ns: one delay cell is too little
       for either side
   * - 4 (0ada21e)
     - as build 2, with bit 15 reaching those OR2 through two spare groups in series (OR2 as a
       buffer, INV, NOR2 as an inverter in each; ``A1_HOLD_GROUPS``)
     - hold estimate +0.090 ns at worst, setup +1.563 ns; scan shift (8 chains) and floorplan
       check pass; sign-off fails ``antenna`` alone: ``_000063_``, an engine register's D net
       that the router's repair passes moved, at 516 on Metal3 (limit 200)
   * - 5 (668129e)
     - as build 4, with up to three rounds that give nets over the antenna ratio jumpers in
       their global routes and route them again (``A1_ANTENNA_ROUNDS``)
     - round 1 finds ``_000063_``, round 2 finds none; ``signoff run
       signoff/sanya_bfrx_a1.toml --record`` says ``SIGNOFF PASS sanya_bfrx_a1: 29 passed; not
       applicable: lock, rebuilt, levels, faults, record`` (the scratch checkout has no lock to
       compare), and its 17 figures are A1's rows of ``runs/signoff.csv``

Three bits of stream 0 (7, 8 and 9) sit behind such chains on r23; every other product bit has
its functional delay pair alone on the register's output, which moves behind the OR2 as before.
Build 5 in figures:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - spares
     - saturation 23 gates (19 ``sg13g2_or2_1``, 2 ``sg13g2_inv_1``, 2 ``sg13g2_nor2_1``) of 30,
       no flop; overrun flag 1 ``sg13g2_a21o_1`` and 1 ``sg13g2_sdfrbpq_1``
   * - cell check
     - 161,363 cells compared with A0, no difference
   * - nets
     - 51 changed, 3,633 um of wire on them against 1,503 um on the same nets in A0; the
       changed, port and SRAM pin nets (3,798) routed again; one antenna round
   * - changed paths (the ECO's own estimate)
     - setup at least 1.563 ns (slow), hold at least 0.090 ns (fast)
   * - sign-off
     - setup +0.057 ns, hold +0.061 ns, power 58.54 mW; every check passes
   * - netlist comparison
     - passes: 161,363 cells and 194,847 pin connections of A0, every difference on the 52 nets
       that the ECO lists; the copy with one engine connection moved fails
   * - layout comparison
     - passes; the copy with one cell moved fails
   * - own checks
     - scan shift (8 chains) and floorplan pass
