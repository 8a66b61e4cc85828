Release run of commit 86c0f3a (r26, release 1.3)
================================================

Run r26 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 86c0f3a with an empty build folder and an empty home folder, on the
machine of r24 and r25 (15 cores, 47 GB), with the locked limits beside the
clone. The design, the flow up to the final database and the constraints
are those of releases 1.1 and 1.2. The hand-off and its checks are those of
r25 (commit a8df18a: input capacitances in the views and the readback, the
exact skew part, a fourth fault), with the two changes of commit 3e0bbc8:
the eight view sessions run two at a time, and their stamps are made by a
static pattern rule. The flow ran on 8 threads and detailed routing on 12.

Verdict
-------

The sign-off gave SIGNOFF PASS for ``sic`` in both modes at every corner
under the release bars, with the locked limits and the record compared;
``views-readback``, ``views-faults`` and every own check passed, and ``make
signoff`` exited with status 0::

   PASS  slack        36 of 36 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  routing      6 of 6 items passed, 1739 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   08:15:32 end check-power pass
   check_power: idle/full 12.2% (limit 15%) PASS
   check_power: partial/full 41.9% (limit 60%) PASS
   check_clocks: SS aclk mean +22.9 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 22932 of 129726 cells, 17.7% (limit 28%) PASS
   08:34:57 end views-readback pass
   views-faults: noderate found (5000 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -234.360, netlist -207.384, optimistic by 26.976 ps)
   views-faults: hold found (10 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 306.740, netlist 311.740, optimistic by 5.000 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 455.653, -9.948, 85.387, 115.235 ps)
   views-faults: capacitance found (2 faults,  func SS pin capacitance_max obs_q[12] - (-): view 1.258, netlist 2.515, optimistic by 1.257 fF)
   views-faults: PASS
   08:41:17 end views-faults pass

Commit 86c0f3a is release 1.3.

The power check's gate-level testbench built in 1,744 s (Verilator's own
count: 10 s elaboration, 263 s conversion, 1,452 s compiling on two jobs),
56 s inside the check's 30-minute limit, beside the sign-off run and two view
sessions. The same build took 13 minutes alone on the idle machine after
r25. The next commit gives the build a limit of its own (60 minutes) and
four compile jobs; it is not part of release 1.3. With those settings the
check was run once more, alone, on r26's final netlist and parasitics after
the run had ended (``make check-power`` with ``make signoff``'s design
settings, 08:42 to 09:02): the build took 482 s (Verilator's count: 10 s
elaboration, 201 s conversion, 257 s compiling on four jobs), the whole
check 20 minutes at 3.2 GB, and every figure equalled the run's::

   check_power: idle     idle    load    5.594 mW: clock 2.788, register 1.846, combinational 0.488, leakage 0.471 (memories 16.382 left out)
   check_power: frozen   partial load   19.264 mW: clock 4.722, register 4.644, combinational 9.479, leakage 0.420 (memories 16.388 left out)
   check_power: workload full    load   45.993 mW: clock 10.776, register 15.549, combinational 19.363, leakage 0.305 (memories 16.393 left out)
   check_power: idle/full 12.2% (limit 15%) PASS
   check_power: partial/full 41.9% (limit 60%) PASS
   check_power: PASS

Time
----

The run started at 04:50 UTC and ended at 08:41, 3 h 51 min on the wall
clock. A clean-checkout ``bash .ci/run`` of the same commit ran beside it at
low priority from 04:53 and passed in 23.6 minutes. Detailed routing peaked
at 40.1 GB (41.0 GB for the whole run by ``/usr/bin/time``).

