r43: antenna diodes at the SRAM inputs
======================================

Sign-off's antenna check (``check_antennas``) passes release 1.5, but it reads an SRAM only as
its LEF states. The kit's antenna deck, made stricter so that a driver or diode counts only
from the metal that joins it and with the SRAMs' own metal and gates counted (``make
check-antenna-gds``), fails A0's layout rebuilt from release 1.5's commit on one gate:

.. code-block:: text

   FAIL antenna: ratio 221.5 from Ant.b_Metal3 ... in u_channel_tracker.g_bank[2].u_channel.u_macro

Besides it the report lists from 200 to 220 two gates in the channel tracker's ``g_bank[0]``
SRAM (205.6 and 203.0), one in its ``g_bank[2]`` SRAM (203.0) and the flop
``u_jacobi_array.g_engine[0].u_engine.v[3][3]`` (200.2). The failing net, ``net18606`` into ``A_ADDR[1]``, reads 181.6 on
Metal3 in ``check_antennas``: its driver joins it only through Metal4, and the SRAM's own metal
on that gate, the pin's ``ANTENNAMAXAREACAR`` of 39.7 in the LEF, is left out. The sum, 221.2,
is what the GDS holds.

Fix
---

Two stages now follow the mend stage (specification, section "Closure after routing"). The
SRAM antenna stage puts an ``sg13g2_antennanp`` beside each of the 850 SRAM inputs that logic
drives, and beside any tie-off or clock input whose routed ratio plus its own comes within 10%
of the limit, then routes the changed nets again. The SRAM mend stage then repairs the hold
that the diodes took. Run r43 is ``make final`` at OpenROAD's 8 threads on commit b9d84bf's
flow for the stages to mend, and the two new stages at commit 0da3f73's scripts. The antenna
stage's run stopped on the hold check that the mend stage now makes; that check came after its
database and reports were written, so the stage was marked done and the mend stage started
from that database.

.. code-block:: text

   round 1: a diode beside each of the 850 SRAM inputs driven by logic
   nets with new pins: 631
   round 2: 3 SRAM pins within 10% of the ratio: ...g_bank[1].u_channel.u_macro/A_DIN[38] ...
   round 2: 5 nets over check_antennas' ratio: net19740 net19892 net20013 net22482 net22636
   round 3: 0 SRAM pins within 10% of the ratio:
   round 3: 0 nets over check_antennas' ratio:
   farthest diode from its pin: 69.3 um (Manhattan), beside u_combiner.u_banks.g_bank[2].u_matrix.u_macro/A_DIN[0]
   diodes beside SRAM pins: 853, cells added in all: 861

The rows along the SRAM pin edges are full, so legalization moved the diodes up to 69 um from
their pins, and three of them joined their nets only through Metal4: in round 2 ``A_DIN[38]``
of the channel tracker's bank 1 read 307 on Metal3. Round 2 gave each of those pins a second
diode and ``repair_antennas`` five more, and round 3 found nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, fast / slow
     - cells
     - added
   * - mend
     - +0.164 ns
     - +0.041 / +0.168 ns
     - 61,645
     - 0
   * - SRAM antennas
     - +0.131 ns
     - +0.016 / +0.137 ns
     - 62,506
     - 861
   * - SRAM mend
     - +0.166 ns
     - +0.038 / +0.167 ns
     - 62,513
     - 7

The diodes slow the edges at the SRAM pins, and the SRAM's hold time grows with that slew: four
SRAM input pins (0.016 to 0.033 ns) and one scan input (0.036 ns) fell under the 0.038 ns hold
target at the fast corner. The SRAM mend stage put 7 delay cells before them and sized cells on
paths under its 0.15 ns setup margin. Its hold at the fast corner, +0.038 ns, is the target
exactly.

Results
-------

``make check-antenna-gds`` on A0's final GDS (19 min beside the sign-off run):

.. code-block:: text

   NOTE antenna: ratio 200.2 from Ant.b_Metal3 at gate (1792.55, 908.42) in u_jacobi_array.g_engine[0].u_engine.v[3][3]$_DFF_P_ (sg13g2_sdfrbpq_1)
   NOTE antenna: ratio 200.2 from Ant.b_Metal3 at gate (1792.82, 910.02) in u_jacobi_array.g_engine[0].u_engine.v[3][3]$_DFF_P_ (sg13g2_sdfrbpq_1)
   antenna: 2 gates at or over the limit of 200, 0 over 220; 0 items of other rules
   PASS antenna: no gate over 220 and no item of another rule in the strict deck's report (31 categories)

No SRAM gate reads 200 or more. The flop's two gates read as in release 1.5, since no route
near it changed; they stay under 220 and are listed.

Sign-off (``signoff run signoff/sanya_bfrx.toml -j 3``, not ``--release``) fails on A0's slew
and capacitance, a regression against release 1.5:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 753 s
         fail slew/func/slow_1p08V_125C: 42 pins over; worst u_combiner.u_banks.g_bank[2].u_matrix.u_macro/A_ADDR[4] 0.6957 ns (at most 0.5952), ...
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_config_sequencer.rx_word[11]$_DFFE_PN0P_/Q 305.9 fF (at most 300), ...
         fail slew/func/typ_1p20V_25C: 2 pins over; worst u_combiner.u_banks.g_bank[3].u_matrix.u_macro/A_DIN[62] 0.5101 ns (at most 0.476), ...
         fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_combiner.u_banks.g_bank[3].u_matrix.u_macro/A_DIN[62] 0.4109 ns (at most 0.38), ...
         note: antenna diodes count as capacitance, and not as fanout

The diodes load nets that the fix stage had sized for their SRAM pins, and neither new stage
repairs slew or capacitance: the SRAM mend stage repairs setup and hold only. The same items
fail in scan shift. Setup, hold, corners, power, placement, grid, antenna, equivalence and
crossings pass. A1, rebuilt by ``make a1-eco`` on this A0, fails the same way at the slow corner
(41 SRAM pins, worst 0.6974 ns, and the same three flop outputs at up to 306.4 fF), and its
frozen check passes. ``make check-antenna-gds`` on A1's GDS passes with the same two
flop gates at 200.2 listed and no SRAM gate at 200 or over, so A1's routes of the SRAM nets
keep the diodes' protection.

The next step is an electrical repair in the SRAM mend stage, as the fix stage does it: a
strong buffer at each driver over its limit and a buffer beside each SRAM input still over its
slew limit, with the diode kept on the pin's side of the buffer.

Not run or not finished in r43: ``make signoff`` as a whole, the release bars, A0's and A1's
DRC and LVS (still running when this record was written), A2's ECO on this A1 (still running),
its GDS antenna check and sign-off, the mode reports of the new stages, the clock tree check,
the layout comparisons and the hand-off.
