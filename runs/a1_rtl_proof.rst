A1 RTL proof: what the check pairs, and what stands in
=======================================================

Sign-off's ``rtl`` check passes on A0 and fails on A1, whose engines are A0's cells unchanged.
These runs of the same check, on scratch copies built from run r17's databases, look for the
cause. None of them changes the repository, and the renamed copies are experiments only.

What the two verdicts left
--------------------------

.. list-table::
   :header-rows: 1

   * -
     - A0 on r17
     - A1 on r17
   * - verdict
     - pass, 7 of 7 items
     - open, 5 of 6 items
   * - points not proved (``rtl/points.txt``)
     - 145 undecided, none in the engines' shift registers
     - 274 undecided, 30 unmatched, 7 only in the RTL
   * - last ABC call
     - ``&fraig -x -C 3000``
     - ``&fraig -x -C 100``
   * - registers compared
     - 6,803
     - 6,768

The 30 unmatched registers are ``row_two_shift[0..4]`` and ``scale_shift[3..7]`` of each engine,
and the seven registers "only in the RTL" are ``power_exponent[3]`` of each engine and the
combiner's ``u_multiply.reduced[0..1][66..67]``. Synthesis removes all seven as constants
(``power_exponent`` only ever loads 9, 10 or 11, and those carry-save bits are shifted-in
zeros). In A0 the check accounts for them and in A1 it does not, and the report says that
"every difference comes through those registers".

Runs
----

Each line is ``signoff run signoff/sanya_bfrx_a1.toml --only rtl`` with its own ``--out``, the
layout or RTL given by ``-D``.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - result
   * - A1 final, the flag's flop renamed ``u_config_sequencer.u_sequencer.overrun``
     - A1
     - 30 unmatched, 7 only in the RTL, ``-C 100``
   * - A1 final, the flag's net renamed ``u_config_sequencer.u_sequencer.overrun``
     - A1
     - the same
   * - A1 final, the flag's net renamed ``u_config_sequencer.overrun`` (the name in A1's synthesis)
     - A1
     - the same
   * - A1's own synthesis (``build/sanya_bfrx_a1/synth/synth.v``)
     - A1
     - pass, ``-C 3000``, 139 points on random cycles
   * - A0's synthesis, as a control
     - A0
     - pass, ``-C 3000``
   * - ECO with ``A1_CHANGES=saturation`` on A0's final database
     - A0 with the patch's combiner hunk only
     - pass, ``-C 3000``
   * - ECO with ``A1_CHANGES=overrun`` on A0's final database
     - A0 with the patch's sequencer hunks only
     - pass, ``-C 3000``

The two half ECOs take the same spares as the full one, and the full A1 netlist differs from
A0's in exactly the union of their pin changes (132 and 6 of 138, none shared). So each change
on its own passes against its RTL, and their union fails. The A1 RTL also passes against its
own synthesis, and A1's netlist passes ``equiv`` against that synthesis in every A1 sign-off
run. The names of the flag make no difference, so the pairing does not turn on them, and the
ECO has nothing else to name.

Reading
-------

We found nothing in the netlist, the names or the settings that misstates the design. On the
full A1 netlist the check's last proof runs at a conflict limit of 100 instead of 3,000, and it
does not show the seven RTL registers constant, although it does for each half of the ECO. The row ``sanya_bfrx_a1:rtl`` in
``signoff/pending`` therefore starts with ``tool:``. The project's own stand-in is ``make
compare-netlist`` (``scripts/compare_netlist.py``). It reads A0's and A1's final netlists and
the ECO's report, and passes only if every cell of A0 stands in A1 with the same master and
every pin keeps its net, apart from the 46 nets that the ECO lists as changed. On r17 it
compares 159,572 cells and 202,105 pin connections, and 154 cells touch the listed nets. A copy
of A1 in which one engine register's D input is moved to another register's net must fail, and
does. The engines of A1 are then the cells that A0's ``rtl`` check proved, and the ECO's own
logic is covered by ``equiv`` against A1's synthesis and by the gate-level bench runs.

To repeat the half ECOs (about 12 minutes each, then about 6 minutes for each check)::

    make a1-eco A1_BUILD=build/x/sat A1_CHANGES=saturation
    # RTL: a copy of rtl/ with only the combiner.sv hunk of eco/a1_rtl.patch, and its design
    # description from eco/a1_design.py, in build/x/sat
    signoff run signoff/sanya_bfrx_a1.toml --only rtl -D a1=build/x/sat -D layout=build/x/sat/final --out build/x/so_sat

A passing half reports ``nothing fails under the pending row sanya_bfrx_a1:rtl``, which is the
expected complaint about the row while the full A1 still needs it.
