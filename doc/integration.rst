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

Release 1.5 (commit 0f6802a) delivers the views of run r40, and the skew
allowances and readback below are that run's. The boundary
timing, output arrivals and clock pins' capacitance ranges are those of run
r26 (release 1.3), and the clock insertion, IR drop and pin tables those of
run r24 (release 1.2). Release 1.5 changes the RLS engine and the reset of
the AXI valid and ready outputs, whose registers now also take ``aresetn``
itself, so r40's boundary figures of ``aresetn`` and those outputs differ
from r26's, and the layout does not repeat exactly from run to run (see the
README). A parent reads its figures from the views that it receives.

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
   * - ``sic_func_SS_late.lib``, ``sic_func_SS_early.lib``,
       ``sic_func_FF_late.lib``, ``sic_func_FF_early.lib``
     - timing views of the functional mode
     - parent timing in functional mode
   * - ``sic_shift_SS_late.lib``, ``sic_shift_SS_early.lib``,
       ``sic_shift_FF_late.lib``, ``sic_shift_FF_early.lib``
     - timing views of scan shift
     - parent timing in scan shift
   * - ``sic.v``
     - netlist, including tap, decap and filler cells
     - flat timing of the parent, LVS
   * - ``sic.spef``
     - parasitics of the routed block
     - flat timing of the parent with ``sic.v``
   * - ``sic_func.sdc``, ``sic_shift.sdc``
     - constraints of the block in functional and scan shift mode
     - timing the block alone

The constraints source the SDC library of the installed sign-off command,
which defines ``at_mean_arrival``. They describe the block alone and are not
parent constraints.

Timing views
------------

The timing views are written by ``flow/views_liberty.tcl``. It times the
routed netlist with its extracted parasitics in OpenSTA, one mode and corner
a session with only that corner's libraries loaded, and writes the Liberty
from the figures it measures. Each session applies the mode's derates (5% on
cells and wires, 10% on the memories) and case analysis, and propagates both
clocks. The clock uncertainty, port delays, driving cells and loads of the
constraints are left out, because they belong to the parent. Every arc
therefore holds the block's clock insertion delay and its on-chip variation,
and time zero of every arc is the rising edge at the block's clock pin.

.. list-table:: Arcs of the timing views
   :header-rows: 1

   * - Pins
     - Arc
     - Late view
     - Early view
   * - data inputs
     - ``setup_rising``
     - latest data arrival at the register plus its setup time, less the
       earliest capture clock arrival
     - as the late view
   * - data inputs
     - ``hold_rising``
     - latest capture clock arrival plus the register's hold time, less the
       earliest data arrival
     - as the late view
   * - outputs
     - ``rising_edge``
     - latest arrival at the pin with late derates, and its transition
     - earliest arrival at the pin with early derates, and its transition
   * - ``clk``, ``aclk``
     - ``min_clock_tree_path``, ``max_clock_tree_path``
     - earliest and latest arrival at a register or memory clock pin
     - as the late view

Each arc is a table. The constraint arcs are indexed by the clock pin's
transition and the data pin's transition, the output arcs by the clock pin's
transition and the load on the output, and the clock tree paths by the clock
pin's transition.

.. list-table:: Table indexes
   :header-rows: 1

   * - Index
     - Points
   * - transition at ``clk`` and ``aclk`` (ps)
     - 10, 20, 40, 60, 80
   * - transition at a data input (ps)
     - 10, 20, 30, 40, 50, 60, 80, 90, 110, 120, 140, 160
   * - load on an output (fF)
     - 2, 5, 8, 11, 15, 20, 22.5, 25, 26.5, 28.5, 30, 40

The pin limits close the tables, so a parent that meets them never reads a
view beyond its range: ``max_transition`` is 80 ps on ``clk`` and ``aclk`` and
160 ps on every data input, and ``max_capacitance`` is 40 fF on every output.
Each input carries the capacitance of the pins and the wire of its net at
the corner: the kit's pins give a range, whose lower end OpenSTA uses for
early paths, so each input has ``rise_capacitance_range`` and
``fall_capacitance_range`` from the least to the greatest, and
``capacitance``, ``rise_capacitance`` and ``fall_capacitance`` at the greatest. The
outputs carry none, because the net behind each output is inside its arcs and
OpenSTA adds an output pin's capacitance to the load that it drives. ``VDD``
and ``VSS`` are supply pins (``pg_pin``, primary power and ground) and every
signal pin is related to them. The cell's area is the outline's, 34,518.0 um²,
and each library takes the process, voltage and temperature of the kit's
corner. Pins with no path inside the block (see "Outline and pins") and
``scan_en``, which is a constant in both modes, have no arc.

