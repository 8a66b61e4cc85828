Integration
===========

``sic`` is a flat hard macro of 235.008 x 146.880 um on ASAP7. The
transmit reference, the observation path and the receive input enter on the
west edge, the receive output leaves on the east edge, and the AXI4-Lite
port, both clocks, both resets and the scan ports are on the north edge. The
modem places one instance per transmit chain. Every port is registered right
behind its pin, and the block contains no synchronizer, so both clocks and
both resets must arrive synchronous to each other as described below.

Every figure in this document names the run that produced it and the file
that it was read from. Figures that include the memories rest on the kit's
typical-only abstract memory views and are estimates.

Views
-----

``make views`` gathers the views in ``views/`` of the build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use at the parent
   * - ``sic.lef``
     - abstract: outline, signal pins, supply pins, obstructions
     - floorplan, placement, routing
   * - ``sic.gds``
     - layout with the kit's cell layouts merged
     - stream-out merge at the parent
   * - ``sic_SS.lib``, ``sic_FF.lib``
     - timing views of the functional mode at SS and FF
     - parent timing while planning, one corner a session
   * - ``sic.v``
     - netlist, including tap, decap and filler cells
     - parent sign-off timing, LVS
   * - ``sic.spef``
     - parasitics of the routed block
     - parent sign-off timing with ``sic.v``
   * - ``sic_func.sdc``, ``sic_shift.sdc``
     - constraints of the block in functional and scan shift mode
     - timing the block alone

The timing views are written by OpenSTA from the routed block with propagated
clocks, so each arc contains the block's own clock insertion delay. They carry
no derate, no power data and no transition or capacitance limits on their
pins. Each clock-to-output arc has one table, the late one, so the early
arrival of an output in a timing view is its late arrival. The parent's hold checks on the
block's outputs and its OCV margin on the block's inputs must therefore come
from ``sic.v`` with ``sic.spef`` (see "Boundary timing").

Note that the Liberty cell lists ``VDD`` and ``VSS`` as plain input pins
without timing, while ``sic.v`` has no supply ports. They are left unconnected
in the parent's netlist and joined by the parent's power grid through the
LEF. The ``area`` attribute of the Liberty cell (19,660.7 um², run r23) is not
the area of the outline (34,518.0 um²).

The constraints source the SDC library of the installed sign-off command,
which defines ``at_mean_arrival``. They describe the block alone and are not
parent constraints.

Outline and pins
----------------

The outline is 235.008 x 146.880 um (run r23, ``sic.lef``), class ``BLOCK``,
with its origin at the south-west corner. Each signal pin is one shape on the
boundary, 0.024 um along the edge and 0.096 um deep. The pins of a group are
spread in bit order over the stretch given below.

