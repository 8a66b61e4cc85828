Fanout trees and the placed timing
==================================

``repair_design`` after placement built the reset and enable nets of the
register file and the FIR lanes as chains of ``BUFx16f`` for slew alone (see
the previous record). The placement stage now sets a fanout limit of 24
before ``repair_design``, which then splits such nets into buffer trees::

   [INFO RSZ-0035] Found 1019 fanout violations.
   [INFO RSZ-0038] Inserted 4233 buffers in 1212 nets.

.. list-table:: ``make place`` on the 111,425-cell netlist
   :header-rows: 1

   * - Repair
     - Setup WNS at SS (ps)
     - TNS at SS (ns)
     - Setup WNS at FF (ps)
     - TNS at FF (ns)
     - Cell area (um²)
   * - slew and capacitance only
     - -1,115.0
     - -1,654.8
     - -195.0
     - -34.2
     - 16,962
   * - fanout limit 24
     - -1,289.8
     - -1,870.5
     - -135.6
     - -1.0
     - 16,223

The chains are gone, and the worst path is now RTL logic. It runs from
``u_rls.slot_row[1]_reg`` through a select decode and ten ``OR3x1`` cells
in series to the operand register ``u_rls.u_punit1.u_mul_ii.a[23]_reg``,
about 1.5 ns of cells before any wire. Every unit misses the clock at the
slow corner:

.. list-table:: Worst endpoint of each unit, ideal clocks, SS
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Violating endpoints
     - Worst endpoint
   * - ``u_rls.u_punit1``
     - -1,272.8
     - 670 of 4,430
     - ``u_rls.u_punit1.u_mul_ii.a[23]_reg``
   * - ``u_rls.u_punit0``
     - -1,067.0
     - 1,056 of 5,490
     - ``u_rls.u_punit0.u_mul_ii.a[23]_reg``
   * - ``u_leakfir``
     - -890.4
     - 778 of 2,204
     - ``u_leakfir.g_lane[0].lane_total[36]_reg``
   * - ``u_rls.u_scalar``
     - -856.8
     - 513 of 2,785
     - ``u_rls.u_scalar.step_over_re_reg``
   * - ``u_pamodel``
     - -827.9
     - 823 of 1,985
     - ``u_pamodel.w_next_q[210]_reg``
   * - ``u_fracdelay``
     - -649.5
     - 447 of 1,192
     - ``u_fracdelay.low_i[25]_reg``
   * - ``u_basis``
     - -571.9
     - 467 of 1,876
     - ``u_basis.low[0][27]_reg``
   * - ``u_rls``
     - -539.0
     - 333 of 2,078
     - ``u_rls.q_part1[43]_reg``
   * - top level
     - -449.1
     - 545 of 2,798
     - ``read_data[1]_reg``
   * - ``u_rxpath``
     - -305.2
     - 32 of 196
     - ``u_rxpath.cancel_q[2]_reg``

Part of the depth comes from synthesis. The 17-bit subtract of
``u_rxpath`` is mapped as a ripple of sixteen ``MAJx2`` cells (700 ps), so the
carry trees that yosys builds do not survive ABC's speed script. A synthesis of
the same RTL with ABC's delay-driven ``map`` script (``ABC_SCRIPT =
abc_area.script``) gave 109,282 cells with 7,164 buffers and 16.0% SLVT,
against 111,425 cells, 10,187 buffers and 11.4% SLVT with the speed script.
It has not been placed, so its timing is not known yet.

Not checked: clock tree, routing and hold at the fast corner after the tree.
The timing-driven mode of global placement is left off, because it did not
finish at this size. The unit table was read from a placement of the same
netlist with the same repair.
