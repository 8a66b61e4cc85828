Release run with the new timing views (r24)
===========================================

Run r24 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 308f68d with an empty build folder and an empty home folder, on the
machine of r23 (15 cores, 47 GB), with the locked limits beside the clone.
The design, the flow up to the final database and the constraints are those
of r23 (commit 9bfa19f). What changed is the hand-off: the timing views are
now measured by ``flow/views_liberty.tcl`` and judged by the new
``views-readback``, ``make tools`` installs the model's Python packages, and
the checks of the routed block run side by side. The flow ran on 8 threads
and detailed routing on 12.

Cause and fix
-------------

The views of r23 were written by OpenSTA's ``write_timing_model``. Their arcs
carried no derate, one table for each clock-to-output arc (the late one),
scalar values at one transition and load, no pin limits, plain ``VDD`` and
``VSS`` pins and the standard cells' area, and there was no view of scan
shift. A parent timing through them with its own 5% derates was optimistic by
up to 46.7 ps on input setup and hold at SS.

OpenSTA cannot write those figures, so the project measures the block's
boundary itself. One session for each mode and corner times the routed
netlist with its parasitics and the mode's derates, sweeps the transitions at
the pins and the output load over the tables' grid, and writes a late view
for setup and an early view for hold. Two faults of the tool had to be
worked round on the way, and both the views and the readback do so:

* With ``scan_en`` held at 1, OpenSTA passes no clock edge through a clock
  gate, so in shift the registers behind all 65 gates were unclocked and the
  views of shift lacked ``scan_in[14:0]`` and ``scan_out[14:0]``. The scan
  flops' ``SE`` pins now take the constant in place of the port.
* OpenSTA keeps an output net's reduced parasitics when the port's load
  changes. ``s_axi_awready`` read 808.6 ps at 40 fF after other loads and
  812.8 ps with the parasitics read again, so the first views were 4.2 ps
  optimistic there, and the readback, which swept its loads in the same way,
  agreed with them. Both now read the parasitics again at every load.

On r23's database the first grid (loads of 2, 5, 10, 15, 20, 30 and 40 fF,
inner point 25 fF) left the output transitions up to 1.9 ps from the
netlist's at the inner point, and a grid of 5 fF steps (inner point 27.5 fF)
1.5 ps. The grid of this run has points just below the kit's table indices
of 5.76, 11.52 and 23.04 fF, where its cells' delays bend, and left 1.7 ps
on that database. The transitions are therefore curved between the grid
points rather than bent at those loads, and a denser grid would bring the
figure down. It stays under the limit of 2.0 ps.

Verdict
-------

The sign-off gave SIGNOFF PASS for ``sic`` in both modes at every corner
under the release bars, with the locked limits and r23's record compared,
and every own check passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 595 s
   PASS  slack        36 of 36 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  clocks       16 of 16 items passed, 1388 s
   PASS  routing      6 of 6 items passed, 1612 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_power: idle/full 12.2% (limit 15%) PASS
   check_power: partial/full 41.9% (limit 60%) PASS
   check_clocks: FF aclk mean +16.4 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 22932 of 129726 cells, 17.7% (limit 28%) PASS
   views-readback: PASS
   views-faults: PASS
   make signoff: exit status 0

``record`` compares the run's main figures with r23's (runs/signoff.csv)
within 2%, and all 20 held. signoff/pending holds no row.

Time
----

The run started at 18:53 UTC and ended at 22:19, 3 h 26 min on the wall clock
(``/usr/bin/time -v``). A clean-checkout ``bash .ci/run`` of the same commit
and a test of the views on r23's database ran beside it at low priority from
18:55 to about 19:30, during the tests, synthesis, placement and the tree.
Detailed routing peaked at 39.8 GB.

.. list-table:: Stages of r24
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, bench vectors, ``signoff run --only`` design, bench, coverage and mutants
     - 18:53
     - 7
   * - synthesis
     - 19:00
     - 4
   * - floorplan, grid and placement
     - 19:04
     - 7
   * - clock tree (5) and port branches (10)
     - 19:11
     - 15
   * - repair after the tree
     - 19:26
     - 17
   * - global route and its repair
     - 19:43
     - 16
   * - detailed route (12 threads, 6 iterations, 39.8 GB at the peak)
     - 19:59
     - 70
   * - extraction, ECO, final database and GDS
     - 21:09
     - 13
   * - whole sign-off run (beside the views)
     - 21:22
     - 27
   * - own checks other than the readback (beside the views)
     - 21:22
     - 38
   * - hand-off views and their readback
     - 21:22
     - 58

To shorten the run, the make target of the ``shift`` view at FF was also
started by hand in the same clone at 21:40 (``make
build/sic/views/sic_shift_FF_late.lib``, the same rule and commit). It ended
at 21:57, but ``views-readback`` ran that session again from 21:59 and
wrote the view itself, so every view of the release comes from the target's
own sessions. Each session took 17 to 21 minutes beside the other checks,
most of it in reading the parasitics again at each of the nine loads.

Repeatability
-------------

``scripts/compare_builds.sh`` compared every stage of r24 with r23, and a
second run of the stages from the clock tree to the global route, started
from r23's placement in a folder of its own, with both.

