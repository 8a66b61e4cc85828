Release run of commit 0f6802a (r40)
===================================

Run r40 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 0f6802a with an empty build folder and an empty home folder, on the
machine of r37 (15 cores, 47 GB). Its design, constraints and flow are those
of 3488cd1 (run r37, runs/r37-release.rst). The commit removes the pending
rows of r34's two misses, which r37 no longer showed, and adds a sentence to
doc/interface.rst. The flow ran on 8 threads and detailed routing on 12.

Verdict
-------

The sign-off gave SIGNOFF PASS in both modes at every corner, with the
record compared, and the benches of every length, the range check and every
own check passed, the views' readback and the faults put into the views
among them. ``make signoff`` ended with exit status 0, so commit 0f6802a is
release 1.5::

   check_taps_range: PASS
   PASS  coverage     3 of 3 items passed        (lines 98.6%, branches 97.8%)
   PASS  mutants      2 of 2 items passed        (30 of 30 and 19 of 20 caught)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS sic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_power: idle/full 11.7% (limit 15%) PASS
   check_power: partial/full 40.4% (limit 60%) PASS
   check_clocks: SS aclk mean +18.7 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 24212 of 133806 cells, 18.1% (limit 28%) PASS
   utilisation: 53.8% at the floorplan, 55.0% placed
   SCAN PASS
   RESET_X PASS
   views-readback: PASS
   views-faults: noderate found (5000 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -231.300, netlist -204.098, optimistic by 27.202 ps)
   views-faults: hold found (10 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 307.180, netlist 312.179, optimistic by 4.999 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 394.083, -9.976, 93.916, 148.995 ps)
   views-faults: capacitance found (2 faults,  func SS pin capacitance_max tx_q[1] - (-): view 1.676, netlist 3.352, optimistic by 1.676 fF)
   views-faults: PASS

The slowest register clock pin at TT is 29.4 ps
(``u_rls.u_scalar.u_cmul.u_mul_ii.sum[29]_reg/CLK``), none of 17,029 over
60 ps. The readback's largest optimism is 1.62 ps, an early output
transition of ``s_axi_rdata[15]`` at the inner point at SS, and the parent's
skew allowance is 27.3 ps late and 29.1 ps early at FF (52.7 and 86.2 ps at
SS). The rtl check notes that 7 of 51,991 compare points rest on 20,000
random cycles, as in r34 and r37.

Against r37
-----------

Synthesis, floorplan and grid were byte for byte r37's, and placement was
not (``scripts/compare_builds.sh``), with the same wire length after the
detailed placer's mirroring pass (507,520.9 um). The tree stage moved the
same 28 registers to 11 buffers and the same one register for its
transition, and timing after the tree's repair and on the global routes
equalled r37's to 0.1 ps. Detailed routing gave a layout of its own.

.. list-table:: Worst slack (ps), r40 against r37 (commit 3488cd1)
   :header-rows: 1

   * - Stage
     - SS setup, r40
     - SS setup, r37
     - Hold SS / TT / FF, r40
     - Hold SS / TT / FF, r37
   * - after the tree and its repair
     - +36.8
     - +36.8
     - +12.7 / +2.2 / -0.7
     - +12.7 / +2.2 / -0.7
   * - global routes after their repair
     - +15.1
     - +15.1
     - +13.2 / +16.0 / +10.0
     - +13.2 / +16.0 / +10.0
   * - routed, before the ECO
     - +23.1
     - +20.9
     - +7.0 / +7.5 / +1.8
     - +7.6 / +8.0 / +1.7
   * - sign-off
     - +23.1
     - +20.9
     - +6.0 / +6.7 / +1.8
     - +12.4 / +7.1 / +1.7

The ECO changed one cell's flavour for a data pin over the slew limit and
found no endpoint short of hold. The worst hold at sign-off is the scan
input ``scan_in[0]`` to ``u_obsbuf.rd_q[6]`` at SS and TT and the scan link
``u_leakfir.tree_sum[27]`` to ``u_frame.frame_cycle[33]`` at FF, as in r37.
The worst setup is ``u_pamodel.u_re[15]`` to ``u_pamodel.partial_sum[23]``.

.. list-table:: Sign-off figures of r40 against r37
   :header-rows: 1

   * - Figure
     - r40
     - r37
   * - placed standard cells (final netlist)
     - 133,806
     - 133,804
   * - cell area (um²)
     - 19,039
     - 19,039
   * - wire length (um)
     - 641,630
     - 641,612
   * - power at TT, workload, with the memories (mW)
     - 68.10
     - 68.09
   * - static IR drop, VDD and VSS (%)
     - 1.28 and 1.07
     - 1.28 and 1.07
   * - worst data slew at SS (ps, limit 320)
     - 304.7
     - 304.8
   * - worst register clock slew at TT (ps, limit 60)
     - 29.4
     - 29.7
   * - skew of ``clk`` over its registers, SS / TT / FF (ps)
     - 151.1 / 120.1 / 107.5
     - 152.0 / 120.7 / 108.1
   * - ``aclk`` mean from ``clk`` mean, SS / TT / FF (ps)
     - +18.7 / +18.5 / +13.4
     - +19.0 / +18.7 / +13.6

The register moved for its clock transition,
``u_fracdelay.partial_carry_q[26]``, is clocked at 336.1 ps at SS, 38.3 ps
before the next register of ``clk``. Without it the skew of ``clk`` at SS
would be 112.8 ps (a session on r40's final database and SPEF at SS that
printed the earliest and latest arrivals).

Time
----

The run started at 15:30 UTC and ended at 18:43, 3 h 14 min on the wall
clock (``/usr/bin/time``, exit status 0), beside a clean-checkout CI run of
the same commit for its first 24 minutes. Detailed routing reported a peak
of 40.6 GB, and the largest process of the run took 41.5 GB.

.. list-table:: Stages of r40 (ends from the stage logs' times)
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, case files of every length, range check, ``signoff run --only`` design, bench, coverage and mutants, benches of 12, 16 and 32 taps, synthesis
     - 15:30
     - 16
   * - floorplan, grid and placement
     - 15:46
     - 7
   * - the tree, the port branches and their repair
     - 15:53
     - 29
   * - global routes and their repair
     - 16:22
     - 12
   * - detailed routing (12 threads)
     - 16:35
     - 60
   * - extraction, ECO, final database, GDS and its extraction
     - 17:35
     - 9
   * - sign-off run (22), views, readback (55), view without derates (18), faults (4) and the own checks, three at a time
     - 17:44
     - 60

The clean-checkout ``bash .ci/run`` of commit 0f6802a passed in 24 min 9 s,
at low priority beside the first part of this run.
