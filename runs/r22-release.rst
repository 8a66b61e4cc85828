Release run from a clean checkout (r22)
=======================================

Run r22 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f265fa6 with an empty build folder, on a machine of 15 cores and
47 GB. It rebuilt every result from the RTL to the GDS, ran the whole
sign-off, wrote and read back the hand-off views and ran the project's own
checks. The flow ran on 8 threads and detailed routing on 12. Commit f265fa6
is release 1.0.

Verdict
-------

The sign-off gave SIGNOFF PASS for ``sic`` in both modes at every corner,
and every own check passed::

   PASS  lvs          7 of 7 items passed, 479 s
   PASS  electrical   13 of 13 items passed, 503 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  drc          3 of 3 items passed, 907 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  clocks       16 of 16 items passed, 1046 s
   PASS  routing      6 of 6 items passed, 1245 s
   SIGNOFF PASS sic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   views-readback: PASS
   check_floorplan: pass
   check_cells: PASS
   check_power: idle/full 11.6% (limit 15%) PASS
   check_power: partial/full 41.4% (limit 60%) PASS
   check_reset_x: PASS
   check_scan: PASS
   check_clocks: FF aclk mean +18.2 ps from clk mean (limit 30 ps) PASS
   make signoff: exit status 0

``lock`` has nothing to compare in a checkout without the locked limits'
source. The one pending row, ``port-taps``, is the project's own (the port
registers' clocking, below), so ``signoff run --release``, which allows
nothing open, was not run. The recorded figures are in runs/signoff.csv.

Time
----

The run started at 03:47 UTC and ended at 06:51, 3 h 04 min on the wall
clock with 5.9 cores busy on average (``/usr/bin/time -v``). Its largest
process, detailed routing, peaked at 39.8 GB.

.. list-table:: Stages of r22
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - model tests, bench vectors, ``signoff run --only`` design, bench, coverage and mutants
     - 03:47
     - 4
   * - synthesis
     - 03:51
     - 5
   * - floorplan, grid and placement
     - 03:56
     - 6
   * - clock tree and port clocking
     - 04:02
     - 8
   * - repair after the tree
     - 04:10
     - 16
   * - global route and its repair
     - 04:26
     - 14
   * - detailed route (12 threads, 39.8 GB at the peak)
     - 04:41
     - 66
   * - extraction, ECO, final database and GDS
     - 05:47
     - 10
   * - whole sign-off run
     - 05:57
     - 21
   * - hand-off views and their readback
     - 06:18
     - 8
   * - own checks (floorplan, cells, power, reset, scan, clocks)
     - 06:26
     - 28

Results
-------

Synthesis gave the netlist of run r21 byte for byte, and every stage up to
the repair on the global routes gave r21's figures. Detailed routing took a
different course (32,893 to 0 violations in 8 iterations, 1 h 01 min in
place of 1 h 26 min) and ended 3.2 ps lower on setup at SS. The ECO then
gave one cell on the worst setup path (into ``u_pamodel.w_im[11]``) a faster
flavour, and the scan flop that r21e changed for slew the same one, and every
wire was kept::

   ECO: _148111_/A over the slew limit; u_rls.u_punit0.q_part\[9\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   ECO: 2 cells changed flavour; every routed net kept its wires

.. list-table:: r22 by stage, SS setup and the worst hold (flow's own timing)
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - hold WNS (ps)
     - note
   * - tree and repair
     - +37.5
     - -3.5 (FF)
     - equal to r21
   * - global route
     - +3.3
     - -2.1 (FF)
     - no overflow
   * - repair on the global routes
     - +16.7
     - +8.9 (FF), +20.0 (SS)
     - 24.4% of the routing resource, no overflow
   * - detailed route, extracted
     - +5.0
     - +7.3 (FF), +23.4 (SS)
     - 617,029 um, 1,238,686 vias
   * - ECO
     - +16.8
     - +7.3 (FF)
     - two cells change flavour in place

.. list-table:: Sign-off of r22
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - setup, func (ps)
     - +16.8
     - +250.9
     - +343.5
     - not negative
   * - hold, func and shift (ps)
     - +24.6
     - +18.1
     - +7.3
     - not negative
   * - port registers from the ``clk`` mean (ps)
     - 49.4
     - 40.5
     - 41.7
     - 50.9
   * - port registers from the ``aclk`` mean (ps)
     - 6.9
     - 5.2
     - 4.3
     - 101.7
   * - worst slew (ps)
     - 318.2
     - 218.1
     - 183.2
     - 320
   * - static IR drop, VDD and VSS
     - 1.21% and 1.43%
     -
     -
     - 2%

The worst hold paths are ``scan_in[0]`` to a P-unit pick register's SI at
SS and ``u_rls.u_seq.cnt[3]`` to a sequencer SI at FF, as in r21. The worst
port register is ``u_inport.tx_hold_q[4]`` at SS and TT, on the gated branch
of ``u_inport.tx_hold_clk``, 1.5 ps inside its limit.

Power
-----

``check-power`` simulated the bench's workload, frozen (all streams, no
adaptation) and idle runs on the final netlist with the routed parasitics
and timed the power at TT over the windows below. The memories' own power
(16.4 mW at every load) is left out of the ratios, since their model is an
estimate.

.. list-table:: Standard-cell power of r22 at TT, mW
   :header-rows: 1

   * - Load
     - Window (ns)
     - Clock
     - Register
     - Combinational
     - Leakage
     - Total
     - Against full load
   * - full (``workload``)
     - 6,949.9 to 49,104.7
     - 10.364
     - 15.541
     - 19.374
     - 0.305
     - 45.585
     -
   * - partial (``frozen``)
     - 11,832.7 to 32,828.7
     - 4.346
     - 4.643
     - 9.475
     - 0.420
     - 18.884
     - 41.4% (limit 60%)
   * - idle (``idle``)
     - 9,198.0 to 13,755.3
     - 2.465
     - 1.846
     - 0.486
     - 0.471
     - 5.268
     - 11.6% (limit 15%)

The figures equal r21's to the last digit shown.

What stays open
---------------

The port registers reach their clock's mean through taps that the port
step finds up their branches, so their margin at SS (1.5 ps) is found, not
designed; the row ``port-taps`` in signoff/pending stands for it until a
clocking of their own is in the flow. The run's log and build folder are not
committed.
