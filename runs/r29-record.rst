Record run of commit 674b7b7 (r29)
==================================

Run r29 is ``make signoff-run SIGNOFF_ARGS=--record`` in a fresh clone of
commit 674b7b7 with an empty build folder and an empty home folder. The
commit carries the RLS engine of c9ffd6d with the two flow fixes that r28
called for: the outline drawn at release 1.4's size, and the ECO's step that
gives the driver of an endpoint short of hold a slower flavour. The run
builds the flow to the final database and runs the sign-off once, with the
record written instead of compared. It runs neither the benches of other
lengths, the views nor the project's own checks, so it is not a release run.
Its record went into runs/signoff.csv (commit 3bc01a3).

Verdict
-------

::

   PASS  slack        36 of 36 items passed, 422 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run started at 18:07 UTC and took 1 h 54 min. Detailed routing took
44 min with a peak of 40.9 GB.

Timing through the flow
-----------------------

.. list-table:: Worst slack (ps), r29 against r28
   :header-rows: 1

   * - Stage
     - SS setup, r29
     - SS setup, r28
     - Hold SS / TT / FF, r29
   * - placement (ideal clocks)
     - -124.4
     - -113.0
     - +12.4 / +5.0 / -11.2
   * - after the tree and its repair
     - +41.2
     - +45.4
     - +25.8 / +25.9 / +16.5
   * - global routes after their repair
     - +7.1
     - +13.4
     - +23.2 / +21.7 / +11.4
   * - routed, before the ECO
     - +2.2
     - +23.7
     - +1.1 / +4.1 / +4.9
   * - sign-off
     - +21.9
     - +23.7
     - +3.9 / +5.9 / +6.3

The starting utilisation is 53.0% on release 1.4's core, against 51.8% on
r28's larger one, and placement starts 11 ps further from setup. The repair
on the global routes reached +7.1 ps, 2.9 ps short of the +10 ps that the
flow aims for before detailed routing. The ECO changed one cell,
``_129541_`` to ``OR3x1_ASAP7_75t_SL``, which took setup from +2.2 to +21.8 ps,
and found no endpoint short of hold.

.. list-table:: Sign-off figures of r29 against release 1.4 (r27)
   :header-rows: 1

   * - Figure
     - r29
     - r27
   * - standard cells after synthesis
     - 117,250
     - 114,421
   * - placed standard cells (final netlist)
     - 132,892
     - 129,726
   * - cell area (um²)
     - 18,892
     - 18,433
   * - die (um²)
     - 34,518
     - 34,518
   * - wire length (um)
     - 635,499
     - 618,170
   * - timed endpoints
     - 68,316
     - 66,098
   * - power at TT, workload, with the memories (mW)
     - 67.92
     - 66.67
   * - static IR drop, worst rail (%)
     - 1.10
     - 1.45
   * - clock skew, port skew (ps)
     - 115.9, 24.5
     - 145.0, 23.5
