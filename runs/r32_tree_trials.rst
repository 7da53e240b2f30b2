r32: the 800 um repeater tree in functional mode, and hold repair on fixed parasitics
======================================================================================

Run r32 is a set of tree-stage trials for release 1.3, all on run r29's placement (commit
4a82dfa's flow, placement stage unchanged), with run r28's fitted estimate (commit ce00ad8) in
place of the new fit, which had not landed. Each trial ran ``flow/cts.tcl`` of this branch at 2 to
4 threads through a small wrapper that sourced the fitted estimate after ``flow/common.tcl`` and
wrote the database after balancing and before hold repair. Every trial reads the functional
constraints and then the ``scan_en`` case of sign-off's functional mode. Arrivals are at the
slow corner on global routes unless marked. Trial t1 is the stage of commit 4a82dfa with the
EST-0104 fix and ``flow/constraints/func.sdc`` alone, from the trial that traced EST-0104
(run record r28). Its balanced database was read here in functional mode like the others.

Hold endpoints before repair
----------------------------

Hold was read at the fast corner in functional mode on the balanced tree, before
``repair_design``, for every endpoint below 0.04 ns of slack. An endpoint counts as a skew case
when its slack would be met with the capture clock at the launch clock's arrival, and as short
data otherwise. Port inputs have their input delay at the clock's mean arrival.

.. list-table::
   :header-rows: 1

   * - endpoints with negative hold slack
     - cause
     - t1: count, sum (ns)
     - trial A
     - trial C
   * - SRAM data, address and mask pins
     - short data
     - 426, -81.3
     - 438, -82.1
     - 436, -75.4
   * - SRAM data, address and mask pins
     - skew
     - 191, -18.9
     - 181, -19.6
     - 157, -10.6
   * - registers behind the FFT and estimator ports
     - skew
     - 128, -11.6
     - 131, -14.5
     - 112, -7.4
   * - scan links between functional registers
     - skew
     - 20, -0.4
     - 17, -0.4
     - 33, -1.0
   * - scan links into or out of spare flops
     - skew
     - 23, -0.7
     - 15, -0.6
     - 22, -0.8
   * - all
     -
     - 788, -112.8 (WNS -0.385)
     - 782, -117.2 (WNS -0.381)
     - 760, -95.2 (WNS -0.363)

The SRAM pins are most of it: 528 to 555 data pins (``A_DIN``) and about 32 address and 32
mask pins, launched on trial A mainly by ``u_jacobi_array.buffer_matrix`` (256), the tracker's
``data_held`` registers (169) and ``cb_load_data`` (64). Their hold requirement at the fast
corner is about 0.33 ns, and clock-to-output plus wire gives 0.19 ns, so 436 of them miss even
with equal clocks. That is the SRAMs' own hold time, which no balanced tree removes, and hold repair
takes them. The rest comes from skew. On trial A the four combiner matrix SRAMs, the combiner
queue and the spare flops at the ends of the combiner band were the latest pins of the tree
(2.63 to 2.67 ns against a median of 2.30 ns), so the SRAMs were clocked 0.15 ns after their
launching registers at the fast corner, and the FFT input registers at the same band end
0.21 ns after the clock's mean. The scan links that miss join registers whose clock paths part at
the root, a chain step from one band to another. They are 55 endpoints and 1.8 ns of the 95 ns,
so the chains were not stitched again after the tree. Hold repair gives each one delay cell, and
the scan shift run passes on trial C's database.

The cause in the tree is the late end of the combiner band. Its path holds two buffers that
only keep the tree equally deep (one load, 10 um away), which trial C takes out. With it, the
matrix SRAMs sit 0.06 to 0.13 ns after the mean, the skew share of the SRAM misses halves
(-19.6 to -10.6 ns) and that of the port registers too (-14.5 to -7.4 ns).

The 924 endpoints at -0.728 ns recorded for t1 (run record r28) are the hold repair's own
figure, which is the worst over both corners: at the slow corner the SRAM inputs' hold reads
worse than at the fast one (-0.737 against -0.371 ns on trial A's database before hold repair).

Tree trials
-----------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - after balancing (ns)
     - balancing stages
   * - t1
     - commit 4a82dfa, ``func.sdc`` alone
     - 2.276 to 2.731
     - 421
   * - A
     - commit 4a82dfa's tree (buf_16 on every upper buffer, 97th percentile, 0.2 ns step)
     - 2.261 to 2.683
     - 434
   * - B
     - as A, upper buffers sized for 0.10 ns of slew (276 buf_8, 4 buf_16)
     - 1.732 to 3.399 before balancing (A: 1.613 to 2.824); stopped
     -
   * - C
     - as A, depth stages taken out on late branches, buf_8 on early branches, 99th
       percentile, 0.15 ns step
     - 2.320 to 2.535
     - 718

Trial B shows that sizing the upper levels for slew alone puts the latest pin 0.58 ns later:
``sg13g2_buf_8`` meets 0.10 ns of slew on almost every upper net but is slower on the long ones,
and the path to the far end of the combiner band runs through eleven of them. Trial C keeps ``sg13g2_buf_16``
on the late branches and gives 93 upper buffers on branches 0.3 ns or more early
``sg13g2_buf_8``. Taking out the two depth stages moved the latest pin from 2.824 to 2.642 ns
before balancing:

.. code-block:: text

   clk_core trim round 1: target 2.616 ns, latest 2.824 ns, 1 depth stages taken out
   clk_core trim round 2: target 2.559 ns, latest 2.724 ns, 1 depth stages taken out
   clk_core: 93 upper buffers on branches 0.30 ns or more before the target 2.558 ns take sg13g2_buf_8
   clk_core arrivals: 6698 pins, min 2.320 mean 2.380 max 2.535 ns

The project's clock tree check (``scripts/check_clock_tree.tcl``, spare flops still in one
unit) was run on each stage database after a fresh global route, with the fitted estimate:

