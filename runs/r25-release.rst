Release run of the strengthened readback (r25)
==============================================

Run r25 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit a8df18a with an empty build folder and an empty home folder, on the
machine of r24 (15 cores, 47 GB), with the locked limits beside the clone.
The design, the flow up to the final database and the constraints are those
of release 1.2 (r24, commit 308f68d). What changed is the hand-off and its
checks:

* The readback compares each input's capacitance, clock pins included, with
  the netlist: OpenSTA's net report of the port's net (the pins of its
  loads and the extracted wire) against the same report in the parent,
  where the net carries only the view's pin. The limit is 0.05 fF either
  way, at the low and the high end of the range.
* The views give each input's capacitance as ``rise_capacitance_range`` and
  ``fall_capacitance_range``. The kit's pins have a range whose lower end
  OpenSTA uses for early paths: the ``clk`` net is 10.84 fF at that end and
  11.98 fF at the other at SS, and the views of r24, with one figure, gave
  the upper one to early paths as well.
* The readback's skew part leaves the port budgets out, so that only paths
  between registers and memories are timed between the clocks, and takes
  the worst path of each kind, where it looked at the 200 worst endpoints
  before and skipped those whose worst path came from a port. A kind without
  a path fails.
* ``make views-faults`` adds a fourth fault (the capacitance of the timed
  input with the largest one halved in both views of func SS), builds the
  view without derates that it needs (``make views-noderate``), and is a
  part of ``make signoff``, after the readback.
* ``views-readback`` builds the eight views four sessions at a time.

The flow ran on 8 threads and detailed routing on 12.

Verdict
-------

The sign-off gave SIGNOFF PASS for ``sic`` in both modes at every corner
under the release bars, with the locked limits and the record compared.
``views-readback`` and ``views-faults`` passed, and every own check but the
power check::

   PASS  slack        36 of 36 items passed, 868 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  ir           2 of 2 items passed, 1773 s
   PASS  routing      6 of 6 items passed, 1962 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   02:30:14 start check-power
   03:00:22 end check-power FAIL
   power_activity: FAIL: Verilator did not build the gate-level testbench
   check_clocks: FF aclk mean +16.4 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 22932 of 129726 cells, 17.7% (limit 28%) PASS
   03:12:33 end views-readback pass
   views-faults: noderate found (5000 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -234.680, netlist -207.700, optimistic by 26.980 ps)
   views-faults: hold found (10 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 306.230, netlist 311.230, optimistic by 5.000 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 448.439, -9.908, 87.467, 114.693 ps)
   views-faults: capacitance found (2 faults,  func SS pin capacitance_max obs_q[12] - (-): view 1.258, netlist 2.515, optimistic by 1.257 fF)
   views-faults: PASS
   make signoff: failed: check-power

The power check builds a gate-level testbench of the final netlist with
Verilator, under a limit of 30 minutes for the build. In r24, beside one
view session at a time and the sign-off run, the build took 24 minutes
(21:22 to 21:46). In r25 the four view sessions of three threads each ran
beside it and the sign-off run, the load average stood near 20 on 15 cores,
and the build was stopped at the limit (02:30 to 03:00). ``make signoff``
therefore failed, and commit a8df18a is not a release. The next commit runs
the view sessions two at a time (``VIEW_JOBS``), which keeps the load below
the core count; it has not yet been run through a whole ``make signoff``.

The power check was started again alone on r25's build folder once the run
had ended (``make check-power`` with ``make signoff``'s design settings, on
the idle machine, 03:59 to 04:24). The testbench built in 13 minutes, and
the check passed::

   check_power: idle     idle    load    5.591 mW: clock 2.785, register 1.846, combinational 0.489, leakage 0.471 (memories 16.382 left out)
   check_power: frozen   partial load   19.262 mW: clock 4.719, register 4.644, combinational 9.478, leakage 0.420 (memories 16.388 left out)
   check_power: workload full    load   45.990 mW: clock 10.774, register 15.550, combinational 19.361, leakage 0.305 (memories 16.393 left out)
   check_power: idle/full 12.2% (limit 15%) PASS
   check_power: partial/full 41.9% (limit 60%) PASS
   check_power: PASS

This run of the check is outside ``make signoff`` and does not make a8df18a
a release.

The fault part also took longer than it should. ``make views-faults``
depends on ``views``, and make remade all eight views there, although their
stamps had not changed since the readback's part built them 50 minutes
before: the views' stamps were made by a plain pattern rule, and GNU Make
4.4.1 then treats a view as older than its stamp whenever the stamp's rule
runs. A small makefile with the same rules shows it, and a static pattern
rule over the list of sessions cures it there. The next commit uses that
rule. The views were measured again from the same database with the same
script, so the faults were put into views equal to those that the readback
judged: each of the eight Liberty files of the rebuild is byte for byte
the one that the readback read, copied aside before the rebuild ended. With
the next commit's rule, ``make views`` on r25's build folder left every view
in place.

