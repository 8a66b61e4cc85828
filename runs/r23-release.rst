Release run with the port branches (r23)
========================================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 9bfa19f with an empty build folder, on the machine of r22 (15 cores,
47 GB). The only change from release 1.0 is the flow's port stage,
``flow/cts_ports.tcl``, which now gives the port registers branches of their
own (run r22p) in place of taps up their own branches. The flow ran on 8
threads and detailed routing on 12. Release 1.1 is commit da5dcd4, which
records this run, with the design, flow and check files of
9bfa19f.

Verdict
-------

The sign-off gave SIGNOFF PASS for ``sic`` in both modes at every corner,
and every own check passed::

   PASS  equiv        6 of 6 items passed, 219 s
   PASS  electrical   13 of 13 items passed, 469 s
   PASS  slack        36 of 36 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  clocks       16 of 16 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1141 s
   PASS  routing      6 of 6 items passed, 1199 s
   SIGNOFF PASS sic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   views-readback: PASS
   check_floorplan: pass
   check_cells: PASS
   check_power: idle/full 12.2% (limit 15%) PASS
   check_power: partial/full 41.9% (limit 60%) PASS
   check_reset_x: PASS
   check_scan: PASS
   check_clocks: FF aclk mean +16.4 ps from clk mean (limit 30 ps) PASS
   make signoff: exit status 0

``equiv`` proves the final netlist, with its eight copies of clock gates on
the port branches, equal to the synthesised one. ``lock`` has nothing to
compare in a checkout without the locked limits' source. runs/signoff.csv
is this run's record. With the row ``port-taps`` gone, signoff/pending holds
no row, and the release bars on the same build folder are given below.

Time
----

The run started at 09:33 UTC and ended at 12:20, 2 h 47 min on the wall
clock (``/usr/bin/time -v``). A clean-checkout ``bash .ci/run`` of the same
commit ran beside it at low priority from 09:35 to 09:51, during the tests,
synthesis, placement and the port stage. Detailed routing peaked at
40.0 GB.

.. list-table:: Stages of r23
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - model tests, bench vectors, ``signoff run --only`` design, bench, coverage and mutants
     - 09:33
     - 4
   * - synthesis
     - 09:37
     - 4
   * - floorplan, grid and placement
     - 09:41
     - 6
   * - clock tree (3) and port branches (6)
     - 09:47
     - 9
   * - repair after the tree
     - 09:56
     - 14
   * - global route and its repair
     - 10:10
     - 11
   * - detailed route (12 threads, 40.0 GB at the peak)
     - 10:21
     - 57
   * - extraction, ECO, final database and GDS
     - 11:19
     - 9
   * - whole sign-off run
     - 11:28
     - 20
   * - hand-off views and their readback
     - 11:48
     - 9
   * - own checks (floorplan, cells, power, reset, scan, clocks)
     - 11:57
     - 23

Results
-------

Synthesis gave r22's netlist byte for byte, and the port stage gave r22p's
branches exactly (148 buffers, 21 of them taps, 8 gate copies, 5 tree cells
removed, 14 port registers kept on the tree)::

   clk  SS: mean 461.7 ps, 163 port registers, worst -10.6 ps at u_pamodel.coef_q\[45\]_reg
   clk  FF: mean 262.7 ps, 163 port registers, worst +9.7 ps at u_inport.tx_hold_q\[4\]_reg
   aclk SS: mean 482.2 ps, 84 port registers, worst -7.6 ps at u_axi.ar_full_reg

The repair after the tree ran on 8 threads, where r22p ran it on 4, and
ended on the same figures. Detailed routing went from 32,868 violations to
none in 8 iterations. The ECO changed the flavour of one cell (the scan flop
``u_rls.u_punit0.q_part[9]`` over the slew limit, as in r22) and kept every
wire.

