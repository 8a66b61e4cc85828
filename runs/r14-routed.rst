First routed block
==================

Run r14 takes the netlist of r13 (RTL of commit 1fb4c49, which differs from
a6eea1d only in assertions) from its placed database through the clock tree,
repair, global and detailed routing to the hand-off views and the GDS, with
the flow of commit d46b3fe. Each stage ran on 8 threads, detailed routing on
10.

Clock tree and port registers
-----------------------------

The tree builder clocked the west-edge port registers late: the ungated
branch reaches the ``tx_``, ``obs_`` and ``rx_in_`` registers through long
wires from its central branch points, and the worst was 63.2 ps after the
``clk`` mean at FF, beyond 5% of the period. In r13 hold repair stopped
75 ps short on those inputs (RSZ-0064). The new stage after the tree feeds
each such leaf from a higher tap of its own branch through a ``BUFx12f`` beside
the tap::

   round 0: worst port register +63.2 ps from its clock's mean (SS clk 463.4 aclk 478.9, FF clk 262.9 aclk 278.3)
   round 1: worst port register +42.2 ps from its clock's mean
   round 2: worst port register +38.9 ps from its clock's mean
   port tap buffers: 19

Repair
------

Four passes of setup repair brought SS from -434.8 to -70.8 ps, mostly by
swapping cells to a faster flavour. Hold repair with buffers alone added
14,212 and stopped at -54.5 ps on the port inputs. With the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) allowed for the hold step, 7,868 cells closed
hold at every corner:

.. list-table:: r14 with estimated wires
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF hold WNS (ps)
     - Hold cells
   * - after the tree, hold with buffers only
     - -70.8
     -
     - -54.5
     - 14,212
   * - after the tree, hold with delay cells
     - -68.5
     - -0.6
     - +8.4
     - 7,868
   * - after global routing
     - -101.2
     - -5.5
     - +5.7
     -

Global routing has no overflow and uses 23.4% of the capacity (796,309 um).

Detailed routing
----------------

Detailed routing on 10 threads took 2 h 47 min and peaked at 38.3 GB. It
ended clean after seven iterations with 595,015 um of wire and 1,198,058
vias, and every row was then filled with decap and filler cells of each
flavour:

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 32,728
     - 48 min
   * - 1
     - 4,268
     - 49 min
   * - 2
     - 2,829
     - 30 min
   * - 3
     - 151
     - 17 min
   * - 4
     - 14
     - 6 min
   * - 5 (guide tiles)
     - 11
     - 4 min
   * - 6 (guide tiles)
     - 0
     -

r08, with about 14,000 hold buffers on an older netlist, had 38,474
violations after its first iteration and 12,758 after its second, where
it was stopped.

Not done
--------

The ECO stage stopped in its setup repair with RSZ-0074, so the hand-off
views of r14 were written from the routed database itself (build r14n), and
the whole ``signoff run`` ran on them from a checkout of commit d46b3fe,
whose RTL differs from the netlist's only in assertions. It took 53 minutes::

   FAIL  slack  setup/func/SS: -0.074077 ns, u_rls.u_punit0.g_replica[0].g_part[0].copy[0]_reg/QN to u_rls.u_punit0.w_re[0][86]_reg/D; 63 of 31817 endpoints miss
                hold/func/SS: -0.026004 ns, scan_in[3] to u_rls.u_scalar.pi_i[76]_reg/SI; 3 of 31817 endpoints miss
                hold/func/TT: -0.008307 ns, the same path; 1 endpoint
   FAIL  electrical  slew: 16356 pins over; worst u_rls.u_punit1.x_diff_re[19]_reg/SE 872.2 ns at SS
                     port_buffers: 10 ports meet logic with no buffer or pad between
   FAIL  clocks  slew/func/TT: 80.886 ps (at most 60), u_inport.obs_i_port[15]_reg/CLK; 1 of 15793 pins over
   FAIL  rtl     registers: 5676 of 15848 registers' next states differ from the RTL
   PASS  lock placement size bench design structure coverage crossings grid equiv mutants macros gatesim drc
   PASS  goals routing lvs parasitics corners power ir sdc constrained exceptions (each but for a pending row it no longer needs)
   figures: wire_length_um=5.9502e+05 power_mw=65.935 setup_slack_ns=-0.074077 hold_slack_ns=-0.026004 die_aspect=1.6

Setup misses on the P-unit 1/λ path that the RTL has changed since; the
routed figure (-74.1 ps) is 27 ps better than the global-route estimate.
The scan-enable slew comes from the repair stage, which ran with scan_en
held at 0 by case analysis and so left its net of 16,356 pins unbuffered;
the next run repairs it with the enable free. The one slow clock pin is a
port register on a tree net that also drives buffers, which the port step
leaves as it is. The rtl check matched 15,381 of 15,848 RTL registers by name
and could not prove 5,676 next states; its cause is not yet found.

ECO
---

With sizing alone, the ECO stage read the same slack as the sign-off run
before it began (SS setup -74.1 ps, SS hold -16.0 ps against -26.0 ps there)
and repaired 95 cells::

   before   corner SS: setup wns -74.1 ps, tns -1.5 ns, hold wns -16.0 ps
   setup    final | 76 resized | 2 pin swaps | WNS -27.570 | 4 endpoints
   hold     final | 2 resized | WNS -3.006
   ECO: 95 cells added, resized or moved; 198 nets to route again

The router then went through a whole first iteration over the block for
those 198 nets (over 45 minutes, 831 violations at 70%), and the run had not
ended when the session stopped. A smaller routing window around the touched
nets, or fewer cells moved, is the next step.
