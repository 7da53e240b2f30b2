sanya-bfrx specification
========================

sanya-bfrx is the precoding and combining block of a two-stream powerline receiver. The tones
of a symbol are grouped eight at a time into 256 groups, and the mains cycle is split into
four slots. For each group and slot the block tracks the 2x2 complex channel from sounding
estimates, takes its SVD by complex Jacobi rotations on CORDIC engines, quantizes the right
singular vectors to a codebook index for feedback and reads the quantized precoder back. A
second Jacobi pass on the effective channel gives the combining matrix and the singular
values, which are applied to every data tone together with LLR scaling.

The block is closed flat in IHP SG13G2 at 137.5 MHz as revision A0. Revision A1 adds two
changes as a metal-only respin of A0, using spare cells placed in A0. Revision A2 adds a scale
saturation flag as a metal-only respin of A1, built from the spare lattice.

What the ports show is specified in the interface document, and the arithmetic of the Jacobi
engines in the algorithm description. This document covers the structure, the budgets and
the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - memories
   * - configuration-packet decoder and slot sequencer
     - ``config_sequencer``
     - MAC-side CDC FIFOs, packet decoding into slot and global registers, codebook loads,
       reports, dispatch of a slot's 256 group jobs to free engines, slot completion, status
     - none
   * - channel tracker
     - ``channel_tracker``
     - read-modify-write of the tracked channel from each estimate
     - T0 to T3 (256x64, one per slot)
   * - Jacobi engine array
     - ``jacobi_array``
     - ``NUM_ENGINES`` engines (planned 4), shared ports to T, to the quantizer and to C/L
     - none
   * - precoder quantizer and feedback writer
     - ``precoder_quantizer``
     - angle quantization to the 6-bit index, codebook read of V, feedback-index writes
     - CB (256x64, four books of 64), FB (256x32, a byte lane per slot)
   * - combiner with LLR scaling
     - ``combiner``
     - ``y = W r`` for every tone and the two scaled LLR scales, fixed latency 8
     - C0 to C3 (256x64), L0 to L3 (256x16)

Every memory is a single-port IHP SRAM (``RM_IHPSG13_1P_256x64_c2_bm_bist``,
``_256x16_`` and ``_256x32_``) behind a wrapper that ties the BIST pins low, sets ``A_DLY``
to 1 and holds ``A_MEN`` low while ``test_mode`` is high. Clock gates
(``sg13g2_slgcp_1``) and two-flop synchronizers have wrappers too.

Data flow
---------

A sounding arrives as 256 estimates of one slot. The tracker updates T at each estimate, and
the 256th estimate of a slot completes its sounding once it has been written. If tracking is
enabled, the sequencer then starts the slot and hands its groups to free engines. An engine
reads H from T, runs pass 1, sends its two angles to the shared quantizer, gets V back from
the codebook, runs pass 2 on ``H V`` and writes W and the two scales to C and L. The slot
completes at the edge after its 256th write, and its combining words become valid if they
were not already.

Data tones flow independently of tracking. Each tone reads the W and scale word of its slot
and group, so a tone always sees a whole old or a whole new pair.

Combiner pipeline
-----------------

T is the edge at which a tone is accepted. With the demapper ready, the tone leaves at T+8.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - T+1
     - input register drives address and enable of the slot's C and L banks
   * - T+2
     - SRAM read; DOUT is registered beside each bank
   * - T+3
     - bank select and transport to the datapath, top row of W into the row register
   * - T+4
     - bottom row of W into the row register; the eight 12x8 multipliers (each used twice per
       tone) take the top row, and the partial products of each real and imaginary sum are
       reduced with the rounding constant to four carry-save vectors; LLR scale partial
       products (8x4)
   * - T+5
     - top-row sums (stream 0) from the four vectors, and the bottom row's vectors; scale
       products registered at full 16-bit width
   * - T+6
     - bottom-row sums (stream 1)
   * - T+7
     - saturation and scale byte select into the output register, ``dmp_valid`` rises
   * - T+8
     - output transfer

The SRAM's clock-to-output is 5.2 ns of the 7.27 ns period at the slow corner (5.15 to 5.29 ns
in the Liberty tables, depending on load and input slew). That leaves about 1.8 ns, less
the 0.22 ns uncertainty and the setup of the capturing flop, so only wire may stand between
DOUT and its register, and each DOUT register is placed within about 100 um of its pin.
The flow places them there after global placement: each register that an A_DOUT pin drives
moves into one of three staggered rows just outside the macro's halo on the pin edge, at the
pin's x, and detailed placement legalizes it with the rest (``flow/dout_registers.tcl``).
``make check-dout`` measures the distance on the final layout.

Two latencies are architectural and cannot be pipelined away. The eight-cycle tone latency
is what the demapper's pilot alignment counts on, and the 200-cycle group bound keeps
tracking within two symbol periods.

Engine budget
-------------

A slot has 256 groups and must be tracked in 12,800 cycles (two symbols). With ``N``
engines one engine runs ``ceil(256 / N)`` groups, so the issue interval ``I`` must satisfy
``ceil(256 / N) * I <= 12,800`` with room for the start and the last writes:

.. list-table::
   :header-rows: 1

   * - engines
     - groups per engine
     - largest interval
     - at 140 cycles
   * - 3
     - 86
     - 148
     - 12,040
   * - 4
     - 64
     - 200
     - 8,960
   * - 5
     - 52
     - 246
     - 7,280

We design the engine for 140 cycles or less with the port waits counted, so every count from
3 to 5 meets the bound. The waits are up to ``N - 1`` cycles on the T port (round-robin among
engines), the shared quantizer's queue, and up to ``2N`` cycles on a C/L port, where
streaming tones of the same slot take every other cycle. The schedule of one group is in the
algorithm description.

The engine as built has one CORDIC at one iteration a cycle and two 12x12 multipliers into one
accumulator, where the plan had two iterations a cycle and four multipliers. The larger engine
took 67 cycles a group but 11,500 cells, which the budget does not need. The smaller one takes
107 cycles a group with no port waits, and the array's own testbench measured a longest group
of 127, 129 and 130 cycles at 3, 4 and 5 engines with the C/L port free only every other
cycle. The block's workload run at 3 engines reports a longest group of 115 cycles and a slot
of 9,550 cycles, against bounds of 200 and 12,800.

Size
----

The first synthesis at four engines gave 55,746 cells without buffers and ties, and an
engine alone is about 8,200. Three engines are therefore the allowed count nearest the
planned 31,000 cells, and ``NUM_ENGINES`` is 3. The block then synthesizes to 45,877 cells
without buffers and ties, 6,749 of them flops (run r05). That is above the plan's estimate
because each engine and the combiner came out larger than planned, and it stays under the
sign-off ceiling of 1.5 times the locked figure.

Synthesis
---------

Synthesis warns that 308 wires of ``u_jacobi_array`` are used but have no driver. They are
inputs of the read multiplexers of the per-engine registers (``engine_slot``,
``engine_group``, ``engine_book`` and the result buffers), which have ``NUM_ENGINES`` entries
but are selected by 3-bit values (``t_winner``, ``q_winner``, ``write_select`` and
``write_select_next``). At three engines Yosys builds each multiplexer for eight entries and
leaves entries 3 to 7 undriven. No select can reach them. The round-robin pointers reset to 0,
a winner is either a requesting engine below ``NUM_ENGINES`` or the pointer itself, and
``following()`` steps from the last engine back to 0, so the warnings can be ignored.

