run,netlist,stage reached,setup WNS SS (ps),setup TNS SS (ns),hold WNS FF (ps),global route overflow,DRC count,cell area (um2),record
r01,LEAK_TAPS 16 before the RLS size rework,synthesis,,,,,,18107,r01-first-synthesis.rst
r02,LEAK_TAPS 16 before the RLS size rework,global placement (timing-driven; stopped after 50 min),,,,,,,r02-buffer-chains.rst
r03,LEAK_TAPS 16 before the RLS size rework,detailed placement,-992.6,-1587.6,-11.7,,,20555,r02-buffer-chains.rst
r04,LEAK_TAPS 12 after the RLS size rework,detailed placement,-1115.0,-1654.8,-11.3,,,16962,r02-buffer-chains.rst
r05,LEAK_TAPS 12 after the RLS size rework,detailed placement (ABC buffers removed at the floorplan; fanout limit for repair_design),-1289.8,-1870.5,-11.3,,,16223,r03-fanout-trees.rst
r06,LEAK_TAPS 12 after the RLS size rework (ABC map script),synthesis,,,,,,13679,r03-fanout-trees.rst
r07,LEAK_TAPS 12; reset replicas kept; complex multiplier module (commit 897c00f; clean-checkout make ci),detailed placement,-1132.8,-1260.0,-11.2,,,16367,r03-fanout-trees.rst
r08,LEAK_TAPS 12; RTL of r07; each module mapped by ABC on its own (commit 3f94780 flow),global route,-871.6,-1240.2,-129.6,0,,19173,r08-module-mapping.rst
r09,commit c40bf91: frame counter per unit; datapath units in carry-save form,detailed placement,-689.2,-484.8,-11.3,,,17124,r09-rtl-pipelining.rst
r10,commit ac5e60c: RLS engine pipelined,detailed placement,-570.4,-225.7,-10.8,,,17506,r09-rtl-pipelining.rst
r11,commit 4d846e8: local copies of s in the P-units,detailed placement,-434.7,-124.1,-12.0,,,17520,r09-rtl-pipelining.rst
r12,commit 26d0be5: RLS capture registered ahead,detailed placement,-432.4,-88.2,-11.2,,,17524,r09-rtl-pipelining.rst
r12,commit 26d0be5 after the clock tree: memories on own buffers; two setup passes; 15711 hold buffers,clock tree and repair,-69.7,-1.0,-81.9,,,19110,r09-rtl-pipelining.rst
r13,commit 1fb4c49: normaliser shift copies; FIR lane slots kept apart,detailed placement,-394.2,-63.2,-12.0,,,17496,r09-rtl-pipelining.rst
r12,commit 26d0be5 after global route,global route,-104.7,-3.6,-89.3,0,,19110,r09-rtl-pipelining.rst
r14,netlist of r13 (RTL of 1fb4c49) after the tree: port taps; four setup passes; 7868 hold cells with the kit's delay cells,clock tree and repair,-68.5,-0.6,8.4,,,18739,r14-routed.rst
r14,same database after global route,global route,-101.2,-5.5,5.7,0,,18739,r14-routed.rst
r15,commit 5d20a89: one-hot 1/lambda picks; every replica flop kept by synthesis,detailed placement,-261.5,-24.7,-11.2,,,17533,r09-rtl-pipelining.rst
r15,same netlist after the tree: 29 port taps; four setup passes; 8774 hold cells,clock tree and repair,-136.7,-4.4,13.2,,,18886,r09-rtl-pipelining.rst
r16,commit 721a9e0: one-hot select copies per operand; register reads from picks; frame copies without enable,detailed placement,-87.2,-1.7,-11.6,,,17534,r09-rtl-pipelining.rst
r16,same netlist after the tree: 39 port taps and delays; four setup passes; 9241 hold cells,clock tree and repair,-150.8,-2.9,12.5,,,18937,r09-rtl-pipelining.rst
r17,commit e60af93: PA model first-term flag copied per accumulator word and half,detailed placement,-149.8,-2.8,-6.8,,,17530,r09-rtl-pipelining.rst
r14,same database after detailed routing and fill (10 threads; 2 h 47 min; 38.3 GB),detailed route,,,,0,0,,r14-routed.rst
r18,commit ef470f1: register picks as one concatenation; every port buffered at placement,detailed placement,-146.9,-2.8,,,,17614,r09-rtl-pipelining.rst
r19,RTL of ce19169 but four copies of each alignment register (two unused and removed by synthesis; not committed): gamma alignment prepared a cycle ahead; arrays one register per word,detailed placement,-50.4,-0.7,-11.6,,,17554,r09-rtl-pipelining.rst
r20,commit ce19169 (RTL freeze): the same with two copies,detailed placement,-57.5,-0.6,-11.7,,,17547,r09-rtl-pipelining.rst
r20,same netlist after the tree: hold in one step with scan_en free and setup violations allowed (8961 cells); four setup passes,clock tree and repair,-80.0,-0.7,9.0,,,18922,r20-hold-order.rst
r20,same database after global route (detailed routing stopped at its start),global route,-108.6,-2.9,6.5,0,,,r20-hold-order.rst
r20,the tree again: hold first on functional paths without setup loss then on shift paths (3381 cells); setup once more,clock tree and repair,4.2,0.0,9.0,,,18922,r20-hold-order.rst
r20,same database after global route,global route,-36.2,-1.7,6.4,0,,,r20-hold-order.rst
r20,same database after detailed routing and fill (10 threads; 1 h 45 min; 38.8 GB),detailed route,-30.6,-0.2,1.8,,0,,r20-routed.rst
r20,ECO on the extracted wires: 30 cells faster in place; 49 delay cells (97 nets to route again),ECO before rerouting,10.9,0.0,10.0,,,,r20-routed.rst
r20,ECO without new cells (ECO_HOLD 0): 30 cells faster in place; no wire changed; hand-off views,ECO,10.9,0.0,-7.0 (SS),,0,,r20-routed.rst
r20x,r20's routed database: the ECO's repair in one session (scratch script); 83 nets of the 30 changed cells lost their wires inside repair_timing,ECO (not written),10.9,0.0,-7.0 (SS),,,,r20-eco-wires.rst
r20y,r20's routed database: flavour changes chosen in one session and applied in another (flow/eco.tcl and flow/eco_apply.tcl); every wire kept,ECO,10.9,0.0,-7.0 (SS),,,,r20-eco-wires.rst
r21,RTL of ce19169; flow of c6642be; a tie cell per load (211 high and 234 low),detailed placement,-57.5,-0.6,-11.7,,,17566,r21-closure.rst
r21,tree and repair with 40 ps setup and 25 ps hold margins; SDC read after the estimate; third hold pass (10513 delay cells in all),clock tree and repair,37.5,0.0,-3.5,,,19746,r21-closure.rst
r21,same database after global route,global route,3.3,0.0,-2.1,0,,,r21-closure.rst
r21,repair on the global routes (design rules 20% margins; setup 15 ps; hold 10 ps) with the incremental router,global route repair,16.7,0.0,8.9,0,,19801,r21-closure.rst
r21,same database after detailed routing and fill (12 threads; 1 h 33 min; 39.2 GB); extracted with via resistance,detailed route,8.2,0.0,7.4,,0,,r21-closure.rst
r21,ECO (flow of c6642be): one cell faster in place; every wire kept,ECO,12.0,0.0,7.4,,0,,r21-closure.rst
r21,sign-off run of the final database (36 min; --record): setup +12.0 ps and hold +7.5 ps at every corner and mode; 3 pins over the slew limit at SS; pending rows of r20 left nothing to fail,sign-off,12.0,0.0,7.5,,0,18429,r21-closure.rst
r21e,r21's routed database with the ECO of ec24b6a: two cells faster in place (one for setup; one flop driving a scan link over the slew limit); every wire kept,ECO,12.0,0.0,7.4,,0,,r21-closure.rst
r21e,sign-off run of the final database (29 min; --record): SIGNOFF PASS; 28 checks pass in both modes at three corners,sign-off,12.0,0.0,7.5,,0,18429,r21-closure.rst
r22,make signoff from a clean checkout of f265fa6 (release 1.0); netlist byte-identical to r21's,clock tree and repair,37.5,0.0,-3.5,,,19746,r22-release.rst
r22,same database after global route,global route,3.3,0.0,-2.1,0,,,r22-release.rst
r22,repair on the global routes,global route repair,16.7,0.0,8.9,0,,19801,r22-release.rst
r22,detailed route (12 threads; 66 min; 39.8 GB; 8 iterations); extracted,detailed route,5.0,0.0,7.3,,0,,r22-release.rst
r22,ECO: two cells change flavour in place (one for setup; one scan flop for slew); every wire kept,ECO,16.8,0.0,7.3,,0,,r22-release.rst
r22,sign-off run in make signoff (21 min; --record): SIGNOFF PASS; 27 checks pass in both modes at three corners; own checks pass (3 h 04 min in all),sign-off,16.8,0.0,7.3,,0,18429,r22-release.rst
r22p,r22's tree with the port registers on branches of their own (PORT_CLOCKING=branch; 148 buffers and 8 gate copies); repair after the tree,clock tree and repair,39.8,0.0,22.2,,,,r22p-port-branches.rst
r22p,same database after global route,global route,2.0,0.0,17.7,0,,,r22p-port-branches.rst
r22p,repair on the global routes,global route repair,9.4,0.0,8.9,0,,,r22p-port-branches.rst
r22p,detailed route (12 threads; 54 min; 40.0 GB; 7 iterations); extracted,detailed route,11.4,0.0,8.6,,0,,r22p-port-branches.rst
r22p,ECO (one scan flop faster for slew) and sign-off checks clocks slack and electrical alone: all pass; port registers 23.8/22.8/21.1 ps from the clk mean,sign-off (partial),11.4,0.0,8.6,,0,,r22p-port-branches.rst
r23,make signoff from a clean checkout of 9bfa19f (release 1.1): port registers on branches of their own (148 buffers and 8 gate copies); repair after the tree,clock tree and repair,39.8,0.0,22.2,,,19751,r23-release.rst
r23,same database after global route,global route,2.0,0.0,17.7,0,,,r23-release.rst
r23,repair on the global routes (0.4 ps under the +10 ps aim),global route repair,9.6,0.0,8.9,0,,19804,r23-release.rst
r23,detailed route (12 threads; 57 min; 40.0 GB; 8 iterations); extracted,detailed route,12.4,0.0,7.4,,0,,r23-release.rst
r23,ECO: one scan flop changes flavour in place for slew; every wire kept,ECO,12.4,0.0,7.4,,0,,r23-release.rst
r23,sign-off run in make signoff (20 min; --record): SIGNOFF PASS; 27 checks pass in both modes at three corners; own checks pass (2 h 47 min in all),sign-off,12.4,0.0,7.4,,0,18433,r23-release.rst
r24,make signoff of 308f68d from a clean checkout: tree and port branches as r23 (placement differs from r23 in one cell's orientation),clock tree repair,39.8,0.0,22.2,,,,r24-release.rst
r24,global route and its repair (24.4% of the routing resource as r23),global route repair,9.6,0.0,8.9,0,,,r24-release.rst
r24,detailed route (12 threads; 70 min; 39.8 GB; 6 iterations); extracted; ECO: the scan flop of r23 changes flavour,ECO,10.2,0.0,7.0,,0,,r24-release.rst
r24,sign-off run in make signoff (--release; 27 min beside the views): SIGNOFF PASS; 29 checks pass with lock and record compared; own checks and the new views-readback pass,sign-off,10.2,0.0,7.0,,0,18433,r24-release.rst
r25,make signoff of a8df18a from a clean checkout: placement as r23; tree and port branches as r24,clock tree repair,39.8,0.0,22.1,,,,r25-release.rst
r25,global route and its repair (24.4% of the routing resource as r24),global route repair,9.4,0.0,8.9,0,,,r25-release.rst
r25,detailed route (12 threads; 86 min; 39.2 GB; 7 iterations); extracted; ECO,ECO,21.8,0.0,8.2,,0,,r25-release.rst
r25,sign-off run in make signoff (--release; 33 min beside four view sessions): SIGNOFF PASS; 29 checks pass with lock and record compared; views-readback and views-faults pass; check-power stopped at its 30-minute build limit so make signoff failed,sign-off,21.8,0.0,8.2,,0,18433,r25-release.rst
r26,make signoff of 86c0f3a from a clean checkout: placement as r25; tree and port branches as r25,clock tree repair,39.8,0.0,22.2,,,,r26-release.rst
r26,global route and its repair,global route repair,9.4,0.0,8.9,0,,,r26-release.rst
r26,detailed route (12 threads; 82 min; 40.1 GB; 7 iterations); extracted; ECO,ECO,21.4,0.0,7.3,,0,,r26-release.rst
r26,sign-off run in make signoff (--release; 29 min beside two view sessions and the power check): SIGNOFF PASS; 29 checks pass with lock and record compared; views-readback; views-faults and every own check pass (release 1.3),sign-off,21.4,0.0,7.3,,0,18433,r26-release.rst
r27-taps,"RTL of b3371e7 with LEAK_TAPS 12, 16 and 32; also release 1.3's sic_axi at 12, 16 and 32",bench (signoff run --only design and bench): every run passes on b3371e7; at 32 taps release 1.3's sic_axi fails tap_holdoff collisions and commit_phases,,,,,,,r27-tap-holdoff.rst
r27-sizes,"RTL of b3371e7 with LEAK_TAPS 12, 16 and 32",synthesis (flat and with hierarchy) and the size check: 114421 / 119637 / 136788 standard cells; SS setup on the synthesized netlists +340.7 / +319.7 / +319.7 ps (ideal clocks),,,,,,15258,r27-sizes.rst
r27-power,"final netlist of r26 (release 1.3, 86c0f3a) with its parasitics and workload activity",power breakdown: 45.994 mW of standard cells at full load (TT); clock tree 10.707; register clock pins 10.547; multipliers and adders 11.984; leakage 0.305 at TT and 2.125 at SS,,,,,,,r27-power.rst
r27,make signoff of a291608 from a clean checkout: synthesis equal to r26 byte for byte; placement tree and port branches as r26,clock tree repair,39.8,0.0,22.2,,,,r27-release.rst
r27,global route and its repair,global route repair,9.4,0.0,8.9,0,,,r27-release.rst
r27,detailed route (12 threads; 74 min; 40.4 GB); extracted; ECO,ECO,21.6,0.0,7.9,,0,,r27-release.rst
r27,sign-off run in make signoff (--release; 30 min beside two view sessions and the power check): SIGNOFF PASS; 29 checks pass with lock and record compared; benches of 12 16 and 32 taps; range check; views-readback; views-faults and every own check pass (release 1.4),sign-off,21.6,0.0,7.9,,0,18433,r27-release.rst
r28-study,"model of 73d1bb2 and five variants of its cap (model/cap_study.py)","model study: tracking after a change, norm of w - w_true at +1,000 updates, s = 8: release 1.4's cap 0.147 / 0.122 at delta 2^8 / 2^12, the chosen cap 0.0095 / 0.0037, floating point 0.0099; single tone s = 10 delta 2^12: smallest eigenvalue +1.7 LSB with the chosen cap, -1,846 with the cap at delta",,,,,,,r28-study.rst
r28-limits,"model of 73d1bb2 and release 1.4's model (model/limits_study.py)","model study: reloads by delta at -10 dBFS; error against noise by level; q against floating point with terms 4 to 11 at zero; single-tone reloads in 10,000 updates",,,,,,,r28-study.rst
r28-model,"model of 73d1bb2; release 1.4's model for the new tests","model tests: 60 pass on the new model; test_tracking fails 9 of 13 on release 1.4's model",,,,,,,r28-model.rst
r28-bench,"RTL of c9ffd6d (working tree before commit) with cases from 2eb3bc3","bench: cap_rows passes at 12, 16 and 32 taps and fails on release 1.4's RTL; function check: coverage 98.6 / 97.6%, mutants 30 of 30 and 19 of 20",,,,,,,r28-bench.rst
r28-sizes,"RTL of c9ffd6d with LEAK_TAPS 12, 16 and 32",synthesis (flat and with hierarchy) and the size check: 117250 / 122984 / 139374 standard cells; SS setup on the synthesized netlists +335.7 / +326.5 / +325.8 ps (ideal clocks),,,,,,15627,r28-sizes.rst
r28,make signoff --release of c9ffd6d from a clean checkout (RLS per-row cap): SIGNOFF FAIL on hold (scan_in[12] to its chain head; -2.3 ps) the die area goal (35284 um2) and the record; everything else passed,sign-off,23.7,0.0,-2.3,0,0,18949,r28-release.rst
r29,make signoff-run --record of 674b7b7 from a clean checkout (outline held; ECO hold step): SIGNOFF PASS with 28 checks; record written to runs/signoff.csv,sign-off,21.9,0.0,3.9,0,0,18892,r29-record.rst
r30,make signoff --release of ece7a4f from a clean checkout: ended with the machine before a verdict; no result,,,,,,,,
r31,make signoff of ca22b7e from a clean checkout on a new machine: stopped during the repair after the clock tree once the RTL changed,clock tree,,,,,,,
r32-model,"model of a2d3d0f (cap from the smallest diagonal); model of ca22b7e with the new tests","model tests: 11 of 30 in test_tracking fail on the previous model, all pass on the new one (77 passed; 78 after c3a931e)",,,,,,,r32-model.rst
r32-study,"cap_study.py on the model of a2d3d0f","variants A to H; H meets the tracking rule in case 1 at s = 4 (0.037 and 0.036 against 0.036) and keeps P positive definite for the tone",,,,,,,r32-model.rst
r32-bench,"RTL of 4258bc7 (working tree) with the regenerated cases","bench: 16 of 16 main runs and every length design pass; cap_rows 46/15/25 updates with none/some/every row; negative_diagonal fails on the previous RTL",,,,,,,r32-bench.rst
r33-limits,"limits_study.py on the model of c3a931e","strong PA: 0.185 against 0.143 with the basis gains at 0; floor near 0.006 below 1e-4 rms of noise; 20 dB level step: P not positive definite in 8/40/77 of 300 checked updates",,,,,,,r32-model.rst
ci-520235c,".ci/run of 520235c from a clean checkout: check-floorplan failed, starting utilisation 54.5% against the 54% that the check accepts; led to the running minimum of 4258bc7",placement,,,,,,,
r33,make signoff --release of c3a931e from a clean checkout: check-taps-range failed (read_slang: min_nonpositive used before its declaration); stopped,checks before synthesis,,,,,,,
r33-sizes,"RTL of 4258bc7 with LEAK_TAPS 12, 16 and 32",synthesis (flat and with hierarchy) and the size check: 118167 / 122821 / 140656 standard cells; SS setup on the synthesized netlists +285.5 / +314.6 / +309.2 ps (ideal clocks),,,,,,15775,r33-sizes.rst
r32,make signoff --release of 520235c from a clean checkout: after the repair on the global routes SS setup +12.9 ps and hold +12.4/+19.8/+9.5 ps at SS/TT/FF; stopped in detailed routing to leave memory for r34,detailed routing,12.9,0.0,9.5,0,,,
r35-function,"RTL of de2e36f with the saturation segment of 4701801","function check: mutants 30 of 30 (main) and 19 of 20 (control), survivors 22 and 30 of r34 caught; coverage 98.6 / 97.8%",,,,,,,r35-function.rst
r34,make signoff --release of de2e36f from a clean checkout: SIGNOFF FAIL on clocks only (3 register clock pins at 61.9 ps against 60 at TT); every own check passed but views-readback (scan_out[12] early transition 2.28 ps optimistic at SS),sign-off,19.4,0.0,3.3,0,0,19036,r34-release.rst
r36-eco,"ECO of r34's routed database with the leaf clock buffer clkbuf_leaf_139_u_rls.engine_clk_regs in its faster flavour: worst register clock slew at TT 60.7 ps, still over 60; setup and hold unchanged",eco,19.4,0.0,3.3,,,,r34-release.rst
r37,make signoff --release of 3488cd1 from a clean checkout: every item of the sign-off passed but the pending row sic:clocks with nothing left under it (SIGNOFF FAIL); every own check passed; worst register clock slew at TT 29.7 ps,sign-off,20.9,0.0,1.7,0,0,19039,r37-release.rst
r38-views,"views and readback of r34's final database with the table points of 3488cd1 (loads 26.5 and 28.5 fF, data transitions 90 and 110 ps)","views-readback PASS in both modes at SS and FF: worst output transition 1.71 ps optimistic at SS (s_axi_rdata[14]), where r34's views gave 2.28 ps (scan_out[12]); skew allowance 25.1 ps late and 18.1 ps early at FF as in r34",,,,,,,r37-release.rst
r39-tree,"tree stage of 3488cd1 on r34's placement","28 registers further than 35 um from their leaf buffer moved to 11 buffers beside them and one register over 48 ps at TT to a buffer of its own; slowest register clock pin at TT after the stage 35.3 ps estimated (u_cov0.u_macro/rclk), where r34's tree gave 56.2 ps (u_rls.u_scalar.t_shift[0]_reg/CLK)",,,,,,,r37-release.rst
r40,make signoff --release of 0f6802a from a clean checkout: SIGNOFF PASS in both modes at every corner and every own check passed (release 1.5); worst register clock slew at TT 29.4 ps; views readback worst 1.62 ps optimistic,sign-off,23.1,0.0,1.8,0,0,19039,r40-release.rst
