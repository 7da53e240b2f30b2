run,rtl,num_engines,stage_reached,logic_cells,core_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
r01,bcfa7bb,4,place,55746,2337.6 x 1462.9,-6.218,-12666.0,-0.259,not run,not run,1088976,first run of the full RTL; ripple carries and the reset and scan_en trees set the slack
r02,377402e,3,place,44142,2255.5 x 1409.9,-3.942,-92.2,-0.257,not run,not run,965661,Booth and Sklansky mapping and buffer trees; the combiner's result stage sets the slack
r03,4c6c20e,3,place,44881,2258.4 x 1413.7,-1.901,-15.2,-0.264,not run,not run,959797,pipelined engine and combiner; setup repair's rebuffer chains on the CORDIC nets set the slack
r04,abfcd0d,3,place,44881,2258.4 x 1413.7,-0.689,-4.0,-0.250,not run,not run,959583,chained rebuffer cells removed and repaired by sizing; die at 1.6:1
r05,b52e08f,3,place,45877,2258.9 x 1413.7,0.051,0.0,-0.257,not run,not run,945730,timing-driven global placement; placed setup met at the slow corner
r06,923f75f,3,place,45877,2258.9 x 1413.7,0.051,0.0,-0.257,not run,not run,945776,scan chains end on a register with a reset; four-state run passes on the placed netlist
r07,4e2f318,3,final,not kept,2258.4 x 1413.7,-28.016,-16630,-2.244,335 (CUGR; allowed),deck clean; 14 router shorts,1079210,first pass to GDS and full sign-off on an older placement; clock skew 2.4 ns and a netlist naming fault set most misses
r08,923f75f,3,final,45877,2258.9 x 1413.7,-13.663,-20880,-1.626,166 (CUGR; allowed),deck clean; router 0,1062337,r06 placement routed; 211 nets cross row D and detour around its ends
r09,923f75f,3,final,45877,2258.9 x 1413.7,-7.142,-4612,-0.184,166 (CUGR; allowed),deck clean; router 0,1110360,ECO on r08: setup -13.66 to -7.14 ns and antennas 140 to 13 nets; sign-off OPEN on the pending list
r10,7410eb0,3,eco (stopped),45636,2258.9 x 1413.7,-1.175,-154.9,-0.507,0 (FastRoute),router 0,not kept,150 um route gap in row D and taller engine band; register arrays mapped before synthesis (rtl proof passes); stopped at the end of the ECO stage on a script edited while it ran
r11,d793be5,3,final,45636,2258.9 x 1413.7,-1.866,-101.3,-0.008,0 (FastRoute),deck clean; router 0,1083400,row D gap and array mapping; spare flops buffered off branch nets; two ECO timing rounds; sign-off FAIL only on two stale pending rows (rtl and crossings pass)
r12,3af2775,3,eco (stopped),45636,2258.9 x 1413.7,-1.591,-187.7,-0.561,0 (FastRoute),router 0,not kept,clock gates at their registers and early branches delayed; reset tree from a centred synchronizer (recovery +1.57 ns routed); routed clock 2.49 to 3.99 ns; ECO stopped on a wire buffer without pin access (DRT-0073)
r13,3af2775,3,eco (stopped),45636,2258.9 x 1413.7,-4.581,-277.7,-0.635,0 (FastRoute),router 0,not kept,287 spare groups band by band and the A1 cluster; routed clock 2.42 to 3.44 ns; changed-net rerouting stopped at SRAM pins (DRT-1010); ECO stopped as r12
r14,759b74c,3,detail_route (stopped),45835,2258.9 x 1413.7,not read,not read,not read,not read,not read,not kept,tie cell on the reserved status bit; stopped because the tie fanout repair had renamed that cell
r15,759b74c,3,final,45821,2258.9 x 1413.7,-0.409,-1.4,-0.093,0 (FastRoute),deck clean; router 0,1038915,"clock gates at their registers and early branches delayed; reset tree from a centred synchronizer; spare groups band by band (2.78%); hold repair keeps setup; sign-off open on slack, electrical, 3 antenna nets and the record"
r15-a1,759b74c + eco/a1_rtl.patch,3,final (ECO on r15),45821,2258.9 x 1413.7,-0.392,-1.2,-0.081,not run (metal-only ECO),deck clean; router 0,1038915,"A1 by make a1-eco at 58d90d8: 19 spare gates and one spare flop; layout comparison passes; sign-off open on slack, electrical, 2 antenna nets and the record; goal cells_removed reads 1 (the tie cell left without a net)"
r16,759b74c,3,final,45821,2258.9 x 1413.7,0.190,0,0.060,0 (FastRoute),deck clean; router 0,1042500,flow 6f1cdd3 (fix stage 94ecc1a): extraction as sign-off's; SRAM output registers at their pins; wire buffers at long drivers; 26 sign-off checks pass; slack and antenna clean (stale pending rows failed); electrical open on two scale SRAM A_DIN[2] pins (1.875 ns) from a buf_1 added by the fix stage's repair_design
r16b,759b74c,3,cts (stopped),45821,2258.9 x 1413.7,not read,not read,not read,not read,not read,not kept,clock-tree trim window 0.05 ns instead of 0.08: spread at the tree 0.446 ns against r16's 0.420; stopped
r16c,759b74c,3,final (not kept),45821,2258.9 x 1413.7,not read,not read,not read,0 (FastRoute),not read,not kept,"three ECO timing rounds (ECO_TIMING_ROUNDS=3 on the command line): flow hold clean after the ECO (+0.022 ns) where r16 read -0.135; the fix stage of 94ecc1a ended with 0 antenna nets after antenna rounds of 6 and 2; not signed off, since r17 passed first"
r17,759b74c,3,final,45821,2258.9 x 1413.7,0.206,0,0.059,0 (FastRoute),deck clean; router 0,1042500,r16 up to the ECO with the fix stage of df6d132 (a buf_8 at each driver over an electrical limit); SIGNOFF PASS sanya_bfrx (29 passed) with --record; own checks pass but the clock tree budget (skew 0.639 ns against 0.50)
r18,759b74c,3,final,45821,2258.9 x 1413.7,0.206,0,0.059,0 (FastRoute),deck clean; router 0,1042500,one make signoff from a clean checkout of 7c1edbb (3 h 17 min; exit 2 from the clock tree budget check); final DEF and netlist equal to r17 byte for byte; A0 SIGNOFF PASS (30 passed; --release PASS with the record 19 of 19); A1 SIGNOFF OPEN on its tool: rtl row; own checks as r17 plus the netlist comparison and three proofs
r19,759b74c,3,final,45821,2258.9 x 1413.7,0.170,0,0.023,0 (FastRoute),deck clean; router 0,997247,tree sized to its loads on the release 1.0 RTL (commit 402dbae): 63.12 mW; sign-off of A0 fails clocks on port-register skew (0.578 ns) and record
r20,8209ad9,3,detail route (stopped),43251,2258.9 x 1413.7,not read,not read,not read,0 (FastRoute),not read,not kept,sized tree with register gating (commit a93c740): two SRAM clock pins at 0.32 and 0.34 ns of slew after the tree; stopped
r21,8209ad9,3,final,43251,2258.9 x 1413.7,0.037,0,0.054,0 (FastRoute),deck clean; router 0,994335,SRAMs without an ungated leaf in reach get a leaf of their own (commit 0d527a5): 58.60 mW; sign-off of A0 fails antenna (2 nets) and clocks (port-register skew 0.622 ns and clock-pin slew 152 ps) and record; stopped after it
r22,8209ad9,3,fix (stopped),43251,2258.9 x 1413.7,not read,not read,not read,0 (FastRoute),not read,not kept,r21 to its ECO with a fix stage upsizing slow leaves and late port registers' clock paths on the flow's own mean (commit 2b776c9); the port registers did not come in; stopped
r23,8209ad9,3,final,43251,2258.9 x 1413.7,0.058,0,0.053,0 (FastRoute),deck clean; router 0,994600,r21 to its ECO with the fix stage of 08cd566 (sign-off's latencies; five delay buffers out; 38 leaves upsized; four antenna rounds): 58.53 mW; A0 SIGNOFF PASS with --record (29 passed) and --release (30 passed); A1 fails only record at sign-off (rtl passes) but its ECO broke scan chain 0
r24,8209ad9,3,final,43251,2258.9 x 1413.7,0.058,0,0.053,0 (FastRoute),deck clean; router 0,994600,release 1.1: one make signoff from a clean checkout of 668129e (3 h 46 min; exit 2 from the clock tree budget check and A1's record of release 1.0); every stage and the final DEF and netlist equal to r23 byte for byte: 58.53 mW; A0 SIGNOFF PASS (30 passed; --release PASS with the record 19 of 19); A1 rebuilt with its scan links kept (23 saturation gates; one antenna round): --release PASS (31 passed) at e044778; own checks pass but the clock tree budgets
r25,8209ad9,3,eco (stopped),43251,2258.9 x 1413.7,not read,not read,not read,0 (FastRoute),not read,not kept,release 1.1's placement through the planned clock tree and the repair on global routes (commit 0e43a27) and its tree-stage trials; stopped in the ECO stage once r26 ran
r26,8209ad9,3,eco (stopped),43251,2258.9 x 1413.7,not read,not read,not read,0 (FastRoute),not read,not kept,spare lattice fitted to the bands and the planned tree with repeaters every 800 um (commit f8976b8); detailed routing lost 1.1 ns of setup against global routes from the estimate's Metal5 capacitance; stopped in the ECO stage
r27,8209ad9,3,final,43251,2258.9 x 1413.7,0.117,0,0.038,0 (FastRoute),deck clean; router 0,969376,release 1.2 flow: one make signoff from a clean checkout of b39c633 (3 h 17 min; exit 2 from both records of release 1.1 and the clock tree budget check): 52.74 mW; A0 and A1 pass every sign-off check but record; clock tree 2.287 to 3.026 ns at the slow corner; figures recorded with --record as release 1.2's
r28,8209ad9,3,final,43251,2258.9 x 1413.7,0.348,0,-0.079,0 (FastRoute),deck clean; router 0,965745,r27's flow with the parasitics estimate fitted to the extraction (commit ce00ad8): detailed routing 0.41 ns off global route; A0 sign-off fails hold on three SRAM address paths; clock tree 2.807 to 3.523 ns at the tree stage; stopped before A1
r29,8209ad9,3,clock tree (stopped),43251,2258.9 x 1413.7,not read,not read,not read,not run,not run,not kept,"repeaters every 800 um and buf_16 above the leaves on the fitted estimate (commit 4a82dfa): the tree stage stopped with EST-0104 in repair_design after balancing (2.276 to 2.731 ns), since the global-route estimate leaves the edited nets on the estimator's stale list"
r30,8209ad9,3,final,43251,2258.9 x 1413.7,0.117,0,0.038,0 (FastRoute),deck clean; router 0,969376,"release 1.2: one make signoff from a clean checkout of ced10b9 (3 h 48 min; exit 2 from the clock tree budget check, a listed miss); every stage and both revisions' final DEF and netlist equal to r27 byte for byte: 52.74 mW; A0 SIGNOFF PASS (30 passed; --release PASS with the record 19 of 19); A1 SIGNOFF PASS (31 passed; --release PASS, record 19 of 19); own checks pass but the clock tree budgets"
r31,8209ad9,3,trial (r30's databases),43251,2258.9 x 1413.7,not read,not read,not read,not run,not run,not kept,"estimate fitted to r30's extraction (flow/parasitics.tcl): on r30's routes the worst 100 setup paths lose 0.111 ns from global to extracted routes (r28's fit 0.272, the kit's 0.962); via capacitance fits to zero and a track-use coupling term timed worse, so layer values only"
r32,8209ad9,3,clock tree (trials),43251,2258.9 x 1413.7,-0.408,-17.5,0.026,not run,not run,not kept,"tree-stage trials of the 800 um repeater tree on r29's placement with r28's fit: trial C 0.293 ns over all pins at the tree stage, 0.364 ns at global route; hold repair on written-out parasitics 18 s and 14 s; hold misses before repair are mostly the SRAMs' own hold time"
r33,8209ad9,3,clock tree (crashed),43251,2258.9 x 1413.7,not read,not read,not read,not run,not run,not kept,"commit 9569c6b (sign-off modes, release 1.2 tree, kit estimate): remove_buffers crashed OpenROAD in GlobalRouter::removeNet after the tree stage's setup repair (13 strings)"
r34,8209ad9,3,global route (crashed),43251,2258.9 x 1413.7,-0.199,-0.49,0.031,not run,not run,not kept,"commit 0f54171, the first with the new estimate and tree: the tree stage reads 2.220 to 2.525 ns; remove_buffers crashed OpenROAD at the start of the global-route stage (15 strings), so strings now go before a session's first route"
r35,8209ad9,3,final,43251,2258.9 x 1413.7,0.321,0,0.040,0 (FastRoute),deck clean; router 0,966611,"first full run of the release 1.3 flow: clean make signoff of 8bb8721 stopped in the fix stage on one hold miss (-0.017 ns), resumed from it at cf05960 with the hold mend stage; A0 SIGNOFF PASS (29 passed) with --record, 55.14 mW against the 54.74 mW bound of release 1.3; global route -0.237 ns, loss to detailed routes 0.184 ns; ECO, fix and mend 574, 154 and 4 cells; clock tree 0.590 ns skew, 2.653 ns insertion at the slow corner; A1 fails hold by 0.004 ns on a scan link into a spare flop"
r36,8209ad9,3,final,43251,2258.9 x 1413.7,0.321,0,0.040,0 (FastRoute),deck clean; router 0,966611,"release 1.3: one make signoff from a clean checkout of e969c2c, moved to dd54a04 (A1's rows of runs/signoff.csv) during its ECO stage (3 h 38 min; exit 2 from the clock tree check alone); every A0 stage database and both final layouts equal run r35's and r35's two-pass A1 byte for byte; A0 SIGNOFF PASS (30 passed) and A1 SIGNOFF PASS (31 passed), record 19 of 19 each, --release pass on both; 55.14 mW against the 54.74 mW bound; global route -0.237 ns; ECO, fix and mend 574, 154 and 4 cells; A1's ECO moved one scan link behind a free A1 delay cell"
r37,8209ad9,3,trials on r36's databases,43251,2258.9 x 1413.7,not read,not read,not read,not run,not run,not kept,"extraction twice in one session: the second call 1/0.88 high at every corner (slow setup -1.229 ns against -0.690 on r36's detailed routes); the 0.30 ns between the flow's setup and sign-off's is the kit's newer cell views (capacitance ranges), session, SPEF and constraints none; 727 leaves over 0.22 ns on the true extraction; the ECO's full reroute (-0.510 to -1.662 ns) and the global route's full route after diodes (153 nets over the ratio)"
r38,8209ad9,3,final,43251,2258.9 x 1413.7,0.164,0,0.041,0 (FastRoute),deck clean; router 0,950477,"candidate of release 1.4 (flow of 0fc5a37 from the tree stage on, over r36's synthesis and placement): sign-off's cell views, extraction independent of the session, leaves sized on global routes, diodes routed alone, ECO/fix/mend on true extractions; A0 SIGNOFF PASS (29 passed) and A1 SIGNOFF PASS (30 passed) with --record; 54.22 mW; global route +0.043 ns; ECO, fix and mend 146, 22 and 0 cells; no leaf upsized; spread growth 0.091 ns; combiner unit skew 0.409 ns the only clock tree miss"
r39,8209ad9,3,final,43251,2258.9 x 1413.7,0.164,0,0.041,0 (FastRoute),not run,950477,"make detail_route then make final in a clean clone of 1f70de1 with build/ empty: every stage database equals r36's to placement and r38's from the tree stage to the final one byte for byte, 63 min; no sign-off run"
r40,8209ad9,3,final,43251,2258.9 x 1413.7,0.164,0,0.041,0 (FastRoute),deck clean; router 0,950477,"release 1.4: one make signoff SIGNOFF_FLAGS=--release from a clean clone of 8c823f9 with build/ empty (1 h 50 min; exit 2 from the clock tree check alone); every A0 stage database and both final layouts equal run r38's byte for byte; A0 SIGNOFF PASS (30 passed) and A1 SIGNOFF PASS (31 passed) with --release, record 19 of 19 each; 54.22 mW; global route +0.043 ns; ECO, fix and mend 146, 22 and 0 cells; A1's ECO moved two scan links behind free A1 delay cells; combiner unit skew 0.409 ns the only clock tree miss"
r41,a0e8e56,3,A2 ECO on r40's A1,43251,2258.9 x 1413.7,0.165,0,0.039,0 (FastRoute),deck clean; router 0,950477,"revision A2 from the spare lattice (make a2-eco twice on r40's A1, the same database both times, 7 min 37 s each): 16 lattice gates and one lattice flop from nine groups, no cell added, moved or resized, 33 nets routed again; every crossing under 1 mm and one cycle (worst +0.997 ns, the clear); one antenna net repaired by moving its guides up; no hold load under 0.05 ns; A2 SIGNOFF PASS (30 passed) with --record; compare-layout, compare-netlist, floorplan (coverage 113.0 um, 2.24% beyond 60 um), scan shift and reset pass"
r42,a0e8e56,3,final,43251,2258.9 x 1413.7,0.164,0,0.041,0 (FastRoute),deck clean; router 0,950477,"release 1.5: one make signoff SIGNOFF_FLAGS=--release from a clean clone of 2c67e9f with build/ empty (2 h 27 min; exit 2 from the clock tree check alone); A0 and A1 equal release 1.4's byte for byte and A2 equals r41's; A0 SIGNOFF PASS (30 passed), A1 and A2 SIGNOFF PASS (31 passed each) with --release, record 19 of 19 each; A2 setup +0.165 ns, hold +0.039 ns, 54.22 mW; A2 layout and netlist comparisons, floorplan with its coverage figure (113.0 um, 2.24%), scan and reset pass; combiner unit skew 0.409 ns the only clock tree miss"
r43,a0e8e56,3,final,43251,2258.9 x 1413.7,0.166,0,0.038,0 (FastRoute),see run record,not read,"antenna diodes at the SRAM inputs (make final on b9d84bf's stages to mend and 0da3f73's two new stages): 850 diodes beside the SRAM inputs that logic drives, 3 second diodes and 8 from repair_antennas in three rounds, 7 delay cells in the SRAM mend stage; make check-antenna-gds on A0's GDS passes (no SRAM gate at 200 or over, one flop at 200.2; release 1.5's A0 read 221.5 on an SRAM address pin); sign-off electrical fails on 42 SRAM input slews and 3 flop output loads, a listed miss"
r44,a0e8e56,3,sram_mend (second version),43251,2258.9 x 1413.7,0.160,0,-0.086,0 (FastRoute),not read,not read,"electrical repair after the SRAM antenna diodes (make final from an empty build/): the first version read no report (sta::with_output_to_variable ran them in its own scope) and passed a bad layout, not signed off; the second buffered 76 SRAM inputs and 5 drivers and stopped on hold (-0.086 ns at the fast corner on A_ADDR[7] behind the strong buffer at w_write_group[7]); the third, with hold in a stage of its own, had not finished when recorded"