The skew that the parent may leave between the ``clk`` and ``aclk`` pins is
carried by each view as the cell attributes ``aclk_late_allowance`` and
``aclk_early_allowance`` in ps (see "Clocks").

A parent times the block through the views by these rules.

* One corner a session. For SS, the late view is read with
  ``read_liberty -corner SS -max`` and the early view with
  ``read_liberty -corner SS -min``, and FF likewise. The late view serves
  setup and the early view hold.
* The parent applies no derate to the ``sic`` instance, since the block's
  variation is inside the arcs. Its own derates apply to its cells and wires,
  the wires to the block's pins included, and its clock uncertainty to every
  path through the block's pins as to any other path. In OpenSTA the instance
  (here ``u_sic``) is excluded after the parent's own derates are set::

     set_timing_derate -early 1.0 -cell_delay [get_cells u_sic]
     set_timing_derate -late 1.0 -cell_delay [get_cells u_sic]

  With these lines a parent with 5% derates elsewhere reads the arcs of the
  views unchanged (``rx_out_i[0]`` at SS: 554.09 ps late and 479.94 ps early,
  against 581.79 and 455.94 ps without them, views of commit 308f68d on run
  r23's database).
* Functional timing uses the ``func`` views with ``scan_en`` held at 0. Shift
  timing uses the ``shift`` views with ``scan_en`` held at 1 and both clocks at
  100 MHz from one edge.
* The transition at each pin and the load on each output stay within the pin
  limits, and the two clock pins within the skew allowance.

A parent that times the block flat uses ``sic.v`` and ``sic.spef`` with the
block's derates instead.

Outline and pins
----------------

The outline is 235.008 x 146.880 um (runs r23 and r24, ``sic.lef``), class ``BLOCK``,
with its origin at the south-west corner. Each signal pin is one shape on the
boundary, 0.024 um along the edge and 0.096 um deep. The pins of a group are
spread in bit order over the stretch given below.

.. list-table:: Signal pins (runs r23 and r24, read from ``sic.lef``)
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
no arc on these pins (run r24).

Blocked layers and supply pins
------------------------------

The abstract blocks every metal layer, M1 to M9, over the outline except a
strip of 1.291 um along the south edge (99.12% of the outline on every layer,
runs r23 and r24, ``sic.lef``). Nothing of the block lies in that strip. The parent
routes no signal over the block, because the block's signals use M1 to M7 and
its supply mesh M8 and M9.

The supply pins are on M9 only. The block's M8 mesh lies under them and is
blocked.

.. list-table:: Supply pins (runs r23 and r24, read from ``sic.lef``)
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
power of its workload activity, which puts 4.0 to 6.6 mW in each memory (runs
r23 and r24, which agree to the digits given). The limit is 2% of the supply per rail for the block and its parent
together, since their drops add, so the parent's grid may drop no more than
the remainder between its supply and the block's pins.

.. list-table:: Static IR drop (run r24, sign-off ``ir`` check, ``ir/VDD.log`` and ``ir/VSS.log``)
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

The skew allowance is the least slack of the paths between registers of the
two clocks, after the uncertainty (30 ps for setup and 8 ps for hold) and the
derates of the block's constraints, on the netlist with its parasitics. An
``aclk`` edge that reaches its pin late eats into the hold slack of the paths
from ``clk`` to ``aclk`` and the setup slack of those from ``aclk`` to
``clk``, and an early one into the other two. The parent must hold the
``aclk`` pin within these bounds of the ``clk`` pin, early and late arrivals
of both pins included. The timing views carry the allowance as
``aclk_late_allowance`` and ``aclk_early_allowance``, and ``make
views-readback`` moves ``aclk`` by each and finds every such path with slack
left.

.. list-table:: Skew allowance of ``aclk`` against ``clk`` at the pins in ps (run r40, commit 0f6802a, the timing views)
   :header-rows: 1

   * - Mode
     - Corner
     - Late
     - Bound by
     - Early
     - Bound by
   * - func
     - SS
     - 52.7
     - hold, ``clk`` to ``aclk``
     - 86.2
     - hold, ``aclk`` to ``clk``
   * - func
     - FF
     - 27.3
     - hold, ``clk`` to ``aclk``
     - 29.1
     - hold, ``aclk`` to ``clk``
   * - shift
     - SS
     - 52.7
     - hold, ``clk`` to ``aclk``
     - 86.2
     - hold, ``aclk`` to ``clk``
   * - shift
     - FF
     - 27.3
     - hold, ``clk`` to ``aclk``
     - 29.1
     - hold, ``aclk`` to ``clk``

Hold binds both ways, so the allowance is set by the fast corner: ``aclk``
may reach its pin at most 27.3 ps after ``clk`` and at most 29.1 ps before
it. The two modes share their hold paths between the clocks. The allowance
follows the layout of each run, since the layout does not repeat exactly
(see the README): the views of run r34 (commit de2e36f) gave 49.1 ps late
and 72.5 ps early at SS and 25.1 and 18.1 ps at FF, those of run r27
(release 1.4) 30.7 ps late and 77.0 ps early at SS and 16.8 and 29.8 ps at
FF, those of run r26 (release 1.3) 30.5, 74.7, 17.2 and 29.2 ps, and those
of run r24 (release 1.2) 30.4, 77.9, 16.5 and 29.9 ps. A parent applies the
figures of the views that it receives.

Inside the block each clock has its own tree. The port budgets count from the mean arrival of
each clock at its registers, so the parent's own clock must reach the logic
that drives and receives the block's ports at about that mean after it reaches
the block's clock pin. The ``clk`` pin is 11.99 fF and the ``aclk`` pin 0.81 fF
at SS, and 12.91 and 0.89 fF at FF (run r24, the timing views). With the
ranges of the views of run r26 (release 1.3), the ``clk`` pin is 10.83 to
11.97 fF and the ``aclk`` pin 0.67 to 0.81 fF at SS, and 11.82 to 12.89 and
0.75 to 0.89 fF at FF.

.. list-table:: Clock insertion delay in ps, pin to register clock pin (run r24)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Latest register
     - Mean over the registers
   * - ``clk``
     - SS
     - 293.9
     - 508.9
     - 426.8
   * - ``clk``
     - TT
     -
     -
     - 310.7
   * - ``clk``
     - FF
     - 174.2
     - 327.1
     - 246.3
   * - ``aclk``
     - SS
     - 434.4
     - 505.9
     - 474.7
   * - ``aclk``
     - TT
     -
     -
     - 348.8
   * - ``aclk``
     - FF
     - 255.5
     - 292.9
     - 274.1

The earliest and latest registers are the netlist's at a transition of
10 ps at the clock pin, with early derates for the earliest and late derates
for the latest, as the timing views' clock tree paths give them. The means are
those of the sign-off ``clocks`` check, with the 5% OCV derate, taken midway
between early and late. There is no TT timing view.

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
stay. An output's late and early arrivals are measured from the same edge.
The figures are the worst of each group from the readback's netlist session,
with the block's derates, at its first point: 10 ps at the clock and data
pins and 2 fF on the outputs. The timing views give them over the whole
range.

.. list-table:: Boundary timing in ps (run r26, release 1.3, ``sic.v`` and ``sic.spef``, ``make views-readback``)
   :header-rows: 1

   * - Ports
     - Clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``rx_in_*``
     - ``clk``
     - -71.2
     - 281.8
     - -91.6
     - 186.4
   * - ``tx_*``
     - ``clk``
     - -73.7
     - 274.4
     - -90.4
     - 180.9
   * - ``obs_*``
     - ``clk``
     - -93.1
     - 295.3
     - -98.8
     - 193.9
   * - ``rst_n``
     - ``clk``
     - -124.0
     - 267.5
     - -115.5
     - 180.6
   * - ``scan_in[14:0]``
     - ``clk``
     - -51.2
     - 328.6
     - -75.8
     - 187.8
   * - ``aresetn``
     - ``aclk``
     - -166.9
     - 311.7
     - -128.9
     - 194.1
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 65.2
     - 384.1
     - -3.9
     - 226.7
   * - ``scan_in[15]``
     - ``aclk``
     - -253.9
     - 362.7
     - -159.3
     - 217.7

.. list-table:: Output arrivals in ps (run r26, release 1.3, ``sic.v`` and ``sic.spef``, ``make views-readback``)
   :header-rows: 1

   * - Ports
     - Clock
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``rx_out_*``
     - ``clk``
     - 568.1
     - 471.0
     - 331.4
     - 281.3
   * - ``scan_out[14:0]``
     - ``clk``
     - 815.8
     - 508.4
     - 449.7
     - 287.8
   * - ``s_axi_*`` outputs
     - ``aclk``
     - 704.2
     - 539.6
     - 388.8
     - 308.5
   * - ``scan_out[15]``
     - ``aclk``
     - 736.9
     - 653.0
     - 416.7
     - 368.3

The hold times of 180 to 384 ps are the insertion delay seen from outside. A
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

Run r24 builds every stage from a clean checkout, and its ECO changes only
the flavour of one cell, so the chains and spare cells of its placement are
those of the hand-off netlist.

.. list-table:: Scan chains (runs r23 and r24, read from the placement log, ``logs/4_place.log``)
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

Shift leaves the flops at arbitrary values, so both resets must be applied
with ``scan_en`` at 0 before the block is used in func mode again. The
assertions of the RTL are not checked while ``scan_en`` is high, nor
afterwards until the next core reset, so an RTL simulation of shift runs on.

Spare cells
-----------

The block holds 550 spare cells in 55 clusters spread on a regular grid over
the core (runs r23 and r24, ``logs/4_place.log``). Each cluster contains one each of
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``INVx2``, ``BUFx2``,
``AND2x2``, ``OR2x2`` and ``XOR2x1`` (LVT) and one ``TIELOx1`` that holds
every input of the cluster low. The instances are named
``spare_<n>_<cell>``, for example ``spare_0_nand2x1`` and its tie
``spare_0_tie``, and are kept from optimisation. There is no spare flop.

Readback
--------

``make views-readback`` (``mk/handoff.mk``) reads the views of the build
folder as a parent does and judges them against the netlist. Its layout part
links the LEF and every timing view to a parent netlist with one instance of
``sic`` in OpenROAD. It holds the pins to the edges and layers above, the
supply pins to M8 and M9, every layer to be blocked and the outline's aspect.
Of each timing view it requires the netlist's ports, the two supply pins as
``pg_pin``, the outline's area, the pin limits given above, the kit's corner,
and setup and hold tables equal in the late and early view.

The timing part runs two OpenSTA sessions for each mode and corner, with
that corner alone loaded.

* The netlist session reads ``sic.v`` with ``sic.spef`` and the kit's
  libraries, and the mode's derates and case analysis from its constraints.
* The parent session reads the parent netlist with the early view as its
  ``-min`` library and the late view as its ``-max`` library, and applies no
  derate.

Both propagate the clocks, put every port's external delay at zero on its
clock, drive each input by a transition and load each output, and measure
every port at five points: the four corners of the tables' ranges (clock pin
10 and 80 ps, data pin 10 and 160 ps, output load 2 and 40 fF) and the inner
point of 30 ps, 100 ps and 27.5 fF, which lies between grid points of every
index. At each point they compare each port's setup and hold time, late and
early arrival and late and early transition, for a rising and a falling
transition each, and each clock's earliest and latest register clock pin
against the view's clock tree paths. Both sessions also report the net of
each input, clock pins included, at the low and the high end of its range:
in the netlist the pin capacitance of the net's loads and its extracted
wire, in the parent the view's pin capacitance. These are the loads that a
parent's driver sees. A view is optimistic where it shows a smaller setup
time, hold time, late arrival or late transition, a larger
early arrival or early transition, or a clock tree range inside the
netlist's, or a smaller input capacitance for late paths or a larger one for
early paths. The check fails where a view is optimistic by more than 2.0 ps or
pessimistic by more than 5.0 ps, where an input capacitance differs from the
netlist's by more than 0.05 fF either way, where a figure exists on one side
only, and where the parent sees its clock reach the block's pins at other
than zero.

