r44: electrical repair after the SRAM antenna diodes
====================================================

Run r43's flow put an antenna diode beside each SRAM input that logic drives, and sign-off's
electrical check then failed on its A0: 42 SRAM input pins over the slew limit at the slow
corner, 2 at the typical and fast corners, and 3 flop outputs at 305.9 fF against 300 (run
record r43). Run r44 adds the repair. All its runs are ``make`` at OpenROAD's 8 threads in one
build folder on a 15-core machine, from an empty ``build/``.

Rebuild to the antenna stage
----------------------------

``make mend`` then ``make sram_antenna`` at commit bb57a5b's scripts (22:23 to 01:51 UTC). The
antenna stage reads as in run r43: 850 diodes in round 1 (631 nets with new pins), 3 second
diodes and 5 nets for ``repair_antennas`` in round 2, 853 diodes beside SRAM pins in all.

On the antenna stage's extraction the flow reads what sign-off read on r43's layout: for
example ``u_combiner.u_banks.g_bank[2].u_matrix.u_macro/A_ADDR[4]`` at 0.6957 ns against
0.5952 at the slow corner, and ``u_config_sequencer.rx_word[11]$_DFFE_PN0P_/Q`` at 0.31 pF
against 0.30. That flop output and two others (``u_channel_tracker.bank_read[166]`` and
``u_combiner.u_banks.w_write_group[7]``) carry no diode: the antenna stage's routes move wires
beside the nets they change.

Repair, first version: a check that read nothing
------------------------------------------------

The first version of the repair, in the SRAM mend stage, found nothing to repair and passed
its own closing electrical check, on a layout whose extraction held the violations above:

.. code-block:: text

   nets with an antenna diode: 695
   SRAM inputs within 10% of the slew limit: 0
   drivers within 10% of a limit on their net: 0
   slew and capacitance violations after the SRAM mend: 0

``sta::with_output_to_variable`` evaluates its body in its own scope, so each report that named
a variable of the script failed there, was caught, and gave an empty text, which the script read
as no violation. The reports now take their arguments as values, and a report that lacks its
slew or capacitance section stops the stage. The final database of that version was not
signed off.

Repair, second version: a hold miss behind a strong buffer
----------------------------------------------------------

With the reports read, the stage found, on the antenna stage's extraction:

.. code-block:: text

   nets with an antenna diode: 695
   nets with a pin over its slew or capacitance limit: 25
     without a diode: u_config_sequencer.rx_word[11]
     without a diode: u_channel_tracker.bank_read[166]
     without a diode: u_combiner.u_banks.w_write_group[7]
   SRAM inputs within 10% of the slew limit: 76
   drivers within 10% of a limit on their net: 5
   buffers beside SRAM inputs: 76, strong buffers at drivers: 5

Each SRAM input buffer (``sg13g2_buf_2``) drives its pin and the diodes that the antenna stage put
beside that pin (1 to 3 each; a first rule by distance left three bit-mask pins of the feedback
SRAM with none, and was replaced by the antenna stage's own record of each diode's pin). The
farthest buffer stood 59.9 um from its pin after legalization (the distance was taken after
hold repair, so 13 buffers with a delay cell before their pin read 0.0 and are not counted). The stage then repaired setup
(+0.131 ns before, one cell sized) and hold (18 delay cells), routed the changed nets and
extracted, and stopped on hold: 14 endpoints under 0.038 ns, worst
``u_combiner.u_banks.g_bank[2].u_scales.u_macro/A_ADDR[7]`` at -0.086 ns at the fast corner,
and the ``A_ADDR[7]`` pins of seven combiner SRAMs under the target. Their driver,
``w_write_group[7]``, had got a strong buffer, which makes its slow net fast; before routing,
the session still read the flop's net with its old wire, so hold at those pins read as met.
Its setup read +0.160 ns, and two SRAM inputs read 0.61 ns against 0.60
(``A_DIN[58]`` of the combiner's bank 1 and bank 3 matrix SRAMs), which were not within 10% of
the limit before the changed nets were routed again.

Repair, third version: two stages
---------------------------------

The repair is now a stage of its own, SRAM electrical, which adds the buffers, routes and
extracts; the SRAM mend stage then repairs setup and hold on that extraction, and both stop on
any slew or capacitance violation at any corner (specification, section "Closure after
routing"). Its run started at 03:29 UTC. The SRAM electrical stage ended at about 04:00:

.. code-block:: text

   buffers beside SRAM inputs: 76, strong buffers at drivers: 5
   nets with new or moved pins: 127
   antenna round 1: 7 nets over the ratio
   antenna round 2: 0 nets over the ratio
   after the electrical repair: 0 antenna nets, 103 cells added
   slew and capacitance violations at slow, typ, fast: 0

On its own extraction the worst slew is 0.56 ns against 0.60 at the slow corner
(``A_WEN`` of the combiner's bank 2 scales SRAM) and 0.42 ns against 0.48 at the typical corner
(``A_DIN[55]`` of the bank 1 matrix SRAM); the farthest buffer stands 59.9 um from its pin.
Setup reads +0.129 ns and hold -0.080 ns at the fast corner, -0.030 ns at the typical corner and
+0.049 ns at the slow one, which the SRAM mend stage repairs next. The SRAM mend stage was still
running when this record was written.

Not run in r44: a finished layout of the third version, its GDS antenna check, sign-off of A0,
A1's and A2's ECOs on it and their checks, the layout and netlist comparisons, the clock tree
check and the hand-off.