The assertions in ``formal/jacobi_array_index_check.sv`` state this for the four selects and
for the T and quantizer pointers. ``scripts/prove_array_index.sh`` proves them for all inputs by
k-induction (``formal/jacobi_array_index.sby``), with the array at three engines and the engines
and clock gates as black boxes whose outputs are free. The pointer assertions are needed for
the induction to close, because the quantizer pointer holds its value for as long as the
quantizer stalls. ``scripts/prove_array_index.sh selftest`` runs the proof on a copy in which
``following()`` steps from the last engine to ``NUM_ENGINES``, and passes only if that proof
fails. The assertions are not bound into the testbench, because sign-off keeps the bench at the
block's ports. There a wrong select is hard to see: with ``following()`` broken as in the
self-test, the workload, resets, backpressure and mixed runs still passed, because the select
only walks through the undriven entries and costs latency.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - users
     - rule
   * - C_s and L_s port
     - combiner read, engine write
     - combiner first; engine results wait in one-entry buffers, granted round-robin
   * - T_s port
     - engine read, tracker read-modify-write
     - engines first, round-robin; the tracker holds ``est_ready`` low while it waits
   * - CB port
     - quantizer read, codebook load
     - quantizer first
   * - FB port
     - quantizer write, report read
     - quantizer first; a report reads only its slot's byte lane
   * - slot start
     - sequencer
     - a start while another slot runs is queued, one pending bit per slot

Floorplan
---------

The die is a rectangle of 1.6:1, and its core is sized for 53% starting utilization, counting
the synthesized cells without ABC's buffers and the macros:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macros (9 x 784.48 x 118.78, 4 x 236.8 x 118.78, 1 x 416.64 x 118.78 um)
     - 1,000,622 um2
   * - cells at synthesis (run r05)
     - 689,171 um2
   * - core area at 53%
     - 3.19 mm2
   * - core
     - 2258.9 x 1413.7 um
   * - die, 1.6:1 with 11.34 um (three rows) above and below the core
     - 2299.2 x 1436.4 um (3.30 mm2)

The RTL is frozen at commit 3af2775, and the flow now fixes the outline by its core width
and height (2258.88 x 1413.72 um) instead of deriving it from the cells. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test. The register clock
gating of release 1.1 removed enable multiplexers, so the same outline now starts at 52.27%
(run r21), and the floorplan check holds the core to its frozen size and reports the starting
utilization. The macros
form five rows, and each row's pin edge faces the logic band of its main user. The IHP SRAMs
have all their signal pins on the bottom edge, so a macro in R0 faces south and one in MX
faces north. No macro is turned, because its supply pins run upright on Metal4 and the
Metal5 straps must cross them.

.. list-table::
   :header-rows: 1

   * - row, from the south
     - macros
     - orientation
     - pins face
   * - A, south edge
     - C0, L0, L1, C1
     - MX
     - the combiner band
   * - B
     - C2, L2, gap, L3, C3
     - R0
     - the combiner band
   * - C, back to back with B
     - T0, T1, either side of the same gap
     - MX
     - the engine band
   * - D, west part
     - T2, gap, T3
     - R0
     - the engine band
   * - E, north-east
     - FB, CB
     - R0
     - the MAC band

Rows A and B are 2,043 um of macros plus halos and gaps, which fits the 2,259 um core, so no
L bank has to move to row C. The gap in rows B and C (206 um in run r05) carries the engines'
result bus and the clock trunk to the combiner band. The open east part of row D carries the
quantizer port to CB and FB around the keep-out. Halos are 20 um.

Row D has a route gap of 150 um between T2 and T3 as well. No signal layer crosses an SRAM
upright, since Metal2 and Metal4 are blocked over it and Metal5 runs east to west, so without
the gap every net between the engine band and the MAC band over the west part had to go round
the row's ends. In run r08 the 211 nets that had to detour set the worst setup paths after routing.
The engine band takes 52% of the height that the macro rows leave, the combiner band 26% and
the MAC band 22%, because the engine array, the tracker and the sequencer hold most of the
logic, and global placement aims 0.20 above the share of the rows that the cells fill, which
keeps each engine together south of row D.

The process-monitor keep-out is a 70 x 70 um square centred at 40% of the die width and 55%
of its height, (919.7, 790.0) um on this die, in the engine band. It is a hard placement
blockage and a routing blockage on Metal1 to Metal4. Rows and Metal1 followpins are cut around
it and no via of the grid lands in it, while the Metal5 and TopMetal1 straps cross it.

Pins follow the data flow: ``fft_`` and ``est_`` on the west edge, ``dmp_`` on the east edge,
and the MAC link, clocks, resets and test ports on the north edge, west of CB.

Power grid
----------

The grid has Metal1 followpins on every row, TopMetal1 straps running north to south over the
whole die (4 um wide, 50 um pitch), and Metal5 straps across every SRAM, which join the SRAM's
Metal4 supply pins to TopMetal1. TopMetal1 carries the block's supply pins. TopMetal2 is left
empty for the chip. The static drop is judged against 3% per rail with the block fed only at
the points where the chip's TopMetal2 grid would reach it, as the integration notes assume.

The plan also had Metal5 straps between the macro rows. The grid generator would not build them
beside the macro grids (PDN-0179), and they are not needed. Between the macro rows every
standard-cell row is fed through its Metal1 followpins from TopMetal1 straps 50 um apart, so no
cell is more than 25 um of followpin from a via stack. Sign-off measured a worst static drop of
0.075% (0.90 mV) on the workload in run r18, against the 3% limit.

Spare groups
------------

A group is the smallest complete set for the A1 changes: one ``sg13g2_sdfrbpq_1`` on the core
clock, the core reset and a scan chain, one ``sg13g2_tielo``, and one each of NAND2, NOR2,
OR2 and INV, 99.8 um2 in all. Every place of the core where a cell can stand must lie
within 60 um of a complete group. Macros, halos and the keep-out are left out of that
measure, because the middle of two back-to-back macro strips is 139 um from any cell site
and no logic can change there. A group is measured at the mean of its cells' centres, which
lies 7.1 um from its west end because the flop at the east end is wider than the five gates
together. The flow designs for 57 um, so that the small shifts of later stages stay within
the 60 um.

The groups are laid out band by band. Between the macro rows the rows form bands: the engine
band (382 um of rows, around the keep-out), the combiner band (170 um), the MAC band (136 um),
the open west part of row E and east part of row D, and small pieces in the route gaps of
rows A to D and at the ends of row C. In a band, ``k`` lines of groups run east to west, each
on a row midline, so a line never snaps away from where it was designed. The outer lines
stand ``e`` inside the band's outer row midlines, the lines are ``d`` apart, and every other
line is shifted by half the pitch ``p``. A point at the band's edge is within the reach ``r``
when ``(p/2)^2 + e^2 <= r^2``, and a point between two lines when
``((p/2)^2 + d^2) / (2 max(p/2, d)) <= r``. The pitch is computed from the lines' real
positions. For each band the flow picks the line count with the fewest groups, and the lines
with the extra group stand at both ends of the band, so the row ends are covered. Bands are
taken largest first, and each one covers only the rows in which a third or more of its points
are still open after the bands before it.

The band ends cost most. A band of ``L`` um needs ``ceil(L / p)`` groups a line, so the engine
band at ``r`` = 57 um (``p`` = 102.4 um) needs 23 columns where 22.02 would do. The lines are
therefore designed for ``r`` = 58 um (``SPARE_LATTICE_OVER``), which gives the engine band 22
columns and the combiner and MAC bands one column fewer each. The points that this leaves over
57 um are few, because samples are 5 um apart, and each is closed by moving the nearest group
that can take the hole and still keep every point that only it reaches. What is still open
then gets a filling group. Last, a group whose points all lie within reach of others is
dropped, and each remaining group, fewest points of its own first, is taken out whenever at
most 15 such moves of its neighbours close what it leaves open.

