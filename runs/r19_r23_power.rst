Runs r19 to r23: release 1.1, a sized clock tree and register clock gating
===========================================================================

Release 1.0 drew 79.49 mW on the workload run (run r18's power split). Release 1.1 sizes the
clock tree to its loads (leaves to 0.20 ns of slew at the slow corner, branches to 0.10 ns with
``buf_8`` or ``buf_16``) and gates eleven register groups that seldom load, each run built from
a clean checkout at OpenROAD's pinned 8 threads unless said otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it tried
     - reached
     - outcome
   * - r19
     - 402dbae
     - the sized tree alone, on the release 1.0 RTL
     - final, sign-off of A0
     - 63.12 mW; 28 checks pass, ``clocks`` fails on port-register skew (0.578 ns against 0.5)
   * - r20
     - a93c740
     - the sized tree with register gating
     - detail route, stopped
     - after the tree, two SRAM clock pins read 0.32 and 0.34 ns of slew at the slow corner
   * - r21
     - 0d527a5
     - an SRAM without an ungated leaf within 300 um gets a leaf of its own
     - final, sign-off of A0, stopped
     - 58.60 mW; ``clocks`` fails on port-register skew (0.622 ns) and clock-pin slew (152 ps
       against 150 at the typical corner), ``antenna`` on two nets
   * - r22
     - 2b776c9
     - r21 to its ECO, then a fix stage that upsizes slow leaves and the clock paths of late port
       registers
     - fix, stopped
     - the flow's own mean arrival read 0.3 ns above sign-off's, and upsizing alone did not
       bring the port registers in
   * - r23
     - 08cd566
     - r21 to its ECO, then the fix stage on sign-off's latencies, taking delay buffers out first
     - ``make signoff``, both revisions
     - 58.53 mW; sign-off of A0 passes every check but ``record``, which holds release 1.0's
       figures until ``--record``

Tree first
----------

Run r19 rebuilt release 1.0's tree with the sizing, on the release 1.0 RTL, so that the tree's
share is measured on its own. Sign-off reads 63.12 mW against the estimate of 63.86 mW on r18's
wires, with setup +0.170 ns and hold +0.023 ns at their worst corners, clock-pin slew 143 ps at
the typical corner, and every check but ``clocks`` (and ``record``, whose figures are r18's)
passing.

.. code-block:: text

   kind            r18 (1.0)   r19 (tree)   r21 (tree, gating)
   clock buffers     33.12        17.25        16.62
   clock gates        0.06         0.06         0.11
   registers         29.07        28.52        24.22
   logic              8.70         8.75         9.11
   SRAMs              8.53         8.53         8.53
   total             79.49        63.12        58.60

The clock buffers fell by 15.9 mW, as estimated, and the registers' own clock-pin power fell
slightly with the slower leaf edges. The sized branches made the longest branches slower, and
one register of the combiner queue's write pointer, a port register of ``dmp_ready``, arrived
0.578 ns after the mean, against sign-off's 0.5 ns:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.57791 ns (at most 0.5),
        u_combiner.u_queue.write_pointer[1]$_DFFE_PN0P_/CLK at 3.102, mean 2.524; 6 of 238 port registers over

Gating
------

Run r20 added the 23 new gates. With 5,428 of the 6,718 core registers now behind gates, the
nearest ungated leaf with room lay up to 714 um from some SRAMs, and two SRAM clock pins read
0.32 and 0.34 ns of slew after the tree, which no leaf size mends. We stopped it at detailed
routing. From run r21 on, an SRAM with no ungated leaf within 300 um gets a leaf buffer of its
own beside its clock pin, on the nearest branch net that drives leaf buffers, so that it arrives
with the other leaves. Eight SRAMs took one, and every sink met 0.20 ns after the sizing.

Run r21's sign-off reads 58.60 mW. The gating took 4.3 mW off the registers, close to the 4.6 mW
of the load rates, and the tree another 0.6 mW. Setup and hold pass, and three checks fail:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net20208 on Metal4 at u_channel_tracker.g_bank[1].u_channel.u_macro/A_DIN[23]
        (ratio 220.34, at most 200.00), net19906 on Metal3 at u_combiner.u_banks.g_bank[1].u_matrix.u_macro/A_ADDR[1] (ratio 288.99)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.62181 ns (at most 0.5), dmp_data[30]$_DFF_P_/CLK at 3.622, mean 3;
        77 of 239 port registers over
   fail slew/func/typ_1p20V_25C: 152.46 ps (at most 150), u_combiner.u_multiply.reduced[0][85]$_DFF_P_/CLK; 8 of 7046 pins over

The ``dmp_data`` registers sit under the combiner queue's head gate, and ten of the tree
builder's delay buffers (``delaybuf_25`` to ``delaybuf_34``, 1.9 ns together) stand before the
gate. The builder sized those chains to balance the tree as it built it, with ``buf_16``
leaves, and after the sizing they delay that subtree too much.

The last-fix stage therefore does two things before its electrical and timing repair. Each leaf
whose sinks read over 0.22 ns at the slow corner on the routed wires is upsized one step (38
leaves on r21's ECO database). Each port register later than 0.30 ns (the specification's port
budget) after its clock's mean loses one delay buffer from its clock path, or where there is
none has the lowest buffer upsized, round by round, with latency and mean taken as sign-off
takes them (midway between early and late). Run r22 used the flow's own mean of late
arrivals, which read 0.3 ns above sign-off's; 138 registers stayed over and the stage was
stopped. On sign-off's figures the same database needs five delay buffers out:

.. code-block:: text

   clk_core port registers over 0.300 ns after the mean 3.143 ns: 129, worst 0.661 ns
   clk_core port registers over 0.300 ns after the mean 3.138 ns: 77, worst 0.541 ns
   clk_core port registers over 0.300 ns after the mean 3.134 ns: 77, worst 0.440 ns
   clk_core port registers over 0.300 ns after the mean 3.129 ns: 50, worst 0.342 ns
   clk_core port registers over 0.300 ns after the mean 3.124 ns: 0, worst 0.258 ns
   for port registers: 5 delay buffers taken out, 0 clock buffers upsized

The extra reroute also left two nets over the antenna ratio after two rounds on r19's database
(ratios 224 and 213), so the stage now runs up to four. On r19's database the earlier form of
the stage (upsizing only, on the flow's mean) gave port-register skew 0.331 ns and clock-pin
slew 126 ps at sign-off.

EST-0026 at global route
------------------------

Every global route prints the 1,000-message limit of ``EST-0026`` (missing route to a pin),
all during the third overflow iteration of the second route, the one after the antenna diodes.
The nets named are two-pin nets, a gate driving a register's D pin, whose pins lie in different
GCells (250 nets checked on r18). The router's timing-driven mode estimates parasitics of the
critical nets during that iteration, while some of them are ripped up. The same stage run on
r18's tree database with ``-critical_nets_percentage 0`` for the second route printed none,
with the same 64,491 nets routed and 4,921,862 um of wire against 4,921,207. The first route,
which is also timing driven, prints none, and the final estimate runs after the message limit,
so it would not show any of its own. The flow is unchanged, since the warnings come from a
transient state inside the router and the routes are complete.

Run r23
-------

.. image:: r23_routed.png


Run r23 is ``make signoff`` in a clean checkout of 08cd566 whose ``build/`` held r21's stages
up to the ECO, copied, whose input hashes make found unchanged. The fix stage took 38 leaves up
one size, took five delay buffers out of the combiner queue's head-gate branch, and needed all
four antenna rounds (3, 1, 1 and 0 nets). Sign-off of A0:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   FAIL  record       15 of 19 items passed
           fail power_mw: 58.53, recorded as 79.487 (within 1.59)
   SIGNOFF FAIL sanya_bfrx (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (1.0)
     - r21
     - r23
   * - workload power
     - 79.49 mW
     - 58.60 mW
     - 58.53 mW
   * - setup, worst corner
     - +0.206 ns
     - +0.037 ns
     - +0.058 ns
   * - hold, worst corner
     - +0.059 ns
     - +0.054 ns
     - +0.053 ns
   * - port-register skew
     - 0.289 ns
     - 0.622 ns
     - 0.256 ns
   * - clock-pin slew, typical
     - 77.5 ps
     - 152.5 ps
     - 127.2 ps
   * - antenna nets
     - 0
     - 2
     - 0
   * - static IR drop
     - 0.075%
     - 0.070%
     - 0.070%
   * - logic cells
     - 45,821
     - 43,251
     - 43,251

.. code-block:: text

   kind                   mW   share
   clock buffers       16.54   28.3%
   clock gates          0.11    0.2%
   registers           24.23   41.4%
   logic                9.12   15.6%
   SRAMs                8.53   14.6%

Against the specification's expectation (79.49 less 15.63 for the tree and 4.63 for the gating,
59.2 mW), r23 is 0.7 mW lower. The setup slack fell from +0.206 to +0.058 ns. The starting
utilization on the frozen outline is 52.27% (52.89% in release 1.0), and the spare groups are
3.17% of the placed cell area at insertion.

``make signoff``'s power-split step failed in r23 on an antenna diode of an input port's net,
which the script of 08cd566 could not place in a unit, since it read bus ports as whole names.
The script was corrected (commit b34cc96) and run again on r23's sign-off, giving the table
above.

On the same database ``signoff run signoff/sanya_bfrx.toml --record`` then said
``SIGNOFF PASS sanya_bfrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
and renewed ``runs/signoff.csv``, and ``--release`` said ``SIGNOFF PASS sanya_bfrx: 30 passed;
not applicable: frozen, rebuilt, levels, faults``.

The project's own checks in r23's ``make signoff`` on A0: scan shift through all eight chains
passes (1,278 cycles at 40 ns) and its cut-chain copy fails; the four-state reset run passes and
its cut-reset copy fails; the floorplan check passes on the placement and on the final layout,
with 38 clock gates whose test enables all reach ``scan_en``, and each bad copy fails, the copy
with one gate on ``test_mode`` among them; the SRAM output registers lie 30.9 to 38.9 um from
their pins. The clock tree budget check fails at both corners (slow: skew 1.056 ns, insertion
3.885 ns; fast: skew 0.541 ns), and its row in ``signoff/pending`` names this tree.

Revision A1 was rebuilt by ``make a1-eco`` on r23's final database (18 OR2, one AND-OR and
one flop from spares; 161,363 cells compared, no difference in master or place). Its sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  record       15 of 19 items passed
           fail power_mw: 58.532, recorded as 79.487 (within 1.59)
   SIGNOFF FAIL sanya_bfrx_a1 (not signed off): 30 passed; failed: record

The RTL proof that failed on release 1.0's A1 (a ``tool:`` row, ``runs/a1_rtl_proof.rst``) passes
here, so the row is removed. The engines' RTL changed with the gating, and we have not traced
why the proof pairs the two now.

The project's scan shift run fails on A1, and so does the floorplan check: chain 0 stops after
361 registers at ``u_combiner.scale_product_0[7]``. Its output drives two hold delay cells
(``hold25033``, ``hold25032``) that feed the next link's SCD and four functional loads, and the
ECO's test for a scan-only repeater counted such a shared chain as functional, so it moved the
pair onto the saturation OR2. Release 1.0 had no shared chain there. The ECO now stops on a
repeater that serves both kinds; giving the scan link its own connection is left open, so A1 of
release 1.1 is not signed off. The layout comparison of A0 and A1 passes (placements of 161,363
cells identical, only Metal1 to Metal5 and Via1 to Via4 changed), and so does the netlist
comparison (161,363 cells and 194,847 pin connections of A0, every difference on the 46 nets
that the ECO lists), whose copies with a moved cell or a moved engine connection fail. The netlist
comparison cannot see the broken scan link, since the moved delay cell's input is on one of the
listed nets. The four proofs pass with their self-tests. r23's ``make signoff`` took 2 h 16 min
(8,154 s) from the fix stage on and exited with status 2, from the power-split step, A1's
``record`` and scan shift and floorplan checks, and the clock tree budget check of both
revisions.

Left open by run r23
--------------------

``make signoff`` had not yet run once from a clean checkout of the final commit. r23 reuses
r21's stages up to the ECO, whose inputs it hashed as unchanged. A1's figures were not recorded
again, so its ``record`` item still failed, and A1's scan link was not yet split from the shared
hold delay cells. All three are closed since: the A1 builds on r23 are in
``runs/a1_trial.rst``, and run r24, the release 1.1 run, in ``runs/r24_release.rst``.