The skew part reads the allowances of both views of each mode and corner,
which must agree, and times the netlist with the mode's delivered
constraints without their port budgets, so that only paths between
registers and memories are timed between the two clocks. It moves ``aclk``
by the late allowance and then by the early one (``set_clock_latency
-source``) and requires the worst path between ``clk`` and ``aclk``, in both
directions, for setup and hold, and so every such path, to keep a slack of
zero or more. A kind with no path at all fails the check. The slack of the
kind that bounds each allowance must also end within 5.0 ps of zero, so that an allowance cannot be
much smaller than the block permits.

A session that does not finish leaves no figures, and the check then fails.
In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, which leaves the registers behind every gate unclocked.
The views and the readback therefore hold the scan flops' ``SE`` pins at 1
in place of the ``scan_en`` port in shift, so that the gates pass the clock as
they do on silicon. OpenSTA 3.1 also keeps an output net's reduced parasitics
when the load on the port changes (in run r23's database ``s_axi_awready`` read
808.6 ps at 40 fF after other loads, and 812.8 ps with the parasitics read
again), so both the views and the readback read the parasitics again at every
load.

.. list-table:: Readback of the views of run r40 (commit 0f6802a), worst optimism and pessimism over the ports, both transitions and the five points, in ps (input capacitance in fF)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup and hold
     - Arrivals
     - Output transitions
     - Clock tree paths
     - Input capacitance
     - Result
   * - func
     - SS
     - 0.11 and 0.09
     - 0.58 and 0.64
     - 1.62 and 1.62
     - 0.11 and 0.04
     - 0.00 and 0.00
     - PASS
   * - func
     - FF
     - 0.07 and 0.06
     - 0.58 and 0.64
     - 1.10 and 1.09
     - 0.06 and 0.01
     - 0.00 and 0.00
     - PASS
   * - shift
     - SS
     - 0.11 and 0.09
     - 0.58 and 0.64
     - 1.62 and 1.62
     - 0.11 and 0.04
     - 0.00 and 0.00
     - PASS
   * - shift
     - FF
     - 0.07 and 0.06
     - 0.58 and 0.64
     - 1.10 and 1.09
     - 0.06 and 0.01
     - 0.00 and 0.00
     - PASS