A trial on release 1.1's floorplan, taken to detailed placement (run record "Spare lattice and A1
cells"), gave these bands:

.. list-table::
   :header-rows: 1

   * - band
     - rows left open (um)
     - lines
     - ``p`` (um)
     - groups
   * - engine band
     - 2,255 x 378
     - 5
     - 102.5
     - 112
   * - combiner band
     - 2,255 x 166
     - 2
     - 86.7
     - 53
   * - MAC band
     - 2,255 x 132
     - 2
     - 102.5
     - 45
   * - row E, west part
     - 1,030 x 117
     - 2
     - 103.0
     - 21
   * - row D, east part
     - 520 x 125
     - 2
     - 104.0
     - 11
   * - gap of rows B and C
     - 165 x 242
     - 3
     - 82.5
     - 7
   * - row C, west and east ends
     - 220 x 98 each
     - 1
     - 55.0
     - 8
   * - gap of row A
     - 165 x 125
     - 2
     - 82.5
     - 5
   * - gap of row D
     - 105 x 125
     - 2
     - 105.0
     - 3

These 265 groups left 31 holes that moves closed and 10 filling groups. One group was dropped
and seven were taken out, which leaves 267 groups with the farthest cell place 57.0 um from a
group. With the A1 cells they take 26,975 um2, or 2.97% of the 909,693 um2 of cells at
detailed placement (``make check-floorplan``). The layout of release 1.1 (run r23) had 287
groups, 56.9 um and 3.17%. A perfect hexagonal grid at 57 um would need about 227 groups on
the 1.92 mm2 of rows, but a band only a few lines high loses much of each outer line's reach
beyond its edge.