.. list-table:: r23 by stage, SS setup and the worst hold (flow's own timing)
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - hold WNS (ps)
     - note
   * - tree, port branches and repair
     - +39.8
     - +22.2 (FF), +27.4 (SS)
     - equal to r22p
   * - global route
     - +2.0
     - +17.7 (FF)
     - no overflow
   * - repair on the global routes
     - +9.6
     - +8.9 (FF), +20.4 (SS)
     - 24.4% of the routing resource, no overflow
   * - detailed route, extracted
     - +12.4
     - +7.4 (FF), +29.4 (SS)
     - 618,170 um, 1,237,983 vias
   * - ECO
     - +12.4
     - +7.4 (FF)
     - one scan flop changes flavour in place

Setup on the global routes after their repair (+9.6 ps) is 0.4 ps short of
the +10 ps that the flow aims for before detailed routing, on the data path
that r22p named (``u_pamodel`` into ``partial_sum``). Detailed routing was
started anyway, as in r22p, and the routed block gained 2.8 ps.

.. list-table:: Sign-off of r23 against r22 (release 1.0)
   :header-rows: 1

   * - Figure
     - r23 SS
     - r23 TT
     - r23 FF
     - r22 SS / TT / FF
     - Limit
   * - setup, func (ps)
     - +12.4
     - +273.8
     - +347.5
     - +16.8 / +250.9 / +343.5
     - not negative
   * - hold, func and shift (ps)
     - +28.4
     - +16.8
     - +7.4
     - +24.6 / +18.1 / +7.3
     - not negative
   * - port registers from the ``clk`` mean (ps)
     - 22.2
     - 21.8
     - 20.3
     - 49.4 / 40.5 / 41.7
     - 50.9
   * - port registers from the ``aclk`` mean (ps)
     - 4.7
     - 2.6
     - 2.7
     - 6.9 / 5.2 / 4.3
     - 101.7
   * - worst slew (ps)
     - 311.9
     - 219.0
     - 173.4
     - 318.2 / 218.1 / 183.2
     - 320
   * - static IR drop, VDD and VSS
     - 1.23% and 1.45%
     -
     -
     - 1.21% and 1.43%
     - 2%

The worst port register on ``clk`` is now ``u_rxpath.rx_out_q[0]``, 22.2 ps
after the mean at SS, which leaves 28.7 ps of the limit; the branches were
built to within 10.6 ps on placement estimates, and the routed wires of the
``rx_out`` branch add the rest. The worst setup path at SS runs from
``u_rls.u_punit0.a_peak[45]`` to ``u_rls.u_scalar.norm_shift[19]``, and the
worst hold at FF from ``u_rls.u_punit1.u_cmul.u_mul_rr.a_held[0]`` to a scan
input in the same multiplier.

Power
-----

``check-power`` simulated the bench's workload, frozen and idle runs on the
final netlist with the routed parasitics and timed the power at TT. The
memories' own power (16.4 mW at every load) is left out, as in r22.

.. list-table:: Standard-cell power of r23 at TT, mW
   :header-rows: 1

   * - Load
     - Clock
     - Register
     - Combinational
     - Leakage
     - Total
     - Against full load
   * - full (``workload``)
     - 10.773
     - 15.549
     - 19.362
     - 0.305
     - 45.989
     -
   * - partial (``frozen``)
     - 4.717
     - 4.643
     - 9.479
     - 0.420
     - 19.259
     - 41.9% (limit 60%)
   * - idle (``idle``)
     - 2.783
     - 1.846
     - 0.489
     - 0.471
     - 5.589
     - 12.2% (limit 15%)

The windows are r22's. Clock power is 0.3 to 0.4 mW higher at every load
than in r22 (10.364, 4.346 and 2.465 mW), the cost of the 148 branch
buffers, part of which run above the clock gates and so toggle in idle too.
Idle rises from 11.6% to 12.2% of full load.

Release bars
------------

``signoff run signoff/sic.toml -D build=build/sic --release`` ran on r23's
build folder in the clone, checked out at commit 86f06f0 (the pending list
emptied, runs/signoff.csv from this run), in 20 min 21 s. Every check ran
again and the release bars held, with the record now compared too::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``levels``, ``faults``, ``frozen`` and ``rebuilt`` have nothing to judge in
this configuration (no hardened block, no listed fault, nothing frozen and
no committed view), and ``antenna`` has no rules in the kit.

What stays open
---------------

Nothing in signoff/pending. The setup on the global routes is listed above
as 0.4 ps under the flow's aim. The run's log and build folder are not
committed.