.. list-table:: Stage outputs of r24 and of the rerun against r23
   :header-rows: 1

   * - Stage
     - r24 against r23
     - Rerun against r23
   * - synthesis, floorplan, grid
     - equal
     - (taken from r23)
   * - placement
     - ``_141997_`` R180 in r23, MX in r24 (r22 as r24)
     - (taken from r23)
   * - clock tree
     - equal
     - equal
   * - port branches
     - equal
     - equal
   * - repair after the tree
     - ``_141997_`` R180 in r23, MX in r24
     - ``_141997_`` as r24, and ``delaybuf_143_clk`` to ``delaybuf_148_clk``
       flipped
   * - every later stage
     - differs
     - differs

The mirroring pass reported 31,811 flipped cells at placement in r22 and
r24 and 31,810 in r23, and 48,036 in the repair after the tree in r23
against 48,035 in r24 and in the rerun. The wire length after the pass was
the same in each run (527,796 um after the tree's repair, to 0.1 um), so the
cells that differ are ones whose flip leaves it unchanged, and the pass
settles such ties differently from run to run. Timing after the tree's repair and on the global routes
agreed with r23's to 0.1 ps, and the routed block differs a little:

.. list-table:: Sign-off of r24 against r23 (release 1.1)
   :header-rows: 1

   * - Figure
     - r24 SS / TT / FF
     - r23 SS / TT / FF
     - Limit
   * - setup, func (ps)
     - +10.2 / +274.0 / +346.9
     - +12.4 / +273.8 / +347.5
     - not negative
   * - hold, func and shift (ps)
     - +27.4 / +16.2 / +7.0
     - +28.4 / +16.8 / +7.4
     - not negative
   * - port registers from the ``clk`` mean (ps)
     - 22.2 / 21.6 / 20.1
     - 22.2 / 21.8 / 20.3
     - 50.9
   * - port registers from the ``aclk`` mean (ps)
     - 4.8 / 2.6 / 2.8
     - 4.7 / 2.6 / 2.7
     - 101.7
   * - worst slew (ps)
     - 311.2 / 219.0 / 172.0
     - 311.9 / 219.0 / 173.4
     - 320
   * - wire length (um) and vias
     - 618,149 and 1,237,906
     - 618,170 and 1,237,983
     -
   * - static IR drop, VDD and VSS
     - 1.23% and 1.45%
     - 1.23% and 1.45%
     - 2%

The worst setup path at SS runs from ``u_rls.u_punit0.a_peak[45]`` to
``u_rls.u_scalar.norm_shift[19]`` and the worst hold at FF from
``u_rls.u_punit1.u_cmul.u_mul_rr.a_held[0]`` to a scan input in the same
multiplier, the same endpoints as in r23. The cell count
(129,726), the SLVT share, the power at every load (45.988, 19.261 and
5.588 mW at TT) and the ECO (the scan flop ``u_rls.u_punit0.q_part[9]``
changes flavour for slew) are r23's.

Views and readback
------------------

Each session of the generator measured the block at 45 points (five clock
transitions by nine data transitions and loads) and wrote a late and an
early view. The readback judged every port at five points against the
netlist and passed in both modes at both corners::

   mode   corner kind              optimism  where                                    pessimism
   func   SS     setup                 0.04  scan_in[15] rise aclk 30/100/27.5            0.08
   func   SS     hold                  0.10  obs_i[14] fall clk 30/100/27.5               0.01
   func   SS     late                  0.38  s_axi_rdata[14] fall aclk 30/100/27.5        1.00
   func   SS     early                 0.91  scan_out[13] fall clk 30/100/27.5            0.34
   func   SS     late_transition       0.88  s_axi_rdata[14] rise aclk 30/100/27.5        1.68
   func   SS     early_transition      1.68  scan_out[13] rise clk 30/100/27.5            0.88
   func   FF     early_transition      1.74  scan_out[13] rise clk 30/100/27.5            0.61

   mode   corner     shift      aclk   clk>aclk  clk>aclk  aclk>clk  aclk>clk  result
                                          setup      hold     setup      hold
   func   SS          none         0    413.471    30.488   126.895    77.989  ok
   func   SS          late     +30.4    443.871     0.088    96.495   108.389  ok
   func   SS         early     -77.9    335.571   108.388   204.795     0.089  ok
   func   FF          none         0    672.585    16.575   543.703    29.982  ok
   func   FF          late     +16.5    689.085     0.075   527.203    46.482  ok
   func   FF         early     -29.9    642.685    46.475   573.603     0.082  ok
   views-readback: PASS

The worst figures of shift are within 0.01 ps of the functional ones. The
allowances are r23's within 0.6 ps (29.8 and 76.4 ps at SS, 16.3 and 30.2 ps
at FF on r23's database).

Fault demonstration
-------------------

``make views-faults`` ran on r24's views, with the view of func SS written
without derates by the generator in the same clone
(``VIEW_DERATE=0``)::

   views-faults: hold tables of pin aresetn lowered by 5 ps in sic_func_SS_early.lib
   views-faults: noderate found (5000 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -236.33, netlist -209.34, optimistic by 26.99 ps)
   views-faults: hold found (10 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 307.49, netlist 312.49, optimistic by 5.00 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 453.871, -9.912, 86.495, 118.389 ps)
   views-faults: PASS

What stays open
---------------

Nothing in signoff/pending. Setup on the global routes after their repair
is +9.6 ps, 0.4 ps under the flow's aim, as in r23. The layout does not
repeat from run to run, for the reason above. The views are judged at five
points of each table, and the readback's skew part looks at the 200 paths of
least slack for each kind. The run's log and build folder are not
committed.