Revision A1 gets cells of its own, placed after global placement and before scan stitching,
so that it takes no cell of a group and keeps the coverage that A0 has. Beside each stream's
scale product bits 7 to 15 stand eight ``sg13g2_or2_1`` for the saturation, two
``sg13g2_dlygate4sd3_1`` for bit 15 where the other product bits reach the output queue
through hold delay cells, and one ``sg13g2_buf_2`` that takes half of bit 15's loads. Beside
the sequencer's status registers stand one ``sg13g2_sdfrbpq_1`` and one ``sg13g2_a21o_1``
(``X = A1 A2 + B1``, the flag's D = Q or (``slot_start`` and ``jobs_running``)). Each of the
three sets has its own tie-low. The cells are named ``spare_a1_<kind>_<n>``:

.. list-table::
   :header-rows: 1

   * - set
     - cells
     - area (um2)
   * - stream 0 saturation
     - ``spare_a1_or2_0`` to ``7``, ``spare_a1_dlygate4sd3_0`` and ``1``, ``spare_a1_buf_0``,
       one tie-low
     - 121.6
   * - stream 1 saturation
     - ``spare_a1_or2_8`` to ``15``, ``spare_a1_dlygate4sd3_2`` and ``3``, ``spare_a1_buf_1``,
       one tie-low
     - 121.6
   * - overrun flag
     - ``spare_a1_sdfrbpq_0``, ``spare_a1_a21o_0``, one tie-low
     - 83.5

They count in the share and never in the coverage. The flop clocks and resets like the
groups' flops and joins a scan chain. The groups are placed before global placement and the
A1 cells right after it, both before the clock tree and scan stitching, and only their inputs
are tied.

A group counts toward the coverage only while every logic input of its six cells still sits on
a tie cell or a supply (clock, reset and scan pins aside), because a cell that an ECO has
connected can serve no other change. The floorplan check lists such a group as used and
measures the coverage without it. Its self-test connects the OR2 of the group nearest the
scale product registers to bit 15 of stream 0, as an ECO would, and that copy must fail.

Scan
----

Every flop is a scan flop. There are eight chains, stitched in placement order after global
placement: chains 0 to 6 on ``clk_core`` (965 registers each in run r05) and chain 7 on
``clk_mac`` (341), so no chain mixes the clocks. The spare flops are on the core chains, and no
chain ends on a synchronizer's first stage. ``scan_en`` drives the test pin of every clock gate,
so the gates are on during shift and follow their enables in capture, where the enable logic is
under test like any other. ``test_mode`` bypasses the reset synchronizers and holds every SRAM
disabled. The floorplan check fails a clock gate whose test pin does not reach ``scan_en``.

Capture pulses come at the shift rate of 25 MHz, and there is no at-speed capture mode. A
capture cycle pulses one clock only: the tester pulses ``clk_core`` and ``clk_mac`` in separate
capture cycles, so no path between the two domains launches and captures on the same pulse, and
no hold check between them applies in test. Paths between the domains are bounded by a quarter
of the shift period each way, as in shift.

Timing modes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constraint set
     - clocks
     - ``scan_en``, ``test_mode``
     - use
   * - ``func``
     - 137.5 and 100 MHz
     - both low
     - sign-off, and every repair of the flow
   * - ``scan_shift``
     - both 25 MHz
     - both high
     - sign-off; read after each stage
   * - ``scan_capture``
     - both 25 MHz
     - ``scan_en`` live, ``test_mode`` high
     - read after each stage for the step from shift to capture

The flow repairs setup and hold in functional mode at the slow and fast corners. The scan
flop's setup and hold checks on its scan data pin have no condition in the kit's Liberty, so
functional mode already times the hold of every scan link. Shift mode judges setup against
40 ns, so a repair made under it could spend setup slack that functional mode needs: we repair
under the shift constraints only endpoints that functional mode does not time, and time
functional setup again afterwards. ``make modes`` times every stage's database in all three
sets at the slow, typical and fast corners. In ``scan_capture``, ``scan_en`` carries the shift
mode's port budget of 10 ns against each domain's own clock, and its paths to the scan enables
and clock gate test pins are timed at 25 MHz.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - serves
   * - ``clk_core``
     - 7.2727 ns (137.5 MHz)
     - everything but the MAC halves of the CDC FIFOs
   * - ``clk_mac``
     - 10 ns (100 MHz), asynchronous
     - the MAC halves of both CDC FIFOs
   * - both, modes ``scan_shift`` and ``scan_capture``
     - 40 ns (25 MHz)
     - scan shift with ``scan_en`` and ``test_mode`` high, and capture at the shift rate

The engine array, the tracker and the combiner have their own clock gates, and an idle engine
is gated. Register groups that seldom load have gates of their own (see Power). Both resets assert asynchronously and release synchronously in their own domain.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the north edge at x = 1,049 um, west of CB, and reaches about 6,700
clock pins in three placement bands separated by the macro rows. Metal1 to Metal4 are blocked
over every macro, so a clock wire crosses a macro row only through its gaps: row D's gap
(x = 805 to 954 um) and its open east part, and the lined-up gap of rows B and C (x = 1,046 to
1,252 um). The path from the pin to the far ends of the combiner band is therefore about
3.4 mm routed, against 2.6 mm of Manhattan distance. Release 1.1 left the tree to the tree
builder, which put a buffer every 200 um and balanced each gated subtree with chains of delay
buffers. Its pins arrived between 2.83 and 3.89 ns at the slow corner, 20 to 21 levels deep for
an ungated register (run record r24 clock tree). The flow now plans the tree itself
(``flow/clock_plan.tcl``).

Every clock pin reaches the root through the same number of stages. A root buffer sits under
the pin. Below it the pins of each band are split along the longer side into groups of at most
eight, the kit's fanout limit, and a leaf group spans at most 150 um. Each group gets a buffer
at its centre, and the buffers are grouped the same way, level by level, until the band's tap
is left, which the root drives. Groups never mix bands, and the 5 um seam between rows B and C
counts as a band, so that the registers in their gap get a tap of their own and no leaf reaches
across a row. A clock gate counts as one stage. Its own tree is planned first, and its clock
pin joins the tree above at the level that keeps every path equally deep, so a load-enable
gate inside a unit gate counts in that branch twice. A gate (``sg13g2_slgcp_1``, drive 1)
drives a single buffer, which drives the gated tree, and the gate is placed beside that buffer.
The ungated branch beside it has a buffer at the same level, so that gated and ungated leaves
under one tap have the same depth without delay chains. Every RTL ``clock_gate`` instance stays
one cell.

Branches longer than 800 um get ``sg13g2_buf_16`` repeaters, spaced evenly along a path
around the macros on a 20 um grid. The root's branch to the combiner band is 1.78 mm routed and
1.55 mm Manhattan, and the tree of run r29's placement takes 11 repeaters. Release 1.2 placed
them only past 1,600 um, which no branch reached. The stage delay of release 1.1's
tree was 0.16 ns of cell and 0.01 ns of wire on average, so buffer stages, not wire, cost
insertion. On global routes at the tree stage, repeaters every 800 um put four stages on the path to
the far end of the combiner band, left the latest pin at 2.92 ns and needed 749 balancing
stages, while without them the latest pin was at 2.57 ns before balancing and 2.66 ns after
it, with 369 (run record r25). Those figures came from the kit's estimate, which gives Metal5
less than half its extracted capacitance; the flow estimates with it. An estimate with Metal2 to
Metal5 values fitted to the extraction (run record r26) brought detailed routing to within
0.41 ns of the global routes, but this tree then read 2.807 to 3.523 ns after balancing, past
the insertion budget, and sign-off hold failed by 0.079 ns at the fast corner on three SRAM
address paths (run r28). Repeaters every 800 um with ``sg13g2_buf_16`` above the leaves read
2.276 to 2.731 ns after balancing on that estimate (run r29), and stopped in ``repair_design``
with an inconsistent parasitics state (EST-0104): the global-route estimate leaves the nets that
balancing edited on the estimator's stale list, which only a placement estimate clears. With
that estimate first, the stage passed ``repair_design``, but hold read -0.728 ns at 924
endpoints and its repair had not ended its first pass after 70 minutes (run record r28).
Release 1.2 is built with the kit's estimate and the tree of run r27. Release 1.3 takes the
repeaters every 800 um on the fitted estimate, shaped as the tree plan below gives.

The tree is then balanced on global routes, at the tree stage: the placement estimate reads the
long branches up to 0.5 ns slower than their routes. A branch whose latest pin is 0.15 ns or
more before the 99th percentile of the clock's arrivals takes a ``sg13g2_buf_2`` stage at its
input, at the highest point of the tree where the whole branch is early, in up to eight rounds,
each routed before the next reads the arrivals.
The taps near the pin (the MAC band lies 0.1 to 1.3 mm from it) are so balanced by buffer
stages, which cost less power than wire of the same delay. Leaves take the smallest buffer that
keeps their pins within 0.20 ns of slew at the slow corner. The buffers above them are
``sg13g2_buf_16`` but on early branches, as the tree plan below gives. ``clk_mac`` serves 341 registers under the MAC pins and is planned
the same way.

The insertion budget by level, for the longest path (the far ends of the combiner band), with
stage delays of release 1.1's measured tree (run record r24 clock tree), is:

.. list-table::
   :header-rows: 1

   * - level
     - stages on the longest path
     - slow corner (ns)
     - fast corner (ns)
   * - port and its driving cell
     - 1
     - 0.19
     - 0.06
   * - root buffer
     - 1
     - 0.27
     - 0.11
   * - band levels, a gate among them where the branch is gated
     - 6
     - 1.20
     - 0.50
   * - leaf buffer and its wire
     - 1
     - 0.25
     - 0.10
   * - long wire, up to 1.8 mm routed on the root's branch and along the band
     - 
     - 0.50
     - 0.20
   * - sum
     - 9
     - 2.41
     - 0.97

That leaves 0.6 ns of the 3.0 ns budget for the balancing stages of the paths ahead of it.
Balancing adds stages to early branches only, so it does not raise the latest pin. The first
tree, with repeaters every 800 um on release 1.1's placement (run r25), read 2.158 to 2.691 ns at the slow corner and 0.923 to 1.244 ns at the fast one after the tree stage, on
global routes (run record r25).

Tree plan for release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 estimates every wire from placement on with a fit to the extraction, which puts the
long Metal5 branches at their extracted capacitance. On that estimate the tree without repeaters
ended past the insertion budget (run record r28), so the branches longer than 800 um get
``sg13g2_buf_16`` repeaters again. The tree is planned as above and then shaped on global routes
in three steps before any timing repair:

1. On a branch later than the 99th percentile of the arrivals by 0.1 ns or more, the highest
   stage that only keeps the tree equally deep (a buffer whose single load sits within 50 um)
   is taken out, in up to three routed rounds. These stages cost the far end of the combiner
   band about 0.13 ns each at the slow corner.
2. Every upper buffer on a branch that is 0.3 ns or more before that percentile takes
   ``sg13g2_buf_8`` where its net spans 400 um or less.
3. Branches 0.15 ns or more before the 99th percentile take ``sg13g2_buf_2`` stages, as in
   release 1.2, in routed rounds.

``sg13g2_buf_16`` therefore stays on the root, the repeaters, every upper net longer than
400 um (0.10 pF and more, where the Liberty gives ``sg13g2_buf_8`` 0.10 ns of slew or more and
0.03 to 0.07 ns more delay than ``sg13g2_buf_16``) and every upper buffer on the late branches,
where the insertion is decided. Sizing the upper levels for slew alone gave ``sg13g2_buf_8`` to
276 of them and put the latest pin 0.58 ns later (run record r32, trial B). Leaves keep the
smallest buffer that meets 0.20 ns of slew, which is ``sg13g2_buf_1`` for almost all of them.

The expected figures below are worked from the kit's Liberty tables (NLDM delay and transition,
internal energy) for the buffer list that the plan gives on run r29's placement, with wires at
the fitted clock-wire values (0.44 ohm and 0.17 fF per um, capacitance times 1.12 at the slow
corner and 0.88 at the fast one) and the late derate of 5%. On that placement's tree before
balancing, this calculation reads 1.60 to 2.73 ns at the slow corner where the global routes
read 1.615 to 2.850 ns (run record r28), so the latest pin can come about 0.1 ns later than
planned. The longest path ends on the spare flops and registers at the west end of the combiner
band:

.. list-table::
   :header-rows: 1

   * - stages on the longest path
     - cells
     - nets
     - slow corner (ns)
     - fast corner (ns)
   * - port and root buffer
     - driving cell, ``sg13g2_buf_16``
     - 903 um, 5 loads
     - 0.34
     - 0.15
   * - two repeaters
     - ``sg13g2_buf_16``
     - 612 and 592 um
     - 0.40
     - 0.18
   * - depth stage and branch buffer
     - ``sg13g2_buf_16``
     - 10 and 709 um
     - 0.30
     - 0.14
   * - band levels, one repeater among them
     - five ``sg13g2_buf_16``
     - 454 to 1,111 um
     - 1.38
     - 0.64
   * - leaf and its wire
     - ``sg13g2_buf_4``
     - 139 um, 2 pins
     - 0.20
     - 0.08
   * - sum, 13 stages
     -
     -
     - 2.61
     - 1.19

Expected arrivals after balancing, with each spare flop counted in the unit nearest to it:

