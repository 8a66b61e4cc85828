Leakage FIR lengths 12, 16 and 32 (r27-sizes)
=============================================

Run r27-sizes measures what the other leakage FIR lengths cost. It synthesised the
RTL of commit b3371e7 with ``LEAK_TAPS`` at 12, 16 and 32, flat
and with the hierarchy kept, ran the sign-off size check of the locked
limits on each flat netlist and timed each flat netlist at SS. The 12-tap
build is the reference from the same sources. No layout was built.

Commands
--------

::

   make sizes-synth
   make sizes

``make sizes-synth`` runs ``make synth`` and ``make synth-units`` with
``BUILD=build/sizes/tapsN LEAK_TAPS=N``, two syntheses at a time, each with
``YOSYS_MAX_THREADS=4``. The unit synthesis of a length waits for its flat
one, because both write the build folder's ABC constraints. ``make sizes``
runs the same syntheses (all three were up to date), then two at a time::

   signoff run signoff/sic.toml -D build=build/sizes/tapsN --only size --out build/sizes/tapsN/signoff-size
   openroad -exit -no_init -threads 4 scripts/synth_timing.tcl    # BUILD=build/sizes/tapsN VIEW_CORNER=SS

and writes ``build/sizes/summary.txt`` with ``scripts/size_report.py``. It
fails if any part fails or a figure is missing from the summary.

The syntheses took 21 min 23 s on the machine beside other work: 362, 361
and 451 s flat and 386, 387 and 466 s with the hierarchy kept at 12, 16 and
32 taps, with at most 768 MB each. ``make sizes`` then took 1 min 54 s.
The RTL and the synthesis script hashed the same before and after.

Tool lines
----------

Yosys 0.69, at 32 taps::

   End of script. Logfile hash: 6475f79e3a, time: 451.47s, user: 192.55s, system: 3.31s, MEM: 767.96 MB peak
   136792 1.95E+04 cells

signoff 1.6d, size check at 32 taps, with the text of its ``cells`` item
from ``report.json``::

   PASS  size         2 of 2 items passed, 44 s
   figures: synth_cells=1.3679e+05
   SIGNOFF PARTIAL sic (not signed off): 1 passed; not run: lock, design, ...
   1.2578e+05 cells (at most 1.56e+05), buffers and ties aside; 104000 planned

OpenROAD 26Q2, at 32 taps::

   worst slack max 319.7
   tns max 0.0

The 12-tap flat netlist is equal byte for byte to that of release 1.3, and
its unit counts equal those of run r20 in every row.

Results
-------

.. list-table:: Cells by ``LEAK_TAPS``, run r27-sizes
   :header-rows: 1

   * - Figure
     - 12 taps
     - 16 taps
     - 32 taps
   * - leakage FIR, hierarchy kept
     - 9,920
     - 13,050
     - 25,213
   * - register file and AXI front end, hierarchy kept
     - 6,843
     - 8,303
     - 13,288
   * - RLS engine, hierarchy kept
     - 70,178
     - 70,964
     - 70,898
   * - total, hierarchy kept
     - 114,884
     - 120,089
     - 137,237
   * - flat netlist, standard cells
     - 114,421
     - 119,637
     - 136,788
   * - against the planned 115,000
     - -0.5%
     - +4.0%
     - +18.9%
   * - size check count (at most 156,000)
     - 106,026, pass
     - 110,804, pass
     - 125,779, pass
   * - flops, flat
     - 16,361
     - 17,005
     - 19,585
   * - cell area, flat, memories aside (um²)
     - 15,258
     - 15,946
     - 18,272
   * - worst setup slack at SS, ``clk`` / ``aclk`` (ps)
     - +340.7 / +714.3
     - +319.7 / +701.6
     - +319.7 / +686.1

The specification had estimated 32 taps at about 138,000 cells from a
step of 4,600 cells between 12 and 16 taps. The measured step from 16 to
32 taps is 4,287 cells (3,041 in the FIR lane, 1,246 in the register file),
and the flat netlist at 32 taps has 136,788 standard cells. The other units
moved by up to 786 cells with no change to their RTL. The specification's
Size section now gives the unit table and these figures.

Timing assumed the netlist exactly as synthesised, ABC's buffers included,
with the flow's SS Liberty files (LVT, RVT and SLVT, 0.63 V, 100 °C) and the
memories' typical views loaded by ``flow/setup.tcl``, and
``constraints/sic_func.sdc`` with its 30 ps setup uncertainty, 1.05 late
derate (1.10 on the memories), port budgets, ``BUFx4`` drivers and 10 fF
loads. Clocks were ideal with no latency. No wire load was applied, since
the kit's Liberty files have none, and no parasitics were estimated, since
nothing is placed, so each net carries its pin capacitance alone.
``check_setup`` with all its checks found nothing at any length (no
unconstrained endpoint, unclocked register, missing port delay or loop), and
no endpoint fails. The longest
``clk`` paths are in the RLS engine at every length (the divider's quotient
into the scalar unit at 12 taps, ``q_sum_part`` to ``q_part`` in P-unit 0 at
16 and 32), the FIR's worst has +465.5 to +509.9 ps and the register file's
+631.2 to +645.9 ps::

   +319.7  clk   u_rls.u_punit0.q_sum_part[15]_reg/QN -> u_rls.u_punit0.q_part[44]_reg/D
   +465.5  u_leakfir  u_leakfir.g_lane[3].lane_sample[3]_reg/QN -> u_leakfir.g_lane[3].partial_sum[11]_reg/D
   +631.2  u_regs     u_axi.req_reg/QN -> u_regs.read_data[10]_reg/D

Not run
-------

No floorplan, placement, clock tree, routing or sign-off beyond the size
check was run at 16 or 32 taps, so their area after the floorplan's buffer
removal, their placed and routed timing and their power are not known.
Hold, the TT and FF corners and the shift mode were not timed. The 12-tap
figures after synthesis stand for the released layout, which was not built
again.