.. list-table:: Signal pins (run r23, read from ``sic.lef``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Stretch along the edge (um)
   * - ``tx_valid``, ``tx_i``, ``tx_q``
     - west
     - M4
     - 33
     - y 104.316 to 143.100
   * - ``rx_in_valid``, ``rx_in_i``, ``rx_in_q``
     - west
     - M4
     - 33
     - y 47.004 to 99.900
   * - ``obs_valid``, ``obs_i``, ``obs_q``
     - west
     - M4
     - 33
     - y 3.756 to 42.540
   * - ``rx_out_valid``, ``rx_out_i``, ``rx_out_q``
     - east
     - M4
     - 33
     - y 68.940 to 92.220
   * - ``scan_en``
     - north
     - M5
     - 1
     - x 29.196
   * - ``scan_in``
     - north
     - M5
     - 16
     - x 31.212 to 61.116
   * - ``scan_out``
     - north
     - M5
     - 16
     - x 63.084 to 92.988
   * - ``rst_n``, ``clk``, ``aclk``
     - north
     - M5
     - 3
     - x 110.460, 115.164, 119.868
   * - ``aresetn``
     - north
     - M5
     - 1
     - x 132.060
   * - ``s_axi_*``
     - north
     - M5
     - 106
     - x 132.924 to 225.180

Some pins have no load or a constant driver inside the block, because the
register map uses no bit there. ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
``s_axi_wdata[31:18]`` and ``s_axi_wstrb[3]`` are not read, and
``s_axi_bresp`` and ``s_axi_rresp`` are tied to OKAY. The timing views have
no arc on these pins (run r23).

Blocked layers and supply pins
------------------------------

The abstract blocks every metal layer, M1 to M9, over the outline except a
strip of 1.291 um along the south edge (99.12% of the outline on every layer,
run r23, ``sic.lef``). Nothing of the block lies in that strip. The parent
routes no signal over the block, because the block's signals use M1 to M7 and
its supply mesh M8 and M9.

The supply pins are on M9 only. The block's M8 mesh lies under them and is
blocked.

.. list-table:: Supply pins (run r23, read from ``sic.lef``)
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Stripes
     - Width (um)
     - x of the first stripe (um)
     - Pitch (um)
     - y span (um)
   * - ``VDD``
     - power
     - M9
     - 11
     - 1.6
     - 7.96
     - 21.6
     - 2.151 to 144.729
   * - ``VSS``
     - ground
     - M9
     - 11
     - 1.6
     - 5.36
     - 21.6
     - 2.151 to 144.729

The parent must land its grid on every one of the 22 stripes, with M9 stripes
on the same positions or with vias from above. The block's drop below was
computed with ideal supplies at all 22 stripes.

Static IR drop
--------------

The static drop is computed by sign-off on the routed block at 0.7 V with the
power of its workload activity, which puts 4.0 to 6.6 mW in each memory (run
r23). The limit is 2% of the supply per rail for the block and its parent
together, since their drops add, so the parent's grid may drop no more than
the remainder between its supply and the block's pins.

.. list-table:: Static IR drop (run r23, sign-off ``ir`` check, ``ir/VDD.log`` and ``ir/VSS.log``)
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Limit
     - Left to the parent
   * - ``VDD``
     - 8.61 mV (1.23%)
     - 14.0 mV (2%)
     - 5.39 mV (0.77%)
   * - ``VSS``
     - 10.18 mV (1.45%)
     - 14.0 mV (2%)
     - 3.82 mV (0.55%)

Both worst points lie at the supply pins of the clock buffer of ``u_cov0``,
(85.1, 33.8) um on ``VDD`` and (85.1, 34.0) um on ``VSS``. The block draws
66.7 mW in the sign-off's power check of the same run, of which 21.2 mW is in
the memories (estimate).

Clocks
------

``clk`` runs at 983.04 MHz (1017.25 ps) and ``aclk`` at 491.52 MHz
(2034.5 ps). ``aclk`` is divided from the source of ``clk`` outside the block,
and its rising edges must coincide with every second rising edge of ``clk`` at
the block's pins. The block times every path between the two clocks with both
edges aligned at its pins, so any skew that the parent leaves between the
``clk`` and ``aclk`` pins comes off the slack of those paths. In shift mode
both clocks run at 100 MHz from the same edge.

Inside the block each clock has its own tree. The port budgets count from the mean arrival of
each clock at its registers, so the parent's own clock must reach the logic
that drives and receives the block's ports at about that mean after it reaches
the block's clock pin. The ``clk`` pin is 12.02 fF and the ``aclk`` pin
0.81 fF (run r23, ``sic_SS.lib``).

.. list-table:: Clock insertion delay in ps, pin to register clock pin (run r23)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Latest register
     - Mean over the registers
   * - ``clk``
     - SS
     - 307.2
     - 482.4
     - 426.8
   * - ``clk``
     - TT
     -
     -
     - 310.6
   * - ``clk``
     - FF
     - 182.2
     - 310.1
     - 246.2
   * - ``aclk``
     - SS
     - 454.4
     - 478.9
     - 474.7
   * - ``aclk``
     - TT
     -
     -
     - 348.8
   * - ``aclk``
     - FF
     - 266.3
     - 276.3
     - 274.1

The earliest and latest registers are the timing views' clock tree paths,
without derate, which the readback found equal to the netlist's. The means
are those of the sign-off ``clocks`` check, with the 5% OCV derate, taken
midway between early and late. There is no TT timing view.

Resets
------

Both resets are synchronous and active low, and each is timed as a data
input of its own clock. The parent drives ``rst_n`` from ``clk`` and
``aresetn`` from ``aclk`` and must deliver each reset for at least its minimum
length at the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length at the pin
     - Clears
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles
     - datapath, rings, frame counter, register file, RLS engine
   * - ``aresetn``
     - ``aclk``
     - 1 ``aclk`` cycle
     - AXI front end only

Either reset can be asserted alone. While the core reset is in effect the AXI
ready outputs are low, so the parent need not hold off AXI traffic itself. The
cycle-by-cycle behaviour of each reset and of a transfer that meets one is
given in :doc:`interface`, section "Resets".

Port budgets
------------

The budgets are those of the constraints, by mode and clock. Each input
delay and output delay counts from the mean clock arrival at the block's
registers (see "Clocks"). Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output sees 10 fF. Uncertainty is 30 ps for setup and 8 ps for hold, and
the on-chip variation is 5% (10% on the memories).

.. list-table:: Port budgets in ps (``constraints/sic_func.sdc``, ``constraints/sic_shift.sdc``)
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - func
     - ``rx_in_*``
     - ``clk``
     - 360, 0
     -
   * - func
     - ``tx_*``, ``obs_*``, ``rst_n``, ``scan_in[14:0]``
     - ``clk``
     - 460, 0
     -
   * - func
     - ``rx_out_*``, ``scan_out[14:0]``
     - ``clk``
     -
     - 410, 0
   * - func
     - ``s_axi_*``, ``aresetn``, ``scan_in[15]``, ``scan_out[15]``
     - ``aclk``
     - 1000, 0
     - 1000, 0
   * - shift
     - every port of ``clk``
     - ``clk``
     - 3000, 0
     - 3000, 0
   * - shift
     - every port of ``aclk``
     - ``aclk``
     - 3000, 0
     - 3000, 0

``scan_en`` is held at 0 in func and at 1 in shift. It is a constant in both
modes and has no budget of its own.

Boundary timing
---------------

The tables give what the parent sees at the block's pins, with the clock edge
at the block's clock pin as time zero. An input's setup time is how long
before that edge its data must be present (a negative value allows it to
arrive after the edge), and its hold time how long after the edge it must
stay. An output's late and early arrivals are measured from the same edge
with 10 fF on the pin. The figures are the worst of each group, from the
netlist with its parasitics and the 5% OCV derate, with no driving cell at
the inputs.

.. list-table:: Boundary timing in ps (run r23, ``sic.v`` and ``sic.spef``, ``make views-readback``)
   :header-rows: 1

   * - Ports
     - Clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``rx_in_*``
     - ``clk``
     - -65.5
     - 279.9
     - -89.5
     - 185.6
   * - ``tx_*``
     - ``clk``
     - -74.8
     - 276.2
     - -91.6
     - 182.1
   * - ``obs_*``
     - ``clk``
     - -91.0
     - 297.0
     - -98.1
     - 195.0
   * - ``rst_n``
     - ``clk``
     - -121.6
     - 265.4
     - -115.1
     - 180.1
   * - ``scan_in[14:0]``
     - ``clk``
     - -52.2
     - 328.3
     - -77.7
     - 189.1
   * - ``aresetn``
     - ``aclk``
     - -167.4
     - 312.7
     - -129.4
     - 194.5
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 65.8
     - 384.6
     - -3.2
     - 226.6
   * - ``scan_in[15]``
     - ``aclk``
     - -253.1
     - 362.5
     - -158.9
     - 216.9

.. list-table:: Output arrivals in ps (run r23, ``sic.v`` and ``sic.spef``, ``make views-readback``)
   :header-rows: 1

   * - Ports
     - Clock
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``rx_out_*``
     - ``clk``
     - 586.8
     - 484.5
     - 338.4
     - 288.8
   * - ``scan_out[14:0]``
     - ``clk``
     - 832.1
     - 527.4
     - 458.4
     - 298.3
   * - ``s_axi_*`` outputs
     - ``aclk``
     - 727.6
     - 552.9
     - 396.9
     - 315.3
   * - ``scan_out[15]``
     - ``aclk``
     - 756.4
     - 666.8
     - 423.8
     - 375.4

The hold times of 180 to 385 ps are the insertion delay seen from outside. A
parent register clocked at the block's clock pin with no insertion delay of
its own would need that much data path delay, so the parent's tree must be
balanced to the means in "Clocks".

Scan
----

The block has 16 scan chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``aclk``, so
no chain mixes clocks and no lockup latch is needed at the block's boundary.
For shift, ``scan_en`` is held at 1 and both clocks run at 100 MHz from one
edge. ``scan_en`` is also the test enable of every clock gate, so every gate is
open during shift. The scan flops (``SDFH``) have only an inverted output, so
the chain inverts at every flop, and a chain with an odd number of flops
delivers its ``scan_in`` inverted at ``scan_out``. ``make check-scan`` traces
the inversions of each chain.

Run r23 builds every stage from a clean checkout, and its ECO changes only
the flavour of one cell, so the chains and spare cells of its placement are
those of the hand-off netlist.

.. list-table:: Scan chains (run r23, read from the placement log, ``logs/4_place.log``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` by the flop count
   * - 0 to 14
     - ``clk``
     - 1,083
     - inverted
   * - 15
     - ``aclk``
     - 116
     - true

In func mode ``scan_en`` must be held at 0. ``scan_out`` then follows the last
flop of each chain and carries no meaning.

Spare cells
-----------

The block holds 550 spare cells in 55 clusters spread on a regular grid over
the core (run r23, ``logs/4_place.log``). Each cluster contains one each of
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``INVx2``, ``BUFx2``,
``AND2x2``, ``OR2x2`` and ``XOR2x1`` (LVT) and one ``TIELOx1`` that holds
every input of the cluster low. The instances are named
``spare_<n>_<cell>``, for example ``spare_0_nand2x1`` and its tie
``spare_0_tie``, and are kept from optimisation. There is no spare flop.

Readback
--------

``make views-readback`` (``mk/handoff.mk``) reads the views of the build
folder as the parent's tools do. A parent netlist with one instance of
``sic`` links the LEF and both timing views in OpenROAD, which holds the pins
to the edges and layers above, the supply pins to M8 and M9, and every layer to
be blocked. OpenSTA then times every port through each timing view and
through ``sic.v`` with ``sic.spef``, one corner a session, with propagated
clocks, zero external delays and 10 fF on the outputs. Each setup and hold
time, each late arrival and each clock's earliest and latest insertion delay
must agree within 2.0 ps. A second pass derates both by 5% as a parent would
and reports how far the view is optimistic, without judging it. The early
arrivals are reported and not judged, because a view has one table per arc.
The check fails on a timing view of the wrong corner, on one setup time moved
by 3 ps, on a pin moved to another layer and on a layer left unblocked.
Only the worse transition of each port is compared.

.. list-table:: Agreement of the timing views with the netlist, worst of each kind, ps
   :header-rows: 1

   * - Views
     - Corner
     - Setup and hold
     - Late arrival
     - Insertion delay
     - Result
   * - run r23
     - SS
     - 0.0
     - 0.9
     - 0.0
     - PASS
   * - run r23
     - FF
     - 0.0
     - 0.8
     - 0.0
     - PASS
   * - run r20, earlier view script
     - SS
     - up to 472.6
     - up to 447.8
     - 0.0
     - FAIL
   * - run r20, earlier view script
     - FF
     - up to 284.3
     - up to 263.8
     - 0.0
     - FAIL

The views of run r20 were written with ideal clocks, so their arcs lacked the
insertion delay, and with the constraints' 10 fF kept in every clock-to-output
arc on top of the parent's load. The view script now propagates the clocks and
leaves the output load to the parent.

With the 5% derate applied by a parent, the views of run r23 are optimistic
on input setup and hold by up to 46.7 ps at SS and 25.0 ps at FF, because
OpenSTA writes every arc without derates and a parent's derate does not reach
the setup and hold arcs. Their early output arrivals are up to 35.8 ps (SS)
and 15.6 ps (FF) later than the netlist's. The parent keeps these margins or
times the block from ``sic.v`` and ``sic.spef``.

What was not checked
--------------------

* The GDS is not read back. The memories' cells in it are empty, because the
  kit has no layout for them.
* There is no timing view of shift mode and none at TT. Shift timing of the
  block is only in its own sign-off.
* The boundary figures use an ideal input transition. With a driving cell
  the input paths grow by that cell's delay and transition effect, which the
  scalar setup and hold arcs of a view do not follow.
* The abstract has no antenna data on its pins, so the parent's antenna check
  cannot account for the gate area behind them.
* The slack of the paths between ``clk`` and ``aclk``, and so the skew that
  the parent may leave between the two clock pins, is not given here.
* The delivered constraints are not read by the readback. They are read by the
  block's own sign-off.
