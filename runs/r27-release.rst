Release run of commit a291608 (r27, release 1.4)
================================================

Run r27 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit a291608 with an empty build folder and an empty home folder, on the
machine of r24 to r26 (15 cores, 47 GB), with the locked limits beside the
clone. Against release 1.3 (run r26, commit 86c0f3a) the commit carries the
fix of design review row L1 (tap writes held off during a commit at 32
taps, and elaboration stopped outside 12 to 32 taps), the benches of 16 and
32 taps with the directed case ``tap_holdoff``, the range check, and the
power check's own build limit (commit c3ac4d2). The flow, the constraints
and the hand-off are those of release 1.3. The flow ran on 8 threads and
detailed routing on 12.

Verdict
-------

The sign-off gave SIGNOFF PASS for ``sic`` in both modes at every corner
under the release bars, with the locked limits and the record compared.
The benches of every length, the range check, ``views-readback``,
``views-faults`` and every own check passed, and ``make signoff`` exited
with status 0::

   check_taps_range: PASS
   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 353 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        5 of 5 items passed, 27 s        (12 taps, tap_holdoff)
   PASS  bench        16 of 16 items passed, 29 s      (16 taps)
   PASS  bench        16 of 16 items passed, 33 s      (32 taps)
   PASS  slack        36 of 36 items passed, 856 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  routing      6 of 6 items passed, 1781 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_power: idle/full 12.2% (limit 15%) PASS
   check_power: partial/full 41.9% (limit 60%) PASS
   check_clocks: SS aclk mean +22.9 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 22932 of 129726 cells, 17.7% (limit 28%) PASS
   13:50:41 end views-readback pass
   views-faults: noderate found (5000 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -235.050, netlist -208.070, optimistic by 26.980 ps)
   views-faults: hold found (10 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 306.500, netlist 311.500, optimistic by 5.000 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 451.917, -9.921, 90.343, 117.787 ps)
   views-faults: capacitance found (2 faults,  func SS pin capacitance_max obs_q[12] - (-): view 1.258, netlist 2.515, optimistic by 1.257 fF)
   views-faults: PASS

Commit a291608 is release 1.4.

The synthesis netlist equals release 1.3's byte for byte (SHA-256
``af730142cf62...``), as it did in two syntheses of the fixed RTL made
before the run. Coverage (98.7% of lines, 97.9% of branches) and the mutants
(29 of 30 and 18 of 20, survivors 29, 90 and 103) are those of r26. The
power check's testbench build took 1,614 s on four jobs beside the sign-off
run and two view sessions (Verilator's count: 13 s elaboration, 312 s
conversion, 1,274 s compiling), within its own limit of 60 minutes, and the
whole check 39 minutes.

Time
----

The run started at 10:15 UTC and ended at 13:56, 3 h 41 min on the wall
clock (``/usr/bin/time``). A clean-checkout ``bash .ci/run`` of the same
commit ran beside its first 23 minutes at low priority and passed in 23.4
minutes. Detailed routing peaked at 40.4 GB (41.3 GB for the whole run).

.. list-table:: Stages of r27
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, case files of every length, range check, ``signoff run --only`` design, bench, coverage and mutants, benches of 12, 16 and 32 taps
     - 10:15
     - 9
   * - synthesis
     - 10:24
     - 6
   * - floorplan, grid and placement
     - 10:30
     - 8
   * - clock tree (4) and port branches (9)
     - 10:38
     - 13
   * - repair after the tree
     - 10:51
     - 19
   * - global route and its repair
     - 11:10
     - 15
   * - detailed route (12 threads, 40.4 GB at the peak)
     - 11:25
     - 74
   * - extraction, ECO, final database and GDS
     - 12:39
     - 14
   * - whole sign-off run (beside the views and the power check)
     - 12:53
     - 30
   * - hand-off views, two sessions at a time, and their readback
     - 12:53
     - 58
   * - power check (build 27 minutes, then three simulations and the power analysis)
     - 12:53
     - 39
   * - other own checks
     - 13:31
     - 4
   * - view without derates
     - 13:23
     - 18
   * - faults (no view rebuilt)
     - 13:51
     - 6

Layout
------

``scripts/compare_builds.sh`` against r26: synthesis, floorplan, grid,
placement, the clock tree and the port branches are equal; the repair after
the tree gave a database of its own, as in r24 to r26, and every later stage
differs. Timing after the tree's repair (+39.8 ps at SS) and on the global
routes after their repair (+9.4 ps) equals r26's. The 12-tap figures differ
from r26's only by this repair:

.. list-table:: Sign-off of r27 against r26 (release 1.3)
   :header-rows: 1

   * - Figure
     - r27 SS / TT / FF
     - r26 SS / TT / FF
     - Limit
   * - setup, func (ps)
     - +21.6 / +273.3 / +346.1
     - +21.4 / +272.8 / +347.0
     - not negative
   * - hold, func and shift (ps)
     - +26.2 / +17.6 / +7.9
     - +28.0 / +16.7 / +7.3
     - not negative
   * - setup on the global routes after their repair (ps)
     - +9.4
     - +9.4
     - +10 aimed
   * - port registers from the ``clk`` mean (ps)
     - 23.5 / 22.6 / 21.0
     - 23.0 / 22.2 / 20.8
     - 50.9
   * - worst slew at SS (ps)
     - 313.2
     - 313.2
     - 320
   * - wire length (um) and vias
     - 618,126 and 1,237,991
     - 618,105 and 1,238,155
     -
   * - static IR drop, VDD and VSS
     - 1.23% and 1.45%
     - 1.23% and 1.45%
     - 2%
   * - power at idle and partial load against full load (TT)
     - 12.2% and 41.9% (45.991 mW)
     - 12.2% and 41.9% (45.993 mW)
     - 15% and 60%

The cell count (129,726), the cell area (18,432.8 um²) and the SLVT share
(17.7%) are r26's. The routed block read +9.1 ps of setup at SS before the
ECO, and the ECO's two changes of flavour (``_185737_`` to SLVT for setup,
the scan flop ``u_rls.u_punit0.q_part[9]_reg`` for slew) took it to
+21.6 ps with every wire kept.

Views and readback
------------------

The readback passed in both modes at both corners: setup and hold within
0.10 ps, arrivals within 1.00 ps, output transitions within 1.73 ps, clock
tree paths within 0.10 ps, and every input capacitance equal to the
netlist's to the 0.001 fF that the views give. The skew part, with ``aclk``
moved by each allowance::

   mode   corner     shift      aclk   clk>aclk  clk>aclk  aclk>clk  aclk>clk  result
   func   SS          none         0    411.217    30.779   131.043    77.087  ok
   func   SS          late     +30.7    441.917     0.079   100.343   107.787  ok
   func   SS         early     -77.0    334.217   107.779   208.043     0.087  ok
   func   FF          none         0    670.803    16.842   546.993    29.879  ok
   func   FF          late     +16.8    687.603     0.042   530.193    46.679  ok
   func   FF         early     -29.8    641.003    46.642   576.793     0.079  ok
   views-readback: PASS

The allowances of release 1.4 are 30.7 ps late and 77.0 ps early at SS and
16.8 and 29.8 ps at FF, in both modes (r26: 30.5, 74.7, 17.2 and 29.2).

What stays open
---------------

Nothing in signoff/pending. Setup on the global routes after their repair
is +9.4 ps, 0.6 ps under the flow's aim. The layout does not repeat from run
to run. The views are judged at five points of each table. Coverage,
mutants and the netlist simulations run at 12 taps only, and no layout of
16 or 32 taps was built. The run's log and build folder are not committed.
