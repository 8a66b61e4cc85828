Port registers on branches of their own (r22p)
==============================================

Run r22p takes the clock tree of the release run r22 (``5_1_tree.odb``)
through a new port stage, ``flow/cts_ports_branch.tcl`` (``make
PORT_CLOCKING=branch``), and then through the flow's own repair after the
tree, global routing and the repair on the global routes, on 4 threads,
and then through detailed routing, extraction and the ECO of the flow
(12 and 8 threads) and the sign-off's ``clocks``, ``slack`` and
``electrical`` checks. It is an evaluation outside ``make signoff``; the release keeps the
port stage of the taps. The stage's script, unchanged but for its opening
comment, has been the flow's only port stage, ``flow/cts_ports.tcl``, since
release 1.0; the option and the taps' script were taken out then.

Cause
-----

Port budgets count from the mean clock arrival at the registers. The taps'
stage feeds a late leaf again from a tap higher up its own branch, so the
margin it leaves is whatever the branch offers. In r22 the worst port
register, ``u_inport.tx_hold_q[4]`` on the gated branch of
``u_inport.tx_hold_clk``, was 49.4 ps from the ``clk`` mean at SS against a
limit of 50.9 ps, and no tap on its branch was nearer.

Design
------

The stage takes the same 247 port registers (163 on ``clk``, 84 on
``aclk``) and groups them by clock, by the clock gates above them and by
place (20 um squares, at most 16 registers). A group that lies within 8 ps
of its clock's mean at every corner on a leaf of its own stays on the tree
(14 registers, all scan-chain ends in the RLS and basis units). Every other
group gets a branch of its own: one shared ``BUFx4`` tap on a net up its own
clock path, a ``BUFx4`` and then ``BUFx12f`` span buffers (one per 60 um),
LVT and RVT ``BUFx4`` delay buffers beside the group (their mix sets the
slope from SS to FF), copies of any clock gate below the tap with the same
enable and test enable, and a ``BUFx8`` or ``BUFx12f`` leaf. The tap and the
delay mix are set in rounds from arrivals measured at SS, TT and FF, and
each branch aims at the mean that all the moves will leave, since on
``aclk`` the port registers are 72% of the registers. The stage fails if any
port register ends more than 5% of the period from its mean.

An earlier version hung up to eleven ``BUFx12f`` span buffers directly on
the tree net above the root of the ungated tree (28.8 fF where the tree had
3.0 fF), which made every register of that tree about 20 ps later at SS::

   tree:  1   2.98   8.87  17.57  325.64 ^ delaybuf_157_clk/Y
   v5:   12  28.81  37.22  31.00  343.37 ^ delaybuf_157_clk/Y

After the repair that followed, hold at FF was -14.2 ps on paths that
neither start nor end at a port register (``u_inport.tx_stored_i[8]`` to
the write data of ``u_txd``): the last setup repair, working to its 40 ps
margin, resized a hold cell that the write data shares with the
``entry_take`` logic. One shared ``BUFx4`` tap per tapped net cured it.

Results
-------

.. list-table:: Worst port register from its clock's mean, ps, placement estimates after the port stage
   :header-rows: 1

   * - Clock and corner
     - taps (r22)
     - branches (r22p)
   * - ``clk`` SS
     - +50.2 (``u_inport.tx_hold_q[4]``)
     - -10.6 (``u_pamodel.coef_q[45]``)
   * - ``clk`` TT
     - +42.3
     - +8.4 (``u_inport.tx_hold_q[4]``)
   * - ``clk`` FF
     - +37.4
     - +9.7 (``u_inport.tx_hold_q[4]``)
   * - ``aclk`` SS, TT, FF
     - -7.2, -5.4, -4.4
     - -7.6, -6.1, -5.7

The branches take 148 buffers (21 of them taps) and 8 gate copies, and
free 5 tree cells; the taps took 41 buffers.

.. list-table:: Setup and hold WNS in ps, flow's own timing
   :header-rows: 1

   * - Stage
     - Corner
     - r22 setup / hold
     - r22p setup / hold
   * - repair after the tree
     - SS
     - +37.5 / +17.8
     - +39.8 / +27.4
   * - repair after the tree
     - TT
     - +230.9 / +10.2
     - +256.8 / +27.0
   * - repair after the tree
     - FF
     - +321.2 / -3.5
     - +321.2 / +22.2
   * - repair on the global routes
     - SS
     - +16.7 / +20.0
     - +9.4 / +20.3
   * - repair on the global routes
     - TT
     - +228.0 / +19.4
     - +249.3 / +19.4
   * - repair on the global routes
     - FF
     - +326.6 / +8.9
     - +330.4 / +8.9

Hold after the tree's repair is better at every corner, because the taps
also moved the non-port registers of each leaf they fed again, while the
branches leave every other register where the tree put it. Setup on the
global routes is 7.3 ps lower at SS, on ``u_pamodel.u_im[5]`` to
``partial_sum[104]`` (+9.4 ps), whose clocks at both ends are within 0.5 ps
of r22's, so the loss lies in the data path's routes rather than in the
clocking. It is just under the +10 ps at which the flow starts detailed
routing.

On routed wires
---------------

Detailed routing ended with no violation (32,540 to 0 in 7 iterations, 54
minutes on 12 threads, 40.0 GB at the peak, 618,136 um). Extracted, setup
was +11.4 ps at SS and hold +27.8/+18.5/+8.6 ps at SS/TT/FF, and the ECO
changed the flavour of one cell (the scan flop over the slew limit, as in
r22). ``signoff run --only clocks,slack,electrical`` on the final database
passed every item::

   PASS  electrical   13 of 13 items passed, 396 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 818 s
   port_skew/func/SS/clk 0.023781 ns (at most 0.050863), u_rxpath.rx_out_q[0]_reg/CLK at 0.4499, mean 0.4261

.. list-table:: Sign-off figures, routed, r22 (taps) against r22p (branches)
   :header-rows: 1

   * - Figure
     - r22
     - r22p
   * - port registers from the ``clk`` mean, SS/TT/FF (ps, limit 50.9)
     - 49.4 / 40.5 / 41.7
     - 23.8 / 22.8 / 21.1
   * - port registers from the ``aclk`` mean, SS/TT/FF (ps, limit 101.7)
     - 6.9 / 5.2 / 4.3
     - 4.8 / 2.4 / 2.6
   * - setup, func, SS (ps)
     - +16.8
     - +11.4
   * - hold, SS/TT/FF (ps)
     - +24.6 / +18.1 / +7.3
     - +27.6 / +18.5 / +8.6
   * - worst slew at SS (ps, limit 320)
     - 318.2
     - 312.6

The routed wires move the worst port register from 10.6 to 23.8 ps
(``u_rxpath.rx_out_q[0]``), which leaves 27 ps of the limit at every corner.

Run times on 4 threads: port stage 9.9 minutes (3.9 GB), repair after the
tree 17.8, global route 2.8 and its repair 12.4.

Not run
-------

r22p is not a clean-checkout ``make signoff``. Of the sign-off only
``clocks``, ``slack`` and ``electrical`` ran, so the gate copies are not yet
proven by the equivalence check, and routing, LVS, DRC, IR drop, power and
the own checks were not run on it.
