Release run of commit 3488cd1 (r37)
===================================

Run r37 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 3488cd1 with an empty build folder and an empty home folder, on the
machine of r34 (15 cores, 47 GB). Against r34's commit de2e36f it changes
the flow in two places and nothing else: the tree stage gives registers far
from their leaf buffer, or slow at TT, a buffer of their own beside them
(below), and the hand-off views take load points at 26.5 and 28.5 fF and
data transition points at 90 and 110 ps. The RTL, constraints, floorplan
and placement are r34's: the placed database is byte for byte r34's. The
flow ran on 8 threads and detailed routing on 12.

Verdict
-------

The sign-off gave SIGNOFF FAIL on one item: the pending row ``sic:clocks``
had nothing left under it, since no register clock pin is now over the
limit, and the sign-off requires such a row to be removed. Every item of
every check passed, and so did the benches of every length, the range check
and every own check, the views' readback with them::

   check_taps_range: PASS
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 221 s
   PASS  bench        9 of 9 items passed, 26 s       (12 taps, the directed runs)
   PASS  bench        16 of 16 items passed, 22 s     (16 and 32 taps, and their second designs)
   PASS  slack        36 of 36 items passed, 649 s
   PASS  gatesim      24 of 24 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1214 s
   FAIL  clocks       16 of 17 items passed, 1308 s
           fail pending/*: nothing fails under the pending row sic:clocks: remove the row
   PASS  routing      6 of 6 items passed, 1544 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sic (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_power: idle/full 11.7% (limit 15%) PASS
   check_power: partial/full 40.4% (limit 60%) PASS
   check_clocks: SS aclk mean +19.0 ps from clk mean (limit 30 ps) PASS
   check_cells: SLVT 24210 of 133804 cells, 18.1% (limit 28%) PASS
   utilisation: 53.8% at the floorplan, 55.0% placed
   SCAN PASS
   RESET_X PASS
   views-readback: PASS
   views-faults: noderate found (5000 faults,  func SS 10/10/2 setup obs_valid rise (clk): view -230.850, netlist -203.663, optimistic by 27.187 ps)
   views-faults: hold found (10 faults,  func SS 10/10/2 hold aresetn rise (aclk): view 307.020, netlist 312.023, optimistic by 5.003 ps)
   views-faults: allowance found (2 faults,  func SS: with aclk shifted by the late allowance the worst slacks are 391.011, -9.937, 92.261, 148.221 ps)
   views-faults: capacitance found (2 faults,  func SS pin capacitance_max tx_q[1] - (-): view 1.669, netlist 3.339, optimistic by 1.670 fF)
   views-faults: PASS
   make signoff: failed: signoff-run

Commit 0f6802a removes the rows ``sic:clocks`` and ``views-readback`` from
signoff/pending, and its own release run follows (runs/r40-release.rst).

Clock slew
----------

r34's three pins over the limit sat on a leaf net that the tree had built
from a ``BUFx12f_ASAP7_75t_L`` at x = 177 um to flops from x = 126 to
213 um; the routed slew at the far flops was about 1.12 times the estimate
on the placement. The tree stage now ends with two steps, both in
flow/cts.tcl (doc/implementation.rst, "Clocking"):

- After the tree is built, every register clock pin more than 35 um
  (``CTS_LEAF_REACH``) from the buffer that drives it moves, in groups no
  wider than 40 um, to a new buffer of the same cell placed beside the
  group and driven from that buffer's input net. In r37 28 registers moved
  to 11 new buffers (r39-tree gave the same from r34's placement).
- With the memories' clock pins on the tree and the clocks propagated, the
  slew at every register clock pin is estimated at TT, and a register over
  48 ps (``CTS_CLOCK_SLEW_TT``) moves to a buffer of its own in the same
  way. In r37 one register moved, ``u_fracdelay.partial_carry_q[26]``,
  at 51.8 ps estimated.

After the tree the slowest register clock pin at TT was 35.6 ps estimated
(``u_cov1.u_macro/rclk``). At sign-off the worst register clock pin at TT
is 29.7 ps (``u_rls.u_scalar.u_cmul.u_mul_ii.sum[29]_reg/CLK``), none of
17,029 over 60 ps, where r34 had 61.9 ps. The price is in the skew of
``clk``: the register that moved for its slew hangs from a buffer of the
first level of its subtree, so at SS its clock arrives at 336.1 ps, 38 ps
before the next register of ``clk`` (374.0 ps), and the skew over the
16,913 registers of ``clk`` is 152.0, 120.7 and 108.1 ps at SS, TT and FF
against r34's 123.8, 102.9 and 92.5 ps. Without that register it would be
114.1 ps at SS (from a session on r37's final database and SPEF at SS,
which printed the earliest and latest arrivals). The 28 registers moved for
their distance arrive between 410.1 and 471.9 ps at SS, within the rest of
the tree's spread. Timing closes with it, as below.

Views
-----

The readback passed in both modes at SS and FF. The largest optimism is now
an output transition of ``s_axi_rdata[15]`` at the inner point (30 ps,
100 ps, 27.5 fF), 1.62 ps at SS against the limit of 2.0 ps, where r34's
views gave 2.28 ps for ``scan_out[12]``; the largest on setup and hold is
0.12 ps and on arrivals 0.58 ps. The parent's skew allowance of ``aclk``
against ``clk`` is 27.3 ps late and 29.5 ps early at FF and 52.7 and
85.5 ps at SS (r34: 25.1 and 18.1 at FF, 49.1 and 72.5 at SS).

Time
----

The run started at 08:37 UTC and ended at 12:12, 3 h 35 min on the wall
clock (``/usr/bin/time``, exit status 2), beside a clean-checkout CI run of
the same commit for its first 23 minutes. The largest process of the run
took 41.1 GB.

.. list-table:: Stages of r37 (ends from the stage logs' times)
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - tools, model tests, case files of every length, range check, ``signoff run --only`` design, bench, coverage and mutants, benches of 12, 16 and 32 taps, synthesis
     - 08:37
     - 12
   * - floorplan, grid and placement
     - 08:50
     - 6
   * - the tree with its two new steps, the port branches and their repair
     - 08:56
     - 31
   * - global routes and their repair
     - 09:27
     - 15
   * - detailed routing (12 threads)
     - 09:42
     - 71
   * - extraction, ECO, final database, GDS and its extraction
     - 10:53
     - 12
   * - sign-off run, views, readback, faults and the own checks, three at a time
     - 11:05
     - 67

Timing through the flow
-----------------------

.. list-table:: Worst slack (ps), r37 against r34 (commit de2e36f)
   :header-rows: 1

   * - Stage
     - SS setup, r37
     - SS setup, r34
     - Hold SS / TT / FF, r37
     - Hold SS / TT / FF, r34
   * - after the tree and its repair
     - +36.8
     - +36.0
     - +12.7 / +2.2 / -0.7
     - +26.6 / +25.4 / +11.6
   * - global routes after their repair
     - +15.1
     - +11.6
     - +13.2 / +16.0 / +10.0
     - +13.0 / +15.9 / +10.3
   * - routed, before the ECO
     - +20.9
     - +19.4
     - +7.6 / +8.0 / +1.7
     - +5.0 / +6.3 / +3.3
   * - sign-off
     - +20.9
     - +19.4
     - +12.4 / +7.1 / +1.7
     - +2.8 / +5.4 / +3.3

The hold step of the tree's repair ended at +25.0 ps, and the setup step
after it and the stage's closing detailed placement (which mirrored 50,728
cells) took hold to +2.2 ps at TT and -0.7 ps at FF, below the flow's aim
of 25 ps. The cause of the
larger loss than r34's was not traced. The repair on the global routes
mended it and reached setup +15.1 ps, above the +10 ps that the flow aims
for before detailed routing.
The ECO changed one cell (``_175477_``, ``AO21x1_ASAP7_75t_R`` to ``_L``
and then ``_SL``, for a data pin over the slew limit) and found no endpoint
short of hold. The worst hold at sign-off is a scan link at FF,
``u_leakfir.tree_sum[27]`` to ``u_frame.frame_cycle[33]`` (+1.7 ps), and
the scan input ``scan_in[0]`` to ``u_obsbuf.rd_q[6]`` at SS and TT (+12.4
and +7.1 ps). The worst setup is ``u_pamodel.u_re[15]`` to
``u_pamodel.partial_sum[23]`` at SS.

.. list-table:: Sign-off figures of r37 against r34
   :header-rows: 1

   * - Figure
     - r37
     - r34
   * - standard cells after synthesis
     - 118,167
     - 118,167
   * - placed standard cells (final netlist)
     - 133,804
     - 133,786
   * - cell area (um²)
     - 19,039
     - 19,036
   * - die (um²)
     - 34,518
     - 34,518
   * - wire length (um)
     - 641,612
     - 641,470
   * - timed endpoints
     - 68,770
     - 68,770
   * - power at TT, workload, with the memories (mW)
     - 68.09
     - 68.04
   * - static IR drop, VDD and VSS (%)
     - 1.28 and 1.07
     - 1.27 and 1.06
   * - worst data slew at SS (ps, limit 320)
     - 304.8
     - 297.2
   * - worst register clock slew at TT (ps, limit 60)
     - 29.7
     - 61.9

The project's power check on the final netlist with its parasitics gives
47.44 mW at full load (memories aside), 5.54 mW idle (11.7%) and 19.19 mW at
partial load (40.4%). The clock check reads ``final.spef``: the mean of
``aclk`` is +19.0, +18.7 and +13.6 ps from that of ``clk`` at SS, TT and FF.
The port registers lie within 19.7 ps of their clock's mean (``clk``, SS)
and 2.0 ps (``aclk``), against the limit of 50.9 ps.
