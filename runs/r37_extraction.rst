r37: the ECO and fix stages on a true extraction, and the gap to sign-off
=========================================================================

Release 1.3 (run r36) added 574 ECO, 154 fix and 4 mend cells after detailed routing, upsized
840 clock leaves in the fix stage, and its flow read setup +0.022 ns on the final layout where
sign-off read +0.321 ns. Run r37 is a set of trials on r36's own databases that found three
causes in the flow and one in the tree stage. Each trial ran on a copy of r36's build, with
OpenROAD at 8 threads unless noted.

Extraction in one session
-------------------------

``extract_routed_parasitics`` extracts once and then scales the capacitance for each corner with
``adjust_rc``. OpenRCX applies that factor as a ratio to the factor set last in the session, and
a new extraction does not reset it. The first call of a session ends with the fast corner's 0.88
set, so every later call scales all corners by 1/0.88 more. The ECO stage called it three times
(start, second timing round, report), and the fix stage read the third call's files.

We extracted r36's detailed-route database three times in one session with release 1.3's
procedure (``scripts/check_extraction.tcl``, ``CHECK_CALLS=3``, with ``flow/backend.tcl`` of
commit dd54a04), and compared the files with ``scripts/compare_parasitics.py``. The first call
equals the detailed-route stage's own SPEF net for net; the second and third equal each other:

.. list-table::
   :header-rows: 1

   * - corner
     - first call: setup / hold (ns)
     - second call: setup / hold (ns)
     - capacitance, second against first
   * - slow
     - -0.690 / +0.067
     - -1.229 / +0.066
     - 1.1364 on all 61,773 nets
   * - typical
     - +1.723 / +0.041
     - +1.565 / +0.041
     - 1.1364
   * - fast
     - +2.647 / -0.060
     - +2.559 / -0.050
     - 1.1364

At the slow corner ``clk_core``'s root net went from 278.07 fF to 315.99 fF, and net
``_000385_`` from 21.41 fF to 24.33 fF. This is the ECO stage's -0.467 ns against
``make modes``' +0.005 ns on one database (run record r35): ``make modes`` extracts once per
session.

The procedure now sets the factor back to 1.0 before it returns, and stops unless a sample of
308 nets holds the extracted capacitance times each corner's factor, and 1.0 at the end.
``make check-extraction`` extracts twice in one session and compares the SPEF files; on r36's
detailed-route database both calls wrote the same files at all three corners::

   call 2 slow: setup -0.690 ns, hold 0.067 ns
   PASS extraction: both extractions wrote the same SPEF at slow, typ and fast

Its self-test runs release 1.3's procedure (the reset and its check removed) and must stop::

   net _000400_: ground capacitance 1.2727 of the extracted value, not 1.1200
   Error: check_extraction.tcl, 17 extraction at corner slow: 308 of 308 sampled nets scaled wrongly
   PASS selftest: the procedure without the reset stops on its second extraction

The 0.30 ns between the flow and sign-off
-----------------------------------------

We timed sign-off's worst setup path, which is also the flow's
(``u_jacobi_array.g_engine[1].u_engine.cordic_magnitude[21]``), on r36's final layout, changing
one part of the session at a time (``scripts/setup_gap.sh``, outputs of each step kept with the
run). Slack at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - session
     - corners
     - cell views
     - SPEF
     - constraints read as
     - slack
   * - the flow's
     - 3
     - kit (0.1.4)
     - flow
     - flow
     - +0.0218
   * - one corner
     - 1
     - kit
     - flow
     - flow
     - +0.0218
   * - sign-off's SPEF
     - 3
     - kit
     - sign-off
     - flow
     - +0.0218
   * - sign-off's reading of the SDC
     - 3
     - kit
     - flow
     - sign-off
     - +0.0218
   * - kit views, capacitance ranges cut to nominal
     - 3
     - kit, nominal
     - flow
     - flow
     - +0.3214
   * - sign-off's views
     - 3
     - platform (0.1.3)
     - flow
     - flow
     - +0.3213
   * - all as sign-off
     - 1
     - platform
     - sign-off
     - sign-off
     - +0.3213

The whole gap is the standard-cell Liberty. The flow read the kit's views (revision 0.1.4),
which give each input pin a capacitance range (``sg13g2_buf_1`` A: 1.960 to 2.290 fF around
2.150), and OpenSTA takes the upper end on late paths and the lower on early ones. Sign-off reads
the platform's views (revision 0.1.3), whose ranges are a single value. The number of corners,
the SPEF (equal net for net once its ``C_UNIT`` of 1.12 is counted) and the reading of the
constraints change nothing. On this path the data arrival takes 0.286 ns of the gap, the two
clock latencies 0.058 ns, and the larger early and late spread gives the flow 0.047 ns more
reconvergence credit. Over sign-off's worst 200 endpoints the flow read setup 0.236 ns worse on
average and fast-corner hold 0.028 ns worse (+0.0066 against +0.0403 ns at the worst).

From the tree stage on, the flow now reads sign-off's views, so its margins are real margins
against sign-off. The ECO and fix stages repair setup to 0.15 ns, sign-off's 0.117 ns target and
0.03 ns for their own routes, and put delay cells before pins under 0.04 ns of hold; the mend
stage stops on any pin under sign-off's 0.038 ns. Synthesis and placement keep the kit's views.

Leaves
------

On r36's detailed routes, extracted, with sign-off's views, 727 of the 1,186 leaf nets had a
sink over the fix stage's 0.22 ns at the slow corner, and 639 over sign-off's 150 ps at the
typical corner (worst 247 ps). The true extraction still calls for far more than 100 leaf
upsizes, so the leaves are now sized at the tree stage, on the global routes, before the
balance. Per leaf, the extraction read the sink slew 1.031 times the tree stage's global-route
estimate (median; 0.935 at the 10th percentile, 1.121 at the 90th), so the tree stage sizes for
0.19 ns.

r36's ``clk_core`` spread at the slow corner, by stage (``scripts/check_clock_tree.tcl`` on each
of r36's stage databases, with the kit's views as r36's flow timed): 0.305 ns at the tree stage on global routes, 0.476 ns after detailed routing,
0.484 ns after the ECO, 0.590 ns after the fix stage's 840 upsizes, 0.590 ns final.

The ECO's routes and the diodes
-------------------------------

With the extraction fixed, the ECO on r36's routes (kit views) read -0.690 ns before its first
round and -1.532 ns before its second (r36: -2.378 ns). The first round adds 112 cells, the second
25, and the first antenna round 245 diodes. With sign-off's views the stage starts at -0.510 ns
and goes to -1.662 ns before the second round. The cause is the route: the ECO extracted at its
start, which drops the router's patches from the wires it keeps, so it routed every net again.

The ECO now works in one round on the detailed-route stage's own extraction and routes only the
nets it changes (3,774 of 61,600). On r36's routes it adds 65 cells in its timing round, but its
antenna rounds still put in 232 and then 31 diodes: r36's global-route stage ended with 153 nets
over the ratio, and its detailed routes with 142. It routed every net again after its diodes,
and the new routes broke the rule on other nets. The stage now places diodes in rounds that
route again only the nets they change, until ``check_antennas`` finds none.

That ECO ended at -1.783 ns on its own extraction, on a reset path through a ``sg13g2_buf_1``
that its electrical repair had added to split a fanout: the new net carried no parasitics when
it was sized, and routed it is 2.8 mm long. Such nets are the fix stage's work, on the ECO's
extraction; in candidate run r38 the ECO ended at -0.002 ns.