.. list-table::
   :header-rows: 1

   * - unit
     - clock pins
     - slow corner (ns)
     - skew, slow (ns)
     - fast corner (ns)
     - skew, fast (ns)
   * - ``u_combiner``
     - 1,355
     - 2.36 to 2.61
     - 0.25
     - 1.02 to 1.19
     - 0.17
   * - ``u_jacobi_array.g_engine[0]``
     - 989
     - 2.36 to 2.50
     - 0.14
     - 1.03 to 1.13
     - 0.11
   * - ``u_jacobi_array.g_engine[1]``
     - 976
     - 2.36 to 2.55
     - 0.19
     - 1.00 to 1.16
     - 0.17
   * - ``u_jacobi_array.g_engine[2]``
     - 973
     - 2.36 to 2.54
     - 0.18
     - 1.00 to 1.16
     - 0.16
   * - ``u_channel_tracker``
     - 890
     - 2.36 to 2.52
     - 0.16
     - 1.03 to 1.13
     - 0.11
   * - ``u_config_sequencer``
     - 637
     - 2.36 to 2.46
     - 0.10
     - 1.02 to 1.11
     - 0.09
   * - ``u_jacobi_array``, outside the engines
     - 456
     - 2.36 to 2.54
     - 0.18
     - 1.00 to 1.16
     - 0.15
   * - top-level registers
     - 390
     - 2.36 to 2.61
     - 0.24
     - 1.02 to 1.18
     - 0.17
   * - ``u_precoder_quantizer``
     - 30
     - 2.37 to 2.55
     - 0.19
     - 1.03 to 1.16
     - 0.13
   * - all pins of ``clk_core``
     - 6,698
     - 2.36 to 2.61
     - 0.25
     - 1.00 to 1.19
     - 0.19