Every figure of 249 ports in func and 250 in shift was judged, 1,630 and
1,640 input figures, 860 output figures and 185 input capacitances, each at
its late and early end, at each corner. The readback of r40 passes in both
modes at both corners. The largest optimism is the early transition of
``s_axi_rdata[15]`` at the inner point (30 ps at the clock, 100 ps at the
data pins, 27.5 fF), 1.62 ps at SS against the limit of 2.0 ps, and the
input capacitances agree to the 0.001 fF that the views give. With ``aclk``
moved by the late allowance the worst hold slack from ``clk`` to ``aclk``
was +0.02 ps at SS and +0.06 ps at FF, and with the early allowance the
worst hold slack from ``aclk`` to ``clk`` +0.10 ps at both. No other
slack between the clocks came near zero. The views of run r34 (commit
de2e36f) failed the same readback on one figure, the early transition of
``scan_out[12]`` at the inner point, 2.28 ps optimistic where the table
interpolated between load points of 25 and 40 fF, which the load points at
26.5 and 28.5 fF now close.

``make views-faults`` (``scripts/views_faults.sh``) puts four faults into
copies of the views and requires the readback to fail on each. It runs only
the sessions that a fault needs.

.. list-table:: Faults put into the views of run r40 (commit 0f6802a, ``make views-faults`` in ``make signoff``)
   :header-rows: 1

   * - Fault
     - Readback
   * - func SS views written without the derates (``VIEW_DERATE=0``)
     - FAIL, 5,000 faults, ``obs_valid`` setup optimistic by 27.20 ps
   * - hold tables of ``aresetn`` 5 ps lower in ``sic_func_SS_early.lib``
     - FAIL, 10 faults, hold optimistic by 5.00 ps
   * - ``aclk_late_allowance`` 10 ps wider in ``sic_func_SS_late.lib``
     - FAIL, 2 faults, ``clk`` to ``aclk`` hold slack -9.98 ps with ``aclk`` moved
   * - every capacitance figure of ``tx_q[1]``, the timed input of largest
       capacitance, halved in both views of func SS
     - FAIL, 2 faults, capacitance optimistic by 1.676 fF at the high end

What was not checked
--------------------

* The GDS is not read back. The memories' cells in it are empty, because the
  kit has no layout for them.
* There is no timing view at TT.
* ASAP7 has no antenna rules, so the abstract's pins carry no antenna data.
* Each table is judged at the five points above, not at every grid point.
* Every register and memory of the block is clocked on the rising edge, so
  the readback times no falling-edge launch.
