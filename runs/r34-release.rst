Release run of commit de2e36f (r34)
===================================

Run r34 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit de2e36f with an empty build folder and an empty home folder, on a new
machine of the same kind (15 cores, 47 GB), with the locked limits beside
the clone. Against release 1.4 the commit carries the RLS cap tied to the
smallest diagonal with the reload on a diagonal at or below zero, the AXI
valid and ready outputs cleared from the ``aresetn`` pin, the assertions
guarded in shift, the clock check on the extracted parasitics and the new
bench runs. The flow ran on 8 threads and detailed routing on 12.

Verdict
-------

The sign-off gave SIGNOFF FAIL on one check, ``clocks``: three register
clock pins of one leaf are over the clock slew limit at TT. Every other
check of the sign-off passed, with the record compared, and so did the
benches of every length, the range check and every own check but the
views' readback (below). So commit de2e36f is not a release::

   check_taps_range: PASS
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 234 s
   PASS  bench        9 of 9 items passed, 29 s       (12 taps, the directed runs)
   PASS  bench        16 of 16 items passed, 26 s     (16 and 32 taps, and their second designs)
   PASS  slack        36 of 36 items passed, 630 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1253 s
   FAIL  clocks       14 of 16 items passed, 1387 s
           fail slew/func/TT: 61.902 ps (at most 60), u_rls.u_scalar.t_shift[0]_reg/CLK; 3 of 17029 pins over
           fail slew/shift/TT: 61.902 ps (at most 60), u_rls.u_scalar.t_shift[0]_reg/CLK; 3 of 17029 pins over
   PASS  routing      6 of 6 items passed, 1514 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sic (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_power: idle/full 11.6% (limit 15%) PASS
   check_power: partial/full 40.5% (limit 60%) PASS
   check_clocks: SS aclk mean +17.2 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 24212 of 133786 cells, 18.1% (limit 28%) PASS
   utilisation: 53.8% at the floorplan, 55.0% placed
   SCAN PASS
   RESET_X PASS

The views' readback (``make views-readback``) failed on one figure, in both
modes at SS, and the faults put into copies of the views were all found::

   views-readback: func SS 30/100/27.5 early_transition scan_out[12] rise (clk): view 175.945, netlist 173.664, optimistic by 2.281 ps
   func   SS     early_transition      2.28  scan_out[12] rise clk 30/100/27.5            1.42  s_axi_rdata[15] rise aclk 30/100/27.5       860  FAIL
   views-readback: FAIL, 2 faults
   views-faults: noderate found (5001 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -232.870, netlist -205.929, optimistic by 26.941 ps)
   views-faults: hold found (11 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 307.480, netlist 312.481, optimistic by 5.001 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 391.096, -9.949, 136.676, 131.609 ps)
   views-faults: capacitance found (3 faults,  func SS pin capacitance_max tx_q[1] - (-): view 1.677, netlist 3.353, optimistic by 1.676 fF)
   views-faults: PASS
   make signoff: failed: views-readback signoff-run

The failing figure is the same kind as r28's (``scan_out[0]``, 2.46 ps),
which the load point at 25 fF cured: the output's early transition at
27.5 fF lies off the straight line between the table's points at 25 and
40 fF. Every other figure passed, and the skew allowances of the new views
are 25.1 ps late and 18.1 ps early at FF (49.1 and 72.5 ps at SS), against
16.8 and 29.8 ps in r27; the row ``views-readback`` in signoff/pending holds
the miss.

Clock slew
----------

The three pins (``t_shift[0]``, ``t_shift[2]`` and ``t_shift[3]`` of the
scalar unit, 61.9, 61.8 and 61.7 ps at TT) lie on one leaf net of the
engine's clock, ``clknet_leaf_139_u_rls.engine_clk_regs``, which a
``BUFx12f_ASAP7_75t_L`` drives to twelve flops and a dummy load of the tree.
The tree's repair holds clock nets to the Liberty limits, which are far
above the sign-off's 60 ps at TT, so nothing in the flow looked at this
limit; release 1.4's run had no pin over it. A session that loads TT alone
on the routed database of r34 finds the same three pins at 61.9, 61.8 and
61.7 ps, and no other above 58 ps. Run r36-eco tried the smallest change
that keeps every wire: that buffer in its faster flavour
(``BUFx12f_ASAP7_75t_SL``), applied by the ECO to a copy of r34's routed
database. It left setup and hold as they were (+19.4 ps; +5.0/+6.3/+3.3 ps)
and brought the worst pin to 60.7 ps, still over. The wire after the buffer
sets most of the slew, so the fix needs a second driver on that leaf or a
tree built to a clock slew target at TT. Neither could be built and signed
off in this round; the row ``sic:clocks`` in signoff/pending holds the miss.

Time
----

The run started at 03:13 UTC and ended at 06:42, 3 h 28 min on the wall
clock (``/usr/bin/time``, exit status 2), beside a rehearsal run of the
previous commit (r32, stopped in detailed routing at 04:14 to leave memory)
and the machine's other work. Detailed routing reported a peak of 37.6 GB,
and the largest process of the run took 42.1 GB.

.. list-table:: Stages of r34
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, case files of every length, range check, ``signoff run --only`` design, bench, coverage and mutants, benches of 12, 16 and 32 taps
     - 03:13
     - 8
   * - synthesis
     - 03:21
     - 6
   * - floorplan, grid and placement
     - 03:27
     - 6
   * - the tree, the port branches and their repair
     - 03:33
     - 33
   * - global routes and their repair
     - 04:06
     - 14
   * - detailed routing (12 threads)
     - 04:20
     - 72
   * - extraction, ECO, final database and GDS
     - 05:33
     - 11
   * - sign-off run, views, readback, faults and the own checks, three at a time
     - 05:43
     - 59

Timing through the flow
-----------------------

.. list-table:: Worst slack (ps), r34 against r29 (commit 674b7b7)
   :header-rows: 1

   * - Stage
     - SS setup, r34
     - SS setup, r29
     - Hold SS / TT / FF, r34
   * - after the tree and its repair
     - +36.0
     - +41.2
     - +26.6 / +25.4 / +11.6
   * - global routes after their repair
     - +11.6
     - +7.1
     - +13.0 / +15.9 / +10.3
   * - routed, before the ECO
     - +19.4
     - +2.2
     - +5.0 / +6.3 / +3.3
   * - sign-off
     - +19.4
     - +21.9
     - +2.8 / +5.4 / +3.3

The repair on the global routes reached +11.6 ps, above the +10 ps that the
flow aims for before detailed routing. The ECO changed one cell
(``_175477_``, ``AO21x1_ASAP7_75t_R`` to ``_L``, for a data pin over the
slew limit) and found no endpoint short of hold. The worst hold at sign-off
is a scan input to its chain's first flop at SS and TT (+2.8 and +5.4 ps),
and a scan link at FF (+3.3 ps).

.. list-table:: Sign-off figures of r34 against r29
   :header-rows: 1

   * - Figure
     - r34
     - r29
   * - standard cells after synthesis
     - 118,167
     - 117,250
   * - placed standard cells (final netlist)
     - 133,786
     - 132,892
   * - cell area (um²)
     - 19,036
     - 18,892
   * - die (um²)
     - 34,518
     - 34,518
   * - wire length (um)
     - 641,470
     - 635,499
   * - timed endpoints
     - 68,770
     - 68,316
   * - power at TT, workload, with the memories (mW)
     - 68.04
     - 67.92
   * - static IR drop, VDD and VSS (%)
     - 1.27 and 1.06
     - 1.10 (worst)
   * - worst data slew at SS (ps, limit 320)
     - 297.2
     -

The project's power check on the final netlist with its parasitics gives
47.40 mW at full load (memories aside), 5.52 mW idle (11.6%) and 19.19 mW at
partial load (40.5%). The clock check reads ``final.spef``: the mean of
``aclk`` is +17.2, +17.4 and +12.5 ps from that of ``clk`` at SS, TT and FF
(release 1.4's +22.9 ps at SS came from placement estimates), and the skew
of ``clk`` over its 16,913 registers is 123.8, 102.9 and 92.5 ps.

The clean-checkout ``bash .ci/run`` of commit 17327b7 (the head after the
records of this round) passed in 20 min 21 s, at low priority beside r34's
checks.
