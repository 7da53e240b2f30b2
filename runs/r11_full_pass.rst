r11: full pass on the row D floorplan
=====================================

This run is the flow at commit d793be5 from synthesis to GDS, then ``make signoff``: the sign-off
command and the project's own scan, reset and floorplan checks on the final database. It has
run r10's floorplan and synthesis, and two changes that r10 called for. Every register that the
tree builder hangs on an upper branch net, or whose clock pin reads over 0.10 ns of slew at the
slow corner after the tree, gets a buffer of its own beside it (136 buffers, nearly all for spare
flops). The ECO stage repeats its timing round once on the wires that the first round routed.

.. image:: r11_routed.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold WNS / TNS (fast)
     - notes
   * - placement
     - +0.076 / 0 ns
     - -0.257 / -18.2 ns
     - ideal clocks
   * - clock tree, repair, legalization
     - -0.379 / -62.7 ns
     - -0.082 / -2.6 ns
     - register clock pins 2.593 to 3.236 ns, mean 2.898 ns (slow, placement wires); SRAM clock
       pins within 0.26 ns of the mean
   * - global route
     - -0.978 / -114.2 ns
     - -0.473 / -107.7 ns
     - FastRoute, no overflow, 172 diodes
   * - detailed route
     - -1.591 / -99.2 ns
     - -0.588 / -168.5 ns
     - 0 markers, 103 nets over the antenna ratio before the ECO
   * - ECO, timing round 1
     - -1.591 to -2.468 ns after rerouting
     - -0.588 to -0.031 ns
     - 1,321 hold buffers, 61 cells resized for setup
   * - ECO, timing round 2, antenna rounds
     - -1.619 / -190.6 ns
     - -0.027 / -0.027 ns
     - 80 hold buffers; antenna rounds left 17, 5 and 5 nets

These are the flow's own figures, with ``scan_en`` live, so they include the paths from the
``scan_en`` port to the scan enables (-0.60 ns), which the sign-off's functional mode holds low.

Where setup is lost
-------------------

The flow's worst functional path after the ECO runs from the ``dmp_ready`` port to ``dmp_tag[1]``.
Hold repair put three ``sg13g2_dlygate4sd3_1`` cells on the input and one in front of the
register, 2.8 ns at the slow corner, for a hold miss at the fast corner, and the setup repair of
the second round cannot take them out again. The five worst ``clk_core`` endpoints of the flow's
report (``dmp_tag`` and ``dmp_scale`` bits) all start at ``dmp_ready`` and carry four such cells. The port's hold budget (minimum input delay 0 against the mean clock arrival,
while the registers behind it are clocked later) sets how much delay the repair adds, and the
repair may break setup while it does so (``-allow_setup_violations``). The recovery paths from
the core reset synchronizer to the spare flops and the combiner's valid flags
(-0.70 ns in the flow's reading) run through a chain of ``sg13g2_buf_1`` cells that placement
repair built.

Sign-off
--------

The sign-off command's own lines (notes left out, each open item's pending text cut):