.. list-table:: Stages of r26
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, bench vectors, ``signoff run --only`` design, bench, coverage and mutants
     - 04:50
     - 6
   * - synthesis
     - 04:56
     - 6
   * - floorplan, grid and placement
     - 05:02
     - 9
   * - clock tree (5) and port branches (9)
     - 05:11
     - 14
   * - repair after the tree
     - 05:25
     - 19
   * - global route and its repair
     - 05:44
     - 16
   * - detailed route (12 threads, 7 iterations, 40.1 GB at the peak)
     - 06:00
     - 82
   * - extraction, ECO, final database and GDS
     - 07:22
     - 13
   * - whole sign-off run (beside the views and the power check)
     - 07:35
     - 29
   * - hand-off views, two sessions at a time (29 to 30 minutes for the first two, 21 for the second two), and their readback
     - 07:35
     - 60
   * - power check (build 29 minutes, then three simulations and the power analysis)
     - 07:35
     - 41
   * - other own checks
     - 08:15
     - 4
   * - view without derates
     - 08:04
     - 18
   * - faults (no view rebuilt)
     - 08:35
     - 6

Layout
------

``scripts/compare_builds.sh`` against r25 and r24: synthesis, floorplan and
grid equal; placement equal to r25's (and r23's, ``_141997_`` R180); the
clock tree and port stages equal r25's and r24's; the repair after the tree
gave a third database of its own, and every later stage differs. The routed
block:

.. list-table:: Sign-off of r26 against r25 and r24 (release 1.2)
   :header-rows: 1

   * - Figure
     - r26 SS / TT / FF
     - r25 SS / TT / FF
     - r24 SS / TT / FF
     - Limit
   * - setup, func (ps)
     - +21.4 / +272.8 / +347.0
     - +21.8 / +274.4 / +348.1
     - +10.2 / +274.0 / +346.9
     - not negative
   * - hold, func and shift (ps)
     - +28.0 / +16.7 / +7.3
     - +25.6 / +17.9 / +8.2
     - +27.4 / +16.2 / +7.0
     - not negative
   * - setup on the global routes after their repair (ps)
     - +9.4
     - +9.4
     - +9.6
     - +10 aimed
   * - port registers from the ``clk`` mean, worst corner (ps)
     - 23.0
     - 23.7
     - 22.2
     - 50.9
   * - wire length (um) and vias
     - 618,105 and 1,238,155
     - 618,072 and 1,237,807
     - 618,149 and 1,237,906
     -
   * - static IR drop, worst rail
     - 1.45%
     - 1.46%
     - 1.45%
     - 2%

The cell count (129,726), the cell area (18,432.8 um²) and the SLVT share
(17.7%) are r24's and r25's. As in r25, the routed block read +6.6 ps of
setup at SS before the ECO, and the ECO's two changes of flavour (one gate
for setup, the scan flop ``u_rls.u_punit0.q_part[9]_reg`` for slew) took it
to +21.4 ps with every wire kept.

Views and readback
------------------

The readback passed in both modes at both corners. Its worst figures equal
r25's to 0.1 ps (setup and hold within 0.10 ps, arrivals within 1.00 ps,
output transitions within 1.73 ps, clock tree paths within 0.10 ps), and
every input capacitance agreed with the netlist's to the 0.001 fF that the
views give. The skew part, with ``aclk`` moved by each allowance::

   mode   corner     shift      aclk   clk>aclk  clk>aclk  aclk>clk  aclk>clk  result
   func   SS          none         0    415.153    30.552   125.887    74.736  ok
   func   SS          late     +30.5    445.653     0.052    95.387   105.235  ok
   func   SS         early     -74.7    340.453   105.252   200.587     0.035  ok
   func   FF          none         0    672.402    17.242   542.852    29.243  ok
   func   FF          late     +17.2    689.602     0.042   525.652    46.443  ok
   func   FF         early     -29.2    643.202    46.442   572.052     0.043  ok
   views-readback: PASS

The allowances of release 1.3 are 30.5 ps late and 74.7 ps early at SS and
17.2 and 29.2 ps at FF, in both modes (r25: 29.7, 74.9, 15.1 and 29.5;
r24: 30.4, 77.9, 16.5 and 29.9).

What stays open
---------------

Nothing in signoff/pending. Setup on the global routes after their repair
is +9.4 ps, 0.6 ps under the flow's aim. The layout does not repeat from run
to run. The views are judged at five points of each table. The run's log
and build folder are not committed.