Time
----

The run started at 23:38 UTC and ended at 03:59, 4 h 21 min on the wall
clock, and ``make signoff`` exited with status 2. A clean-checkout ``bash .ci/run`` of the same commit ran beside it at
low priority from 23:40 and passed in 24 minutes. Detailed routing peaked
at 39.2 GB (40.2 GB for the whole run by ``/usr/bin/time``).

.. list-table:: Stages of r25
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, bench vectors, ``signoff run --only`` design, bench, coverage and mutants
     - 23:38
     - 6
   * - synthesis
     - 23:44
     - 6
   * - floorplan, grid and placement
     - 23:50
     - 9
   * - clock tree (5) and port branches (10)
     - 23:59
     - 15
   * - repair after the tree
     - 00:14
     - 20
   * - global route and its repair
     - 00:34
     - 18
   * - detailed route (12 threads, 7 iterations, 39.2 GB at the peak)
     - 00:52
     - 86
   * - extraction, ECO, final database and GDS
     - 02:18
     - 12
   * - whole sign-off run (beside the views)
     - 02:30
     - 33
   * - hand-off views, four sessions at a time, and their readback
     - 02:30
     - 42 (views 31 to 32 each, readback 10)
   * - power check (stopped at the build limit)
     - 02:30
     - 30
   * - other own checks
     - 03:03
     - 4
   * - view without derates
     - 03:00
     - 19
   * - faults, of which 34 minutes rebuilt the eight views (see below)
     - 03:19
     - 40

Layout
------

``scripts/compare_builds.sh`` against r24: synthesis, floorplan and grid
equal; placement gave the other of the two databases seen before (that of
r23, ``_141997_`` R180); the clock tree and port stages equal r24's; the
repair after the tree gave a database of its own, as the rerun of r24 did,
and every later stage differs. The routed block:

.. list-table:: Sign-off of r25 against r24 (release 1.2)
   :header-rows: 1

   * - Figure
     - r25 SS / TT / FF
     - r24 SS / TT / FF
     - Limit
   * - setup, func (ps)
     - +21.8 / +274.4 / +348.1
     - +10.2 / +274.0 / +346.9
     - not negative
   * - hold, func and shift (ps)
     - +25.6 / +17.9 / +8.2
     - +27.4 / +16.2 / +7.0
     - not negative
   * - setup on the global routes after their repair (ps)
     - +9.4
     - +9.6
     - +10 aimed
   * - port registers from the ``clk`` mean, worst corner (ps)
     - 23.7
     - 22.2
     - 50.9
   * - wire length (um) and vias
     - 618,072 and 1,237,807
     - 618,149 and 1,237,906
     -
   * - static IR drop, worst rail
     - 1.46%
     - 1.45%
     - 2%

The cell count (129,726), the cell area (18,432.8 um²) and the SLVT share
(17.7%) are r24's. The routed setup is 11.6 ps better than r24's from a
repair on the global routes that ended 0.2 ps worse, so the spread between
runs of one commit is of that order.

Views and readback
------------------

Every input capacitance agreed with the netlist's to the 0.001 fF that the
views give, at both ends of the range, in both modes at both corners::

   func   SS     capacitance_max       0.00  tx_i[14] - - pin                             0.00  obs_valid - - pin                           185  ok
   func   SS     capacitance_min       0.00  tx_i[0] - - pin                              0.00  tx_i[9] - - pin                             185  ok
   func   FF     early_transition      1.73  scan_out[13] rise clk 30/100/27.5            0.61  s_axi_rdata[14] rise aclk 30/100/27.5       860  ok

   mode   corner     shift      aclk   clk>aclk  clk>aclk  aclk>clk  aclk>clk  result
   func   SS          late     +29.7    438.439     0.092    97.467   104.693  ok
   func   SS         early     -74.9    333.838   104.692   202.067     0.092  ok
   func   FF          late     +15.1    683.797     0.059   528.943    44.697  ok
   func   FF         early     -29.5    639.197    44.659   573.543     0.097  ok
   views-readback: PASS

The other figures of the readback are within 0.05 ps of r24's (setup and
hold within 0.10 ps, output transitions within 1.73 ps). The allowances
follow the layout: 29.7 and 74.9 ps at SS and 15.1 and 29.5 ps at FF,
against 30.4, 77.9, 16.5 and 29.9 ps in r24.

What stays open
---------------

Nothing in signoff/pending. ``make signoff`` of a8df18a failed on the power
check's time-out, and the commit that runs two view sessions at a time has
had no whole run, so release 1.2 (308f68d, r24) stays the signed-off
release. Setup on the global routes after their repair is +9.4 ps, 0.6 ps
under the flow's aim. The layout does not repeat from run to run. The views
are judged at five points of each table. The run's log and build folder are
not committed.