.. list-table::
   :header-rows: 1

   * - end of the tree stage
     - trial A, slow
     - trial C, slow
     - trial C, fast
   * - earliest and latest pin (ns)
     - 2.202, 2.694
     - 2.283, 2.576
     - 0.966, 1.150
   * - skew over all pins, target 0.40 ns
     - 0.492
     - 0.293
     - 0.185
   * - worst unit skew, budget 0.30 ns
     - 0.490 (spare flops), 0.461 (combiner)
     - 0.293 (spare flops), 0.234 (combiner)
     - 0.184 (spare flops)
   * - port registers from the mean, worst
     - 0.361 (FFT and demapper)
     - 0.161 (demapper)
     - 0.078
   * - lines over budget
     - 6
     - 0
     - 0

Trial D ran the stage again with commit 78a5e12, where the shaping procedures share one reader
of the arrivals, and gave trial C's figures to the picosecond at every step. On the placement
estimate, as ``make check-clock-tree-cts`` reads it, trial D's database reads 2.085 to 2.377 ns
at the slow corner (skew 0.292 ns, spare flops 0.292 ns) and 0.866 to 1.000 ns at the fast one,
and passes. The stage's own reading on its incremental routes is 2.301 to 2.662 ns (0.361 ns),
since the repairs after balancing reroute clock nets around the new cells. Both are within
0.40 ns.

Hold repair
-----------

The hold repair writes the global routes' parasitics per corner, reads them back and repairs on
them, with the nets that it changes estimated from placement. Its first iteration reads the
parasitics read back (-0.589 ns at the slow corner on trial A's database, which the report
before it gives too), so it does not route per endpoint. The routes are then renewed
incrementally.

.. list-table::
   :header-rows: 1

   * - step
     - trial A
     - trial C
   * - setup repair on global routes: setup slow / hold fast (ns)
     - -0.369 / -0.356
     - -0.455 / -0.359
   * - first hold pass (margin 0.06 ns): time, buffers
     - 22 s, 1,086 (38 resized)
     - 18 s, 955 (setup margin 0.30 ns)
   * - after renewing the routes
     - -1.724 / +0.009
     - -0.391 / -0.050
   * - setup repair on the renewed routes
     -
     - 43 s, -0.368 / -0.079
   * - second hold pass (margin 0.04 ns): time, buffers
     - 15 s, 4
     - 14 s, 32
   * - end of stage: setup slow (TNS), hold fast / slow
     - -1.724 (-19.3), +0.042 / +0.148
     - -0.408 (-17.5), +0.026 / +0.171

Trial C's tree stage ends with 987 hold cells, where run r30's tree stage (the kit's estimate,
``scan_en`` live) ended with 971. Trial A lost 1.5 ns of setup once the routes were renewed. A delay cell at the output of
``w_write_slot[1]`` drove a net to two SRAM address pins that the placement estimate read as
short and the global route ran at 0.147 pF, 1.49 ns of delay:

.. code-block:: text

   0.611    0.846    3.061 ^ u_combiner.u_banks.w_write_slot[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   0.933    1.489    4.550 ^ hold24514/X (sg13g2_dlygate4sd3_1)
   ...
                     -1.724   slack (VIOLATED)

Trial C's first pass therefore keeps 0.30 ns of setup slack on the paths that it delays, and a
setup repair follows the renewal. The SPEF read back reads setup 0.14 ns better than the
estimate that it came from (-0.173 against -0.314 ns on trial A's database before hold repair),
with hold alike (-0.371 against -0.363 ns); the cause was not traced.

Global route
------------

Trial C's global-route stage (``flow/global_route.tcl`` through the same wrapper, with the
``scan_en`` case added) reads on its fresh routes before repair, and at its end after the
repair, 101 diodes, 118 jumpers and the full route around them:

.. list-table::
   :header-rows: 1

   * - global-route stage, trial C
     - setup slow (TNS)
     - hold fast / slow
   * - before repair
     - -0.204 (-0.47)
     - +0.022 / +0.156
   * - after setup and hold repair (10 buffers, 39 hold buffers)
     - -0.080
     - +0.040 / -
   * - end of stage, after the diodes
     - -0.227 (-0.23, one endpoint)
     - +0.015 / +0.157

The last setup miss is one path in engine 1 whose final ``sg13g2_xnor2_1`` drives 0.174 pF
(1.79 ns) after the route around the diodes. The clock check on the stage's database:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - earliest and latest pin (ns)
     - 2.261, 2.625
     - 0.967, 1.210
   * - skew over all pins
     - 0.364
     - 0.243
   * - worst unit skew
     - 0.302, engine 1 (a miss by 0.002 ns)
     - 0.200, spare flops
   * - port registers from the mean, worst
     - 0.118
     - 0.120

The spread grew by 0.07 ns from the tree stage. Antenna repair put a diode (``ANTENNA_3``) and
a jumper on ``clknet_plan_893``, the 650 um branch above engine 1's clock gate, and its new route
puts 0.19 ns on every register behind that gate (``u_cordic.y_shift[1]`` from 2.408 to
2.602 ns). Clock nets need their antenna repair before balancing, or none, for the tree stage's
balance to hold at global route.

Detailed route
--------------

Trial C's global-route database was routed by ``flow/detail_route.tcl`` through the wrapper, at
5 threads (18 min, no router marker, 112 antenna nets left for the ECO stage). Extracted as
sign-off extracts, it reads setup -0.491 ns (TNS -2.3 ns, engine 1's ``factor_b`` paths, 0.26 ns
below the global-route stage's end) and hold -0.032 ns fast, +0.104 ns slow, in functional mode.
The clock tree check on it, extracted:

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage, global routes
     - detailed route, extracted, slow
     - detailed route, extracted, fast
   * - earliest and latest pin (ns)
     - 2.283, 2.576
     - 2.207, 2.552
     - 0.974, 1.170
   * - skew over all pins
     - 0.293
     - 0.345
     - 0.196
   * - worst unit, spare flops in one unit
     - 0.293 (spare flops)
     - 0.333 (spare flops, a miss)
     - 0.196 (spare flops)
   * - worst unit, each spare flop in the unit nearest to it
     - 0.247 (combiner)
     - 0.280 (combiner)
     - 0.180 (combiner)
   * - port registers from the mean, worst
     - 0.161
     - 0.191
     - 0.131

The spread grew by 0.052 ns from the tree stage to the extracted routes, the latest pin moved
0.024 ns earlier and the earliest 0.076 ns earlier. The ECO, fix and final stages were not run,
so the growth to the final layout is not known.

Power
-----

Worked from the Liberty at 137.5 MHz with every gate open, as in the specification's tree plan,
trial C's tree (178 ``sg13g2_buf_16``, 93 ``sg13g2_buf_8``, 719 balancing ``sg13g2_buf_2``,
1,153 leaves) comes to 20.9 mW against 18.4 mW for run r30's tree and 21.2 mW for trial A's.
Scaled to release 1.2's 10.98 mW of clock buffers, that is about 1.5 mW more, about 54.2 mW in
all against the 54.74 mW bound. No workload power was measured.

The stage through make
----------------------

``make cts`` on the same placement, with ``flow/common.tcl`` as it stands (the kit's estimate),
stopped OpenROAD with a segmentation fault in ``remove_buffers`` (``GlobalRouter::removeNet``)
after the setup repair on renewed routes, which had left six buffers in strings. The first
removal of the stage, before hold repair, took 19 buffers out without fault; trials A to D
found no strings at either place. Commit f47498b leaves the strings after that second setup
repair, and ``make cts`` then passes (kit's estimate, 8 threads): 2.190 to 2.414 ns after
balancing, hold passes of 13 s and 9 s, and at the end of the stage setup -0.055 ns, hold
-0.017 ns fast (one endpoint) and +0.169 ns slow.

Not run or not checked
----------------------

- The new estimate of branch s24-estimate had not landed; every figure is on run r28's fit.
- The trials ran the stage through a wrapper, not ``make cts``, because ``flow/common.tcl``
  still holds the kit's estimate; ``make cts`` ran once, on the kit's estimate.
- The segmentation fault in ``remove_buffers`` was avoided, not traced.
- The ECO, fix and final stages and sign-off were not run on trial C; its spread was read up to
  the extracted detailed routes only.
- The global-route stage's antenna repair moved one clock branch by 0.19 ns (above); the
  global-route stage was not changed here.
- The clock tree check has no global-route mode; the wrapper replaced its placement estimate
  by a global route. It still puts every spare flop into one unit.
- The scan shift run (8 chains, 1,277 cycles) passed on trial C's tree-stage and detailed-route
  databases, not on a final one.
