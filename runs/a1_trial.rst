A1 trial: metal-only ECO on run r11's final database
=====================================================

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
----------------------------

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
--------------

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
----------------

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
The readout is not tried on a layout of the new A0 yet.