The plan's buffer list is 155 ``sg13g2_buf_16`` (root, 11 repeaters and 143 upper buffers), 117
``sg13g2_buf_8``, 1,135 ``sg13g2_buf_1`` and 15 ``sg13g2_buf_4`` leaves, about 650 balancing
``sg13g2_buf_2`` and the 38 clock gates. At 137.5 MHz with every gate open, its internal energy
and switched capacitance come to 20.7 mW, against 18.4 mW for release 1.2's tree worked the same
way (run r30's final database). Release 1.2's clock buffers drew 10.98 mW in the workload, so the
new tree is expected to draw about 1.4 mW more, 54.1 mW in all against the bound of 54.74 mW.
The tree of commit 4a82dfa, with ``sg13g2_buf_16`` on all 273 upper buffers, works out at 1.9 mW
more, at the bound.

The budgets below follow from the port budgets and the timing margins. Port budgets count from
the mean clock arrival at the registers, and sign-off holds every port register within 0.5 ns
of that mean. We keep 0.2 ns of that for the difference between our extraction and sign-off's,
and so give each interface's registers 0.3 ns. An input register later than the mean needs
hold delay on its port, and on ``dmp_ready`` that delay also sits in the path to the ``dmp_``
outputs. The same 0.5 ns bounds the skew across the whole clock, and 0.3 ns the skew inside
one unit, where most short register-to-register paths lie. The late derate of 5% applies to
every clock path that launch and capture do not share, so 3 ns of insertion costs up to about
0.3 ns of setup, about the setup uncertainty. That sets the insertion budget.

The mean clock arrival is defined once, as the constraints' ``at_mean_arrival`` and sign-off
take it. At each register clock pin of the clock, the rising arrival is taken midway between
its early and late value (the 5% derates applied), with the parasitics extracted at that
corner, and the mean is taken over these pins. Spare flops are included, and SRAMs and clock
gates are left out. On run r30's final layout this gives 2.426 ns for ``clk_core`` at the slow
corner. Release 1.2's clock tree check instead averaged the late arrival over the registers and
read 2.567 ns there, while the integration notes, which take their mean from the hand-off
constraints, read 2.43 ns.

.. list-table::
   :header-rows: 1

   * - figure, each corner
     - budget
   * - port interface registers, largest distance from the clock's mean arrival
     - 0.30 ns
   * - skew inside one unit
     - 0.30 ns
   * - skew over all registers and SRAMs of one clock
     - 0.50 ns
   * - insertion, latest clock pin
     - 3.0 ns

``make signoff`` measures these on the final layout with extracted parasitics at the slow,
typical and fast corners (``scripts/check_clock_tree.tcl``), and fails over a budget. Skew and
insertion take the late arrival at every register and SRAM clock pin. The port registers are
read midway between early and late, as the mean is, and the check fails if its own mean and the
constraints' ``mean_clock_arrival`` differ by more than 1 ps. A unit is a top-level module,
and each engine of the array is a unit of its own.

A spare flop has no logic on its pins, only its scan links, until an ECO connects it to the
cells around it. Its skew to the registers of the unit it will join is what matters then, so
for the skew inside one unit it counts in the unit of the register nearest to it (Manhattan
distance between cell centres, with other spare flops and SRAMs left out). In the skew over all
pins it counts like any other register. Release 1.2's check put all 268 spare flops into one
unit that spanned the die, 0.715 ns at the slow corner on run r30. Placed by nearness, they join
eight units and are the latest pins of six of them, so the unit skews grow (engine 0 from 0.494
to 0.677 ns at the slow corner on run r30's final layout).

Closure after routing
---------------------

From the clock tree on, the flow times with the standard-cell views that sign-off reads, the
platform's revision of the kit's Liberty. The kit's newer views give each input pin a range of
capacitance. OpenSTA takes the upper end on late paths and the lower end on early ones, and on
release 1.3's final layout that read the worst setup path 0.30 ns slower than sign-off and the
worst fast-corner hold 0.034 ns lower, with the same SPEF (run record r37). Synthesis and
placement keep the kit's views, so their repairs keep that pessimism.

Every extraction is that of sign-off, done the same way however many times it runs in one
session: one nominal extraction, and each corner's capacitance scaled from it (1.12 at the
slow corner, 1.0 at the typical one and 0.88 at the fast one). OpenRCX applies each scale
factor as a ratio to the one set before it, so the procedure sets it back to 1.0 and checks a
sample of nets against the factor at every corner.

After detailed routing the work goes in six stages, each on the previous stage's own
database and extraction, and each routes again only the nets that it changes. An extraction
inside a stage would drop the router's patches from the wires it keeps.

1. ECO: electrical repair, a strong buffer on each long stage of a failing path, setup repair
   to 0.15 ns and hold repair to 0.04 ns, then antenna rounds.
2. Fix: clock leaves over 0.22 ns of slew at the slow corner one size up, port registers
   more than 0.30 ns after the mean arrival sped up, drivers over a limit buffered, a buffer
   beside each SRAM input still over its slew limit, setup repair by sizing to 0.15 ns, hold
   repair to 0.04 ns, and delay cells before any pin still under 0.04 ns.
3. Mend: cells sized on paths that the fix stage's own routes left under 0.15 ns, and delay
   cells before pins they left under 0.04 ns of hold. The flow stops if any endpoint stays
   under 0.038 ns of hold at any corner.
4. SRAM antennas: ``check_antennas`` counts of an SRAM input only the gate area in the SRAM's
   LEF, not the SRAM's own metal on that gate, which the LEF gives as the pin's
   ``ANTENNAMAXAREACAR`` (up to 70.2 of the 200 allowed, on ``A_ADDR[5]``). The GDS holds both,
   and where the driver joins a net only through a higher layer they add up on the layers below
   it. A route that changes moves such a sum to another pin, and A1 and A2 route the SRAM nets
   again without adding cells, so every SRAM input that logic drives gets a diode on a free
   site beside it. The other SRAM inputs (tie-offs and clocks) get one where ``check_antennas``'
   cumulative ratio plus the pin's own comes within 10% of the limit. Every other cell keeps its
   place and only the nets with a new diode are routed again. A diode that legalization moves
   away from its pin can join the net only through a higher layer, so later rounds add another
   diode where a pin stays within 10% of the limit, and ``repair_antennas`` repairs a net over
   ``check_antennas``' own ratio. The flow stops if either remains after the third round.
5. SRAM electrical: slew and capacitance on every net that carries a diode and on every net
   with a pin over a limit, on the antenna stage's extraction. Each diode is load on its net, up
   to 70 um from its pin, on nets that the fix stage sized for the SRAM pins alone, and the
   antenna stage's routes move wires beside the nets they change. An SRAM input whose slew at
   any corner comes within 10% of its limit gets a buffer beside it that drives the pin and the
   diodes put beside that pin, so each diode stays on the pin's side of the buffer; a driver
   whose load, or any other load's slew, comes within 10% of its limit gets a strong buffer at
   its output. Only the changed nets are routed again, with antenna rounds after. Timing is left
   to the next stage: until the new nets are routed, a net whose loads moved behind a new buffer
   still carries its old wire, so a strong buffer that speeds a slow net up reads as meeting
   hold at its loads when it does not.
6. SRAM mend: the mend stage's setup and hold repair on the electrical stage's extraction. A
   diode slows the edge at its SRAM pin, the SRAM's hold time grows with that slew, and a
   buffer on a slow net speeds its loads up, so delay cells go before pins under 0.04 ns of
   hold. A delay cell goes in front of its pin alone, so a diode stays on the net before it.

Both stages stop the flow on any pin over its slew or capacitance limit at any corner on their
own extraction, and the SRAM mend stage on any endpoint under 0.038 ns of hold at any corner.
Fanout is left to sign-off, which counts a diode as capacitance and not as fanout.

The setup margin is sign-off's 0.117 ns target and 0.03 ns for the stage's own new wires, and
the hold margin is the 0.038 ns target rounded up. The leaves are sized on the global routes at
the tree stage, for 0.19 ns at the slow corner, before the balance. The extraction reads leaf
slews up to 12% over that estimate (90th percentile), so the fix stage should find few leaves
over its limit. The global-route stage places its antenna diodes in rounds that route only the
nets they change, until its check finds none.

Sign-off's antenna check is ``check_antennas`` on the database, which sees of an SRAM only what
its LEF states, and the kit's own deck counts a driver's diffusion on a gate's net whatever
metal joins it. ``make check-antenna-gds`` runs the kit's antenna deck, made stricter at run
time, on a revision's final GDS: a layer's metal counts unless a diffusion of more than
0.16 um2 joins the gate through that layer or one below, and the SRAMs' own metal and gates
count. The sign-off command's notes on closing in this kit accept a ratio up to 220 in this deck,
so a gate over 220 fails and each gate from 200 to 220 is listed by its instance. ``make
signoff`` checks A0, A1 and A2 this way, each in about 11 minutes.

Release 1.4 targets, each at the slow, typical and fast corners unless it says otherwise:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - a stage's own timing report against ``make modes`` on the same database
     - equal within 1 ps
   * - cells added by the ECO, fix and hold mend stages together
     - 300 or fewer
   * - workload power
     - 54.74 mW or less
   * - sign-off setup, every corner and mode, A0 and A1
     - +0.117 ns or better
   * - sign-off hold, every corner and mode, A0 and A1
     - +0.038 ns or better
   * - growth of ``clk_core``'s spread from the tree stage to the extracted final layout, slow
     - 0.10 ns or less

Candidate run r38 and release run r40, which rebuilt it byte for byte, meet all six (run records
r38 and r40).

Power
-----

Power is sign-off's figure on the workload run (``test=workload``) at the typical corner, and
release 1.1 must draw 64.0 mW or less. Release 1.0 drew 79.49 mW (run r18), split by
``make power-split`` as below. A cell on the clock network traced from the clock ports counts
as a clock buffer, so the tree builder's dummy loads and the trim delay cells do too.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0 (run r18)
     - tree sized, on r18's wires
   * - clock buffers
     - 33.12 mW
     - 18.03 mW
   * - clock gates
     - 0.06 mW
     - 0.06 mW
   * - registers
     - 29.07 mW
     - 28.54 mW
   * - logic
     - 8.70 mW
     - 8.70 mW
   * - SRAMs
     - 8.53 mW
     - 8.53 mW
   * - total
     - 79.49 mW
     - 63.86 mW

Three levers were weighed, and two are taken.

1. Clock tree sizing. Every one of r18's 1,503 clock buffers was a ``buf_16``. Each leaf now
   takes the smallest buffer that keeps its sinks within 0.20 ns of slew at the slow corner
   (0.12 ns at the typical corner, against sign-off's limit of 0.150 ns), and each buffer above
   the smallest of ``buf_8`` and ``buf_16`` that keeps the next level within 0.10 ns. The tree
   is then trimmed as before. Resized in place on r18's wires, this gives 63.86 mW, 15.63 mW
   less (clock buffers 33.12 to 18.03 mW, registers 29.07 to 28.54 mW). Leaves sized alone
   give 67.74 mW, and ``buf_4`` branches a further 2 mW at 0.5 ns more insertion, over its
   budget. The record is run r18's power split.
2. Register clock gating, 4.63 mW by the load rates below.
3. SRAM clock gating is not taken. The SRAM Liberty charges no clock-pin energy with
   ``A_MEN``, ``A_WEN`` and ``A_REN`` all low, and 0.31 to 1.94 pJ a cycle with ``A_MEN`` low
   and either of the others high, which the wrappers give (``A_REN`` is the inverse of the
   write). All 14 SRAMs idle in every cycle would cost at most 0.62 mW, against 49.6 pJ for a
   read of a 256x64 macro.

The expected total is 79.49 - 15.63 - 4.63 = 59.2 mW, 4.8 mW under the target. Both estimates
keep r18's wires and the workload's activity, so the rebuilt layout is measured again. Sign-off
read 63.12 mW for the sized tree alone on the release 1.0 RTL (run r19) and 58.53 mW with the
gating (run r23, and the release run r24, whose final layout is r23's byte for byte): clock
buffers 16.54 mW, clock gates 0.11 mW, registers 24.23 mW, logic 9.12 mW and SRAMs 8.53 mW.

Register groups
~~~~~~~~~~~~~~~

``scripts/load_rates.sh`` runs the workload on the RTL (57,630 ``clk_core`` and 41,909
``clk_mac`` cycles) and counts, for every group of registers under one load enable, the
cycles in which its clock runs and those in which it loads. A group is a candidate with 16 or
more registers that load in fewer than half of their clocked cycles. Inside an engine only the
cycles in which the engine's gate is on count (65.2% of the run). A group's saving is its
registers' clock-pin power in the cycles in which they no longer clock, less the new gate's
own cost of about two and a half clock pins while its clock runs, at 5.5 uW a clock pin on
``clk_core`` and 4.0 uW on ``clk_mac``.

.. list-table:: Groups gated in release 1.1
   :header-rows: 1

   * - unit
     - registers
     - bits
     - enable
     - clocked
     - load rate
     - saving
   * - engine array
     - result buffer of each engine (slot, group, matrix, scales)
     - 3 x 90
     - ``buffer_load[e]``
     - 100%
     - 0.59%
     - 1,435 uW
   * - engine
     - ``v``
     - 3 x 64
     - state ``PRECODER_WAIT``
     - 65.2%
     - 3.64%
     - 636 uW
   * - engine
     - ``h``
     - 3 x 64
     - state ``CHANNEL_WAIT``
     - 65.2%
     - 3.64%
     - 636 uW
   * - engine
     - ``norm_value``, ``norm_zeros``, ``row_one_shift``, ``scale0``
     - 3 x 42
     - target ``TO_NORM``
     - 65.2%
     - 0.91%
     - 421 uW
   * - configuration decoder
     - ``cb_load_address``, ``cb_load_data``
     - 72
     - ``entry_write``
     - 100%
     - 0.44%
     - 381 uW
   * - engine
     - ``det_re_size``, ``det_re_negative``
     - 3 x 25
     - target ``TO_DET_RE``
     - 65.2%
     - 0.91%
     - 239 uW
   * - engine
     - ``det_im_size``, ``det_im_negative``
     - 3 x 25
     - target ``TO_DET_IM``
     - 65.2%
     - 0.91%
     - 239 uW
   * - slot sequencer
     - ``completed_slot``, ``completed_cycles``, ``completed_longest``
     - 34
     - ``last_result``
     - 100%
     - 0.01%
     - 173 uW
   * - configuration decoder
     - ``entry_low``
     - 32
     - first word of an entry
     - 100%
     - 0.44%
     - 162 uW
   * - report builder
     - ``response``
     - 32
     - ``fb_read_data_valid``
     - 100%
     - 3.55%
     - 156 uW
   * - report builder
     - ``packed_word``
     - 32
     - status word or response
     - 100%
     - 3.56%
     - 156 uW

Every enable is a register or a decode of a state or target register, so it settles early in
the cycle, as the gate needs: the gate's clock pin sits ahead of its registers by its
subtree's delay. Synthesis keeps 24 bits of ``response`` and 30 of ``packed_word``, which
brings the sum from 4,634 to about 4,581 uW.

Candidates that are not gated, with their savings by the same rule:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
     - load rate
     - saving
     - why not
   * - transmit FIFO
     - ``memory`` entries
     - 8 x 33
     - 0.12%
     - 1,340 uW
     - the crossing is declared on ``memory``, and Yosys cannot map one memory written on eight
       gated clocks; the write enable is eight levels deep
   * - receive FIFO (``clk_mac``)
     - ``memory`` entries
     - 8 x 33
     - 0.16%
     - 974 uW
     - as above, and the enable starts at the ``mac_rx_valid`` port
   * - CORDIC
     - ``x``, ``y``, ``z``
     - 3 x 60
     - 24.5%
     - 460 uW
     - the subject of the proof of mutant 24
   * - divider
     - ``held_divisor``, ``triple_divisor``; ``remainder``, ``bits``
     - 3 x 26; 3 x 24
     - 1.82%; 12.7%
     - 248 uW; 198 uW
     - not needed for the target
   * - engine array
     - ``buffer_cycles``
     - 3 x 16
     - 2.01%
     - 217 uW
     - not needed for the target
   * - receive FIFO
     - ``read_data``
     - 33
     - 0.91%
     - 166 uW
     - enable six levels deep
   * - engine
     - ``b_re``, ``difference``, ``power_exponent``, ``power_mantissa``, ``phi``
     - 3 x 16 to 18 each
     - 0.91%
     - 144 to 165 uW each
     - not needed for the target; ``phi`` is in the proof of mutant 24
   * - transmit FIFO (``clk_mac``)
     - ``read_data``
     - 33
     - 1.28%
     - 120 uW
     - enable from the ``mac_tx_ready`` port
   * - smaller groups
     - slot sequencer results, quantizer and array request fields, decoder entry address,
       array result cycles
     - 16 to 24
     - 0.45 to 1.78%
     - 74 to 116 uW each
     - not needed for the target

Left out by the rule are every group under 16 registers (``g``, ``w``, the inverse and
determinant mantissas, the slot fields and the job registers among them) and two that load in
more than half of their clocked cycles (``engine_cycles`` with the job registers at 65.7%,
``slot_cycles`` at 66.3%).

Each new gate is a ``clock_gate`` instance in the RTL whose enable is the group's existing load
enable, so no state is added and the group's enable multiplexers go. The flow places every gate
at the centre of its registers. The spare flops, the A1 flag's flop among them, stay on
ungated ``clk_core`` leaves, so that an ECO can use them in every cycle.

Revision A1
-----------

A1 changes metal only. Its two changes are designed in from A0:

1. LLR scale saturation. Each stream's 16-bit scale product register keeps bit 15 in A0,
   although A0 leaves it unread, because synthesis would otherwise remove it with its carry
   logic and no spare could rebuild it. A1 ORs stream ``i``'s bit 15 into stream ``i``'s eight
   output bits with 16 of its own OR2 cells beside the product registers. Where a product
   bit reaches the output queue through hold delay cells that also feed a scan link, the
   OR2 reads the bit at the end of those cells and bit 15 through the stream's two A1 delay
   cells, so that the queue registers keep their hold delay. The ECO takes no cell of a
   spare group, and it stops if an A1 cell that it needs is missing or already used.
2. Overrun flag. The sequencer's ``slot_start`` pulse and ``jobs_running`` signal exist in A0,
   and the status word has a reserved bit that reads 0. A1 takes one spare scan flop as a
   sticky flag (D = Q or (``slot_start`` and ``jobs_running``)), cleared only by the core
   reset, and drives the reserved bit from it.

A load that stays on a changed net keeps its A0 clock but can lose the wire that delayed its
data. On run r35's A0, the multiplexer load that left ``u_combiner.scale_product_1[14]`` took
0.111 ns from the scan link into ``spare_85_sdfrbpq_1``, which is clocked 0.24 ns after the
product register on its ungated leaf, and A1's sign-off read -0.004 ns of hold there at the
fast corner. A second pass of the ECO (``flow/eco_a1_hold.tcl``) therefore takes every load of a
changed net that the first pass's extraction puts under 0.05 ns of hold at any corner
(``A1_HOLD_MARGIN``) and moves it behind the nearest free A1 delay cell, whose input joins the
changed net. It reads the database that the first pass wrote before extracting, routes only
the nets that it changes, repeats the antenna rounds and the check that no cell was added,
removed, moved or resized, lists the nets it changed for the netlist comparison, and stops if
a load stays under the margin or no delay cell is free. On run r35's A0 it moved that one scan
link behind ``spare_a1_dlygate4sd3_2`` (62.5 um away): +0.254 ns of hold at the fast corner in
the flow's extraction, and setup +0.022 ns and hold +0.007 ns over the block, as A0's.

A tie cell (``u_config_sequencer.u_overrun_reserved``) drives the reserved bit in A0, not a
constant. With a constant 0 there, bit 31 of every transmit word equals the first-word flag,
and synthesis stored both in one register in each transmit FIFO entry and on the MAC side, so
no spare could have set the bit alone (A1 trial on run r11). The floorplan keeps the tie cell
and its one load through the tie repair, and A1 moves that load to the flag. This is an RTL
change after the freeze, with the trial as its reason. It adds nine flops and 490 cells, and
synthesis gives 45,835 logic cells against 45,636.

Revision A2
-----------

A2 adds a sticky flag, status word 2 bit [24] (``saturated``), that tells firmware whether a
slot's LLR gain drives the scales into A1's saturation. A0 did not foresee it, so it is built
from the spare lattice on A1's layout, with A0's base layers unchanged. The interface document
gives its rules at the ports (section "Status word"). In short, a tone whose scale product
reaches 2^15 on either stream sets it, a control packet with bit [2] set clears it, a
saturation at the edge of a clear wins, and reports read it without side effect. Apart from
that clear, only the core reset clears it.

We rejected a flag that clears on read. Status requests are also how firmware waits for a
configuration to take effect, so every such wait would erase the flag, and a report cut by a
MAC reset after its words were taken would lose it for good, the hazard that made A1's overrun
flag clear on the core reset alone. Write one to clear has its own gap: a saturation after
firmware's last status report and before its clear is not reported. Firmware tunes a gain by
clearing the flag, letting a slot pass and reading it, and the interface document states the
gap.

The RTL change is ``eco/a2_rtl.patch``, applied by make over A1's patch to a copy of the
RTL. It holds the same logic that the ECO builds, one flop and a few gates:

.. list-table::
   :header-rows: 1

   * - signal
     - module
     - function
   * - ``saturation_event``
     - ``combiner``
     - ``valid[6]`` and (``scale_product_0[15]`` or ``scale_product_1[15]``), the tone that
       enters the output queue at T+7
   * - ``saturation_clear``
     - ``config_decoder``
     - ``control_write`` and ``word_data[2]``
   * - ``saturated``
     - ``config_sequencer``
     - flop on ``clk_core`` and ``core_rst_n``, D = ``saturation_event`` or (``saturated``
       and not ``saturation_clear``)
   * - ``status_word2[24]``
     - ``config_sequencer``
     - ``saturated``, loaded into ``packed_word`` at ``STATUS_FIRST``

In A0's netlist bits [31:24] of status word 2 are constant 0, so the report builder's
``packed_word[24]`` loads 0 at ``STATUS_FIRST`` and the feedback byte otherwise. The register
survives synthesis because feedback reports shift slot bytes through it. A2 rebuilds its D
input as the existing term or (``STATUS_FIRST`` and the flag). The flag is one lattice flop,
and the event is formed from lattice gates beside the scale product registers at the east end
of the combiner band, while the clear and the packing register are in the MAC band. The route
between them runs 2.6 to 3.3 mm through the gaps in the macro rows, or about 1 mm less through
row D's gap between T2 and T3. If one cycle can't hold the whole crossing, the flag flop stands
at a lattice group part way, so that the event, the clear and the flag's output each cross part
of the distance in their own cycle. Every path stays a single-cycle path with no exception. The
change, repeaters and hold cells included, stays under 30 gates and one flop.

The ECO (``flow/eco_a2.tcl``) finds these nets by query in A1's final database and places the
flag in the engine band, at the group whose longest route to the event, the clear and the
readout groups is shortest. Run record r41 gives the groups, the budget and the routes. Each
crossing is then under 1 mm and fits one cycle with over 0.9 ns to spare, so no path needs a
second flop.

A group whose cells are connected no longer counts as a complete spare group, so A2 leaves
holes in the lattice around the nine groups it uses. The 60 um coverage is a target on where A0
places its spares, and A0 and A1 still pass it. On A2 the floorplan check
(``make check-floorplan-a2``) still fails any cell added, moved or resized against A1 and every
other floorplan target, but reports the coverage as a figure: the groups used, the farthest
cell place from a complete group that remains and the share of cell places beyond 60 um. This
is the reach left for the next change, not a pass or a fail.

Verification
------------

The self-checking testbench drives the block at its ports and compares every output with the
reference model, and sign-off runs it on the RTL and on the netlists, measures its coverage and
draws mutants from the RTL. Three mutants of the draw survived the first bench. Each is now
caught by a bench run or proved to change no output, as below.

Mutant 23 drops ``mac_alive_at_core`` from ``core_run`` in ``rtl/link_reset.sv``, so that the
core goes on using its FIFO halves for one cycle after it sees the MAC side's alive flag fall.
The interface document gives the cycle in which the core takes a received word ("Handshake
between the domains"), and the run ``test=mac_reset`` sweeps a MAC reset across the five
``clk_core`` edges after a control word's transfer. A status report after each reset shows
whether the packet was executed, and the run fails on the mutant at the second edge.

Mutant 24 forces bit 3 of the subtracted angle in ``theta_sum`` of ``rtl/jacobi_engine.sv`` to 1,
and it is proved to change no output of ``jacobi_engine``. The change moves the theta index only
at the angles 1171, 3511, 8192, 8193 and 10533, and a finished CORDIC run never ends there,
because every final angle is 0 or 16384 plus or minus the twelve arctangent steps. The proof in
``formal/theta_index.sby`` has three parts. For ``jacobi_cordic`` alone, with free inputs and a
free start state, we show that after a clean load the angle equals the pre-rotation plus one
signed arctangent for each iteration so far, and that every finished angle gives the same index
with the stuck bit. In the engine we show that pass 1 never stalls and that the index is
captured at step 40, when the CORDIC run loaded at step 26 has finished. A miter of the engine
and its Yosys mutant from one shared state then shows that the outputs and the next state are
equal whenever the captured angle keeps its index, so the two engines never diverge.
``scripts/prove_theta_index.sh`` runs every part in about 20 seconds, and
``scripts/prove_theta_index.sh selftest`` requires the same proofs to fail on three broken
copies.

Mutant 112 removes the reset of ``w_write_valid`` in the engine array. It changes nothing that
the combiner takes, so we answer it with a proof rather than a bench case. The proof runs the
engine array beside a copy whose ``w_write_valid`` loads at every clock edge, reset or not,
gives both the same inputs and the same engine outputs, and requires every port of the two to
agree. The write port's valid, slot and group may differ only while the combiner's write grant
is low. The proof assumes that a run starts in reset, that a core reset is released only after
a clock edge inside it, that an engine offers no result while its reset is low, and that the
combiner grants no write before the first edge after a reset. The third assumption is proved on
the engine in the same run. The second follows from the minimum reset length and the reset
synchronizer, and the fourth is the combiner's write grant register, cleared by the same reset,
which we have read but not proved. The asynchronous reset is modelled in SBY's multiclock mode,
so a reset can begin and end between clock edges. ``scripts/prove_w_write_valid_reset.sh`` runs
``formal/w_write_valid_reset.sby`` (the miter on ``abc pdr``, in about two and a half minutes,
since k-induction did not close at depth 5), and its ``selftest`` requires the proof to fail when
a reset may end without a clock edge or when the copy holds ``w_write_valid`` through the reset.

Release 1.1 gated the engine's n^2 registers on the target ``TO_NORM``, and the draw on that
RTL has a new survivor: bit 3 of ``finish_target`` forced to 1 in the gate's enable, so that the
n^2 registers also load at the ``TO_G0`` finish of pass 2. ``TO_NORM`` loads them again before
any reader, so nothing the engine array takes changes. The mutant does show on the engine's
``result_scales`` while ``result_valid`` is low, and the array takes the scales only with
``result_valid`` high, so no bench case can catch it. ``formal/norm_window.sby`` runs a miter of
the engine and its Yosys mutant from zeros, with the kit's gate model turned into load enables,
and proves by k-induction that every output but the scales is equal in every cycle, that the
scales are equal while ``result_valid`` is high, and that every register is equal outside the
window from a ``TO_G0`` finish to the next ``TO_NORM`` finish. A second task proves on the engine
alone that no reader of those registers acts inside the window. ``scripts/prove_norm_window.sh``
takes about 8 seconds, and its ``selftest`` requires the proofs to fail on copies whose gate
also opens at ``TO_W0``, whose normalizer reads inside the window, or whose gate is always on.

Sign-off counts these mutants as survivors, because it does not read the proofs. Its figure
after the ``mac_reset`` run was 29 of 30 caught in the whole draw and 19 of 20 in control logic,
and on the release 1.1 RTL it is 28 of 30 and 19 of 20. The draw moved with the RTL, so there
the gate mutant is number 25, the former mutant 24 is number 26, and 112 keeps its number.