.. code-block:: text

   PASS  lock design bench size placement structure grid parasitics corners equiv coverage macros
         mutants constrained exceptions sdc gatesim power routing ir lvs drc
   OPEN  antenna      0 of 1 items passed
         fail nets: 5 nets break an antenna rule: net24713 on Metal4 at
         u_channel_tracker.g_bank[2].u_channel.u_macro/A_DIN[30] (ratio 203.71, at most 200.00),
         net22200 on Metal3 at place22198/A (ratio 394.90, at most 200.00), fft_data[20] on Metal4
         at hold27203/A (ratio 200.44, at most 200.00) and 2 more
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 38 pins over; worst
         u_jacobi_array.g_engine[1].u_engine.factor_a[1][0]$_SDFF_PN0_/D 3.748 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 40 pins over; worst slot_valid[1]$_DFFE_PN0P_/Q
         383.8 fF (at most 300)
         fail capacitance/func/fast_1p32V_m40C: 9 pins over; worst
         u_channel_tracker.g_bank[3].u_channel.u_macro/A_DOUT[12] 76.92 fF (at most 64)
   OPEN  slack        36 of 39 items passed
         fail recovery/func/slow_1p08V_125C: -0.93054 ns (at least 0),
         u_core_reset.stage2$_DFF_PN0_/Q to spare_270_sdfrbpq_1/RESET_B; 61 of 1049 endpoints miss
         fail setup/func/slow_1p08V_125C: -1.8664 ns (at least 0), dmp_ready to
         dmp_tag[1]$_DFF_P_/D; 146 of 14724 endpoints miss, by 101.3 ns in all
         fail hold/func/fast_1p32V_m40C: -0.007791 ns (at least 0),
         u_channel_tracker.g_entry[0].data_held[23]$_DFF_P_/Q to
         u_channel_tracker.g_bank[2].u_channel.u_macro/A_DIN[23]; 1 of 14704 endpoints miss
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.52085 ns (at most 0.5),
         u_combiner.u_banks.read_valid$_DFF_PN0_/CLK at 3.26, mean 2.739; 8 of 238 port registers over
         fail slew/func/typ_1p20V_25C: 164.55 ps (at most 150), spare_70_sdfrbpq_1/CLK; 1 of 7112 pins over
   FAIL  crossings    7 of 8 items passed
         fail pending/*: nothing fails under the pending row sanya_bfrx:crossings: remove the row
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row sanya_bfrx:rtl: remove the row

   SIGNOFF FAIL sanya_bfrx (not signed off): 23 passed; failed: rtl, crossings; open: antenna,
   slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Power is 88.9 mW at the typical corner, the cell area 1.083 mm2 and the signal wire 3.78 m
(4.39 m in r09). DRC took 40 minutes and is clean, with the SRAMs read as the kit's black boxes.
The RTL proof now holds on the final netlist (144 of 23,493 compare points rest on 20,000 random
cycles, the Booth products and a few tags), and every crossing has its entry. Both checks failed
only on their stale pending rows, which are removed. With the rows removed, a run of
``signoff run signoff/sanya_bfrx.toml --only rtl,crossings`` on the same database passes both
(verdict PARTIAL, as any ``--only`` run). The worst path of each mode and corner is
in ``r11_worst_paths.txt``, written by ``scripts/worst_paths.py``. The scan-shift mode meets setup
and hold at every corner.

The project's own checks, run by ``make signoff`` on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all eight chains (968, 967, 969, 966, 967, 967 and 967 registers on
       ``clk_core``, 341 on ``clk_mac``)
     - pass, 0 wrong and 0 unknown bits in 1,289 shift cycles
   * - scan shift self-test (chain 0 cut at register 485)
     - the copy fails, as it must
   * - four-state reset run on the final netlist
     - pass, no unknown control output in 1,309 core and 951 MAC samples
   * - reset self-test (the reset of ``fft_ready`` cut)
     - the copy fails, as it must
   * - floorplan check: utilization, keep-out (cells and Metal1 to Metal4 wires), pins, macro
       rows, chains, routing layers, spare groups
     - pass; starting utilization 52.83%, logic cells and macros 65.2% of the core, 847,065
       wire shapes on Metal2 to Metal5 and none in the keep-out, 363 spare groups within
       57.9 um of every cell place taking 3.35% of 1,081,032 um2 of logic cells (a miss
       against 3%)
   * - floorplan check copies (a scan link cut behind a hold delay cell, wires in the keep-out
       and on TopMetal1, an SRAM turned, a spare group removed)
     - each fails, as it must

``make signoff`` exits with an error, because the sign-off command returned FAIL.

Compared with run r09: setup -7.14 to -1.87 ns, recovery -2.94 to -0.93 ns, hold -0.18 to
-0.008 ns, port-register skew 1.64 to 0.52 ns, clock-pin slew 1,464 to 165 ps, 225 to 38 slew
pins, 13 to 5 antenna nets.

What comes next
---------------

- Hold repair at the ports: the ``dmp_ready`` paths carry four delay cells each for a fast-corner
  hold miss. Repairing hold with the setup margin kept (without ``-allow_setup_violations``) in
  the second ECO round, or placing the input registers so that they are clocked nearer the mean,
  should give the setup back.
- Recovery: the release of the core reset reaches the spare flops and the combiner's valid flags
  through a chain of ``sg13g2_buf_1`` cells from placement repair. The reset net should get a
  buffer tree of its own, as the nets with the most loads do at detailed placement.
- Antennas: one net (net22200, ratio 394.9 on Metal3) and four within 4 of the limit remain after
  three rounds.
- Electrical: 38 slew and 40 capacitance pins, most on engine factor registers and on
  ``slot_valid``, which drives nets across the engine band.
- Clocks: ``u_combiner.u_banks.read_valid`` is clocked 0.52 ns after the mean of the port
  registers, and ``spare_70`` reads 165 ps of clock slew.
