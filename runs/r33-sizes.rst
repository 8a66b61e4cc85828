Leakage FIR lengths 12, 16 and 32 with the cap from the smallest diagonal (r33-sizes)
=====================================================================================

Run r33-sizes repeats r28-sizes on the RTL of commit 4258bc7. Since
c9ffd6d the RLS engine caps a row that lies 2^14 or more above the smallest
diagonal, so each P-unit keeps a running minimum of its six diagonals,
exchanges it with the other unit and compares every row with the smaller of
the two. A minimum at or below zero is flagged and joins the reload decision.
The AXI valid and ready outputs also clear from the ``aresetn`` pin (one AND
gate), and the RTL assertions are checked only in functional operation,
which adds no logic to the netlist. The run synthesised the design with
``LEAK_TAPS`` at 12, 16 and 32, flat and with the hierarchy kept, ran the
sign-off size check on each flat netlist and timed each at SS.

Command
-------

::

   make sizes SIZES_DIR=build/s15-sizes SIZES_JOBS=1

One synthesis at a time, each with ``YOSYS_MAX_THREADS=4``, at low priority
beside two layout runs. It took 36 min (03:18 to 03:54) and passed, with
every size check passed and every figure in the summary. The syntheses took
304, 257 and 390 s flat and 276, 337 and 396 s with the hierarchy kept at
12, 16 and 32 taps. The synthesis stamp of each build matches the RTL and
synthesis script of 4258bc7.

Yosys, flat at 32 taps, then the size check and OpenSTA at 32 taps::

   End of script. Logfile hash: bbe140f653, time: 389.70s, user: 172.33s, system: 3.66s, MEM: 792.19 MB peak
   PASS  size         2 of 2 items passed, 42 s
   figures: synth_cells=1.4066e+05
   worst slack max 309.2
   tns max 0.0

Results
-------

The tables are in the specification's "Size" section. Excerpt of
``summary.txt``::

   LEAK_TAPS 12 (build/s15-sizes/taps12)
     size check: PASS, 1.0938e+05 cells (at most 1.56e+05), buffers and ties aside; 104000 planned
     flat netlist: 118,167 standard cells, 109,382 without buffers and ties, 17,029 registers, 15775.2 um2
     against the planned 115,000: +3,167 cells (102.8%)
     setup at SS, clk: worst +285.5 ps, TNS 0.000 ns, 0 of 17181 endpoints failing
     worst paths:
         +285.5  clk   u_rls.u_punit0.w_re[1][19]_reg/QN -> u_rls.u_punit0.w_re[2][25]_reg/D
         +304.0  clk   u_rls.u_punit0.diag_min[12]_reg/QN -> u_rls.u_punit0.cap_rows[5]_reg/D
   LEAK_TAPS 32 (build/s15-sizes/taps32)
     flat netlist: 140,656 standard cells, 129,358 without buffers and ties, 20,253 registers, 18786.1 um2
     against the planned 115,000: +25,656 cells (122.3%)
     setup at SS, clk: worst +309.2 ps, TNS 0.000 ns, 0 of 20405 endpoints failing

.. list-table:: r33-sizes (commit 4258bc7) against r28-sizes (commit c9ffd6d)
   :header-rows: 1

   * - Figure
     - r28-sizes
     - r33-sizes
   * - RLS engine at 12 taps, hierarchy kept, cells / flops
     - 73,040 / 11,075
     - 73,895 / 11,189
   * - P-units 0 and 1 at 12 taps, cells
     - 23,052 and 23,140
     - 23,396 and 23,491
   * - flat netlist, standard cells at 12 / 16 / 32 taps
     - 117,250 / 122,984 / 139,374
     - 118,167 / 122,821 / 140,656
   * - size check count at 12 taps (at most 156,000)
     - 108,563
     - 109,382
   * - flops, flat, at 12 taps
     - 16,916
     - 17,029
   * - cell area, flat, at 12 taps (um²)
     - 15,627
     - 15,775
   * - worst setup slack at SS, ``clk``, 12 / 16 / 32 taps (ps)
     - +335.7 / +326.5 / +325.8
     - +285.5 / +314.6 / +309.2
   * - worst setup slack at SS, ``aclk``, 12 / 16 / 32 taps (ps)
     - +714.3 / +701.6 / +686.1
     - +718.0 / +703.7 / +686.6

Each P-unit gains 57 flops: the running minimum (24), the copy of the other
unit's minimum (24), the six flags of the comparison with the threshold,
which now stand apart from the row flags, the copy of the other unit's
all-above flag, and the flags of a fresh minimum and of a minimum at or
below zero. Unit 1's flag of a minimum at or below zero drives nothing, so
the flat netlist has 113 more flops at every length against 114 with the
hierarchy kept. The P-units grow by 344 and 351 cells at 12 taps. The other
units moved within the spread of the mapping (the scalar unit +141, the
register file and AXI front end +68, the fractional delay +16, the FIR -6),
and the row of the receive path, ports and reset, which holds the new AND
gate, has 2 cells more. The flat netlist has 917 more cells at 12 taps, 163
fewer at 16 and 1,282 more at 32, so only the flops are a firm cost of the
change. The netlist at 12 taps is 2.8% above
the planned 115,000 cells (r28-sizes: 2.0%).

The worst ``clk`` path at 12 taps lost 50.2 ps (+335.7 to +285.5 ps). It
runs from one step of the pass E chain in P-unit 0 to the next
(``w_re[1]`` to ``w_re[2]``), whose RTL did not change, so the loss comes
from the mapping. The new comparison of a row with the smallest diagonal is
the fourth worst path at 12 taps with +304.0 ps, where r28-sizes had the
comparison with the limit at +337.3 ps. At 16 and 32 taps the worst paths
lost 11.9 and 16.6 ps. Every length keeps more than 285 ps at SS with ideal
clocks and no wires.

The sign-off record in runs/signoff.csv still holds 117,250 synthesised
cells from run r29. The 12-tap netlist of 4258bc7 lies 0.8% above that,
inside the 2% of the record check.

Not run
-------

No floorplan, placement, clock tree, routing or sign-off beyond the size
check was run at any length, so the placed and routed timing, the die and
the power of 4258bc7 are not known. Hold, the TT and FF corners and the
shift mode were not timed. The bench, equivalence and the netlist
simulations are not part of this run. No build of r28-sizes remains, so
its figures come from its record and the specification, and the two
netlists were not compared path by path.
