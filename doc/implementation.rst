Physical design
===============

``sic`` is implemented as one flat ASAP7 hard macro with four memory macros.
Data enters at the west edge, the transmit chain runs west to east across the
north half, the RLS engine fills the south, and the receive output leaves at
the east edge. Every object in the floorplan is found by query (by master name,
instance prefix or port pattern), so the scripts in ``flow/`` follow the
netlist without edits.

Outline
-------

The die is a rectangle 1.6 times as wide (west to east) as it is tall. The
core is inset by a margin m = 2.16 um (eight rows) on every side and is sized
for a starting utilisation of 52%:

   A_core = (A_cells + A_macros) / 0.52

where A_cells is the standard-cell area after the synthesis buffers are
removed and the scan flops are swapped in
and A_macros = 1,264 um² (two 8.36 x 42.0 um and two 8.36 x 33.6 um
macros). Since the aspect ratio applies to the die, the die height H solves

   (1.6 H - 2m) (H - 2m) = A_core

and the core height is then rounded up to whole rows of 0.27 um and the core
width to whole sites of 0.054 um. The die aspect stays within 1.59 to 1.61.

.. list-table:: Outline of the netlist of run r12
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesised cells
     - 117,821
   * - standard cells after the scan swap
     - 15,821 um²
   * - core
     - 230.688 x 142.560 um, 32,887 um²
   * - die
     - 235.008 x 146.880 um, aspect 1.600
   * - starting utilisation
     - 52.0%

Note that this netlist is 2.3 times the planned 52,000 cells. The netlist
frozen for release 1.0 (114,421 cells, 15,781.5 um² after the scan swap)
gave the same outline. The locked goal on the die area (33,800 to
34,520 um²) holds the die there since. The RLS cap of commit c9ffd6d added
389 um² of cells, which at 52% would have grown the die to 237.600 x
148.500 um (35,284 um², run r28), so ``flow/floorplan.tcl`` now draws the
outline above as fixed sizes. The netlist of release 1.5 (commit 0f6802a)
starts at 53.8% on it and is 55.0% placed (run r40). The floorplan check accepts 51 to 54%.

Memories
--------

Each memory has all its signal and supply pins on one edge of its master
(M4), so every macro is placed so that this edge faces the logic that uses
it. The origins lie on the M4 track pitch (0.048 um), so the pins land on
tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Position
     - Orientation
     - Pins face
   * - ``u_txd``
     - ``fakeram7_256x32``
     - north-west corner, flush with the west core edge
     - MY
     - east
   * - ``u_obs``
     - ``fakeram7_256x32``
     - south-west corner, flush with the west core edge
     - MY
     - east
   * - ``u_cov0``
     - ``fakeregfile_128x64``
     - south core edge, 35 um west of the core centre line
     - MY
     - east
   * - ``u_cov1``
     - ``fakeregfile_128x64``
     - south core edge, 35 um east of the core centre line
     - R0
     - west

The two covariance banks face each other across a 70 um channel, so that
each P-unit is placed beside the pin edge of its bank and the scalar unit and
sequencer between them. Rows are cut 2 um around every macro (the halo), and
no standard cell is placed inside it.

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed every 25 um in every row and
as end caps, within the kit's 30 um rule.

Pins
----

Pins on the west and east edges are on M4 and those on the north edge on M5.
Each group is spread evenly over its stretch of edge in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch
   * - west
     - ``tx_valid``, ``tx_i``, ``tx_q``
     - beside ``u_txd``
   * - west
     - ``rx_in_valid``, ``rx_in_i``, ``rx_in_q``
     - the gap between ``u_txd`` and ``u_obs``, clear of their halos
   * - west
     - ``obs_valid``, ``obs_i``, ``obs_q``
     - beside ``u_obs``
   * - east
     - ``rx_out_valid``, ``rx_out_i``, ``rx_out_q``
     - 24 um centred at 55% of the core height, where the receive path meets
       the subtractor
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 12% to 40% of the die width
   * - north
     - ``rst_n``, ``clk``, ``aclk``
     - 46% to 52% of the die width
   * - north
     - ``aresetn``, ``s_axi_*``
     - 56% to 96% of the die width, over the register file

Power grid
----------

The block is fed from its own supply pins on M9, which cover the whole M8 and
M9 mesh. The grid is built by ``flow/grid.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, and 1.08 over every memory
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh and block pins

The M5 straps over the memories drop onto their M4 supply pins. The vias
from M6 to M8 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch
of 0.114 um, because pdngen's default arrays break the V6 to V8 spacing
rules. M8 and M9 have no resistance in the platform, so the flow gives them
8.4 and 8.9 mohm per square, the values of the extraction rules.

The static drop must stay within 2% of the supply on each rail, counting
1.2 mW in each memory. With the mesh fed at every M9 strap, the drop is
dominated by the M1 rails between M5 straps (at most 2.7 um of rail to a strap)
and by the via stacks down from M5. Sign-off computes the drop on the routed
block with each memory's power from its Liberty view at the workload's
activity (4.0 to 6.6 mW, run r23), which is more than the 1.2 mW counted here.

Timing budget
-------------

The budget is set at the slow corner (SS, 0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1017.25
   * - setup uncertainty
     - 30
   * - 5% late derate on the launch clock and data, 5% early on the capture clock
     - about 45
   * - scan flop clock to output and setup (SDFH)
     - about 150 to 170
   * - local skew
     - about 30
   * - logic and wire per stage
     - about 770
   * - RTL target at placement
     - 680

The 90 ps between the available 770 ps and the 680 ps target at placement
covers the clock tree and the routed wires. The memories have only a typical
view and take a derate of 10%. Hold uses 8 ps of uncertainty and is met at
the fast corner (FF).

Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` in the constraints, and are listed in the specification's
limits. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees
10 fF.

Clocking
--------

``clk`` and ``aclk`` enter on the north edge near the middle. Both are
defined on their ports and kept in one group, because ``aclk`` is divided
from the source of ``clk`` outside the block and every path between them is
timed. Each clock gets its own tree of LVT buffers (``BUFx4`` to ``BUFx12f``)
routed on M4 to M7. The ``aclk`` tree is small (the AXI front end only) and is
balanced to the insertion delay of the ``clk`` tree.

The tree builder would put the memories on a macro tree of their own, clocked
well ahead of their registers. Their clock pins are therefore taken off the
net for the tree build and joined again to the leaf net of their clock, so
that their insertion delay matches that of the registers beside them.

Every clock gate of the RTL is a ``sic_clkgate`` around ``ICGx1_ASAP7_75t_R``,
with SE on ``scan_en``. Coarse gates per unit sit high in the tree and
register-group gates below them. The port step adds copies of some of them
on the port registers' branches (8 in run r26).

Each memory gets a ``BUFx12f`` of its own beside its clock pins, driven
from the net above the nearest leaf buffer of its clock. Joined to the leaf
net itself, a memory 77 um from the leaf buffer was clocked 170 ps after its
registers at FF and its inputs missed hold (run r08).

Sign-off holds every register clock pin to 60 ps of transition at TT, while
the tree builder holds its nets only to the Liberty limits. Two steps after
the tree build keep the registers' pins well inside the sign-off limit:

* The tree builder can leave registers well outside its cluster diameter of
  40 um. In run r34, one leaf buffer of the RLS engine's clock drove twelve
  flops between x = 126 and 213 um, and the three furthest, 52 um from it,
  reached 61.9 ps at TT once routed. A register further than 35 um
  (``CTS_LEAF_REACH``) from its leaf buffer therefore moves, in groups no
  wider than 40 um, to a buffer of the same cell beside it. The new buffer
  is driven from the net that drives the leaf buffer, so the register keeps
  the same number of stages.
* A register hung on an upper net of the tree, beside that net's buffers,
  sees the net's whole load. In run r34, one such register reached 56.9 ps
  at TT once routed, against an estimate of 51.9 ps after the tree; routed
  figures were about 1.12 times the estimate. A register whose estimated
  transition at TT exceeds 48 ps (``CTS_CLOCK_SLEW_TT``) moves in the same
  way.

The stage's log lists each move and the five slowest register clock pins at
TT as estimated afterwards. In run r40, 28 registers moved to 11 new buffers
for their distance and one for its transition, and the slowest register
clock pin at TT is 29.4 ps at sign-off. The new buffer of a register that
moves for its transition hangs from an upper net, so that register is
clocked early: ``u_fracdelay.partial_carry_q[26]`` is clocked 38 ps before
any other register of ``clk`` at SS, so the skew of ``clk`` over its
registers is 151.1 ps at SS, and 112.8 ps without that register (123.8 ps
in run r34).

The ``aclk`` tree alone arrives about 400 ps before ``clk`` (103 against
506 ps at SS in run r08). ``BUFx4`` cells are added at the ``aclk`` root in a
few rounds, each sized from the delay that a buffer was seen to add, until
the mean register arrivals of the two clocks are within 10 ps at SS.

Port budgets count from the mean arrival, so each port register must be
clocked within 5% of the period of that mean at every corner. The tree builder
reached the west edge late: the leaves of the ungated branch that clock the
``tx_``, ``obs_`` and ``rx_in_`` registers were up to 63 ps after the mean at FF
(run r14), and hold repair at those inputs could not close the gap. Up to
release 1.0 the port step fed each such leaf again from a tap higher up its
own branch; in r22 that left the worst port register 49.4 ps from the mean at
SS against the limit of 50.9 ps, a margin found rather than set.

``flow/cts_ports.tcl`` now gives the port registers branches of their own.
Grouped by clock, by the gates above them and by 20 um square, each group is
fed from one shared ``BUFx4`` tap up its own clock path through span buffers,
copies of the gates below the tap, LVT and RVT delay buffers and a leaf
buffer, all sized from arrivals measured at SS, TT and FF in rounds, so that
the margin to the limit is set rather than found. A group already within 8 ps
of its mean at every corner on a leaf of its own stays on the tree. On r22's
tree the worst port register came within 10.6 ps of its mean at every corner
on placement estimates and within 23.8 ps once routed (run r22p). In the
release run r23 the routed block's worst port register was 22.2, 21.8 and
20.3 ps from the ``clk`` mean at SS, TT and FF, against the limit of 50.9 ps.

After the tree is built, the constraints are read again with
``clock_tree_built`` set, so that port budgets count from the propagated mean
arrival. Setup is repaired in four passes with ``scan_en`` held low. Hold is
then repaired at every corner with a margin of 15 ps, in two steps. The
functional paths come first, with ``scan_en`` low, and the repair may not take
setup slack for them. The shift paths follow with ``scan_en`` high, where only
SI is timed among the flop inputs; this step may break setup, which at the
functional period is not the shift paths' to meet, and it also takes any
functional miss that the first step left. Setup is then repaired once more.
Repaired in one step with ``scan_en`` free and setup violations allowed, r20
went from +0.3 to -80.0 ps at SS with 8,961 delay cells: three of them (370 ps
at SS) sat on the write data of ``u_obs`` behind the fanout of
``u_inport.entry_take``. In two steps it kept +4.2 ps at SS with 3,381 cells,
and hold at SS, TT and FF with 14.8, 14.6 and 9.0 ps to spare. The kit's delay
cells (``HB1xp67`` to ``HB4xp67``) are allowed for hold repair only, since the
bar on weak drives would otherwise leave only buffers. With buffers alone,
14,212 of them left the port inputs 54 ps short at FF in r14.

Routing
-------

Global routing keeps signals on M2 to M7 and the clock tree on M4 to M7, with
40% of M2 and M3 and 25% of M4 to M7 held back for the pins and rails. M8 and
M9 carry only the supply mesh and the block's supply pins. Detailed routing
uses the same layers, after which every row is filled with decap and filler
cells of each threshold flavour.

The routed wires are then extracted with the kit's rules, in a session of its
own because the extractor drops the router's patches from the database in
memory. The ECO stage (``flow/eco.tcl``) reads that parasitic file for every
corner and repairs with ``scan_en`` held low by changing the flavour of cells
only, since rebuffering needs global routes that a routed database does not
hold (RSZ-0074). It takes setup to a margin of 10 ps, gives a driver over the
slew limit a faster flavour, and gives the driver of an endpoint still short
of hold at any corner a slower one, unless that takes the setup slack at SS
below both its value before and 10 ps. Hold is repaired with a margin on the
global routes, so this last step meets only the difference between those and
the extracted wires (r28: one scan input port, -2.2 ps at SS, +13.7 ps after
its input buffer went from LVT to RVT). The session writes only the list of
changes, and ``flow/eco_apply.tcl`` applies it to the routed database with the
database's own change of master, which keeps every wire, and fails if a net
loses its wires. An earlier ECO that let the resizer change cells took the
wires off their nets (83 nets for 30 cells in r20), and routing 97 such nets
again ran for 80 minutes before a pin without access point (DRT-1231)
stopped it. ``flow/final.tcl`` writes the hand-off database, DEF and
netlist, and KLayout streams the GDS with the kit's cell layouts. The
memories have no layout in the kit, so their cells stay empty in the GDS.

``make views`` gathers the hand-off views in ``views/`` of the build folder:
GDS, the LEF abstract, Liberty timing views of both modes at SS and FF, the
netlist, the parasitics of the final database and the SDC of both modes.
``flow/views_liberty.tcl`` measures the timing views on the netlist with its
parasitics and the derates of the mode, one mode and corner a session with
that corner alone loaded, since with several corners loaded a fast view takes
the slow corner's delays. It writes a late view for setup and an early view
for hold, each arc a table over the transitions at the pins and the output
load. :doc:`integration` gives their contents and the rules for the parent.

The block is flat, with no hardened partition inside it, so the sign-off
timing of the routed block is already the timing of the whole design, and no
flat timing script across levels is needed.

Scan
----

Synthesis maps every flop to ``DFFHQNx1`` to ``DFFHQNx3`` (``DFFHQx4`` is
barred because it has no scan twin). Before the core is sized, each is rebuilt
as the ``SDFHx1`` to ``SDFHx3`` of the same drive and flavour under its own
name, with SE on ``scan_en``. ``SDFH`` has only an inverted output, so the
chain inverts at every stage.

After global placement, the scan flops are sorted along a serpentine over
10 um bands of the core (west to east, then back) and stitched by that order:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 14
     - ``clk``
     - equal within one flop (888 or 889 on the current netlist)
   * - 15
     - ``aclk``
     - every ``aclk`` register (116 on the current netlist)

No chain mixes clocks, so no lockup latch is needed. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, whose tie to low in the RTL is replaced by
the last flop of the chain.

In ``func`` mode ``scan_en`` is held at 0 and in ``shift`` mode at 1, where
both clocks run at 10 ns and the scan ports have 3.0 ns each way. The flow
leaves ``scan_en`` free during the repairs after the tree, so that the shift
paths get hold repair as well.

Spare cells
-----------

About 0.5% of the cells are spare clusters for metal-only changes. Each
cluster holds one each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``INVx2``, ``BUFx2``, ``AND2x2``, ``OR2x2`` and ``XOR2x1`` with its inputs on a
``TIELOx1`` of its own. The clusters are spread on a regular grid over the
core after global placement and kept from optimisation. They contain no flop,
because a fixed flop stops the tree builder.

Flow
----

The flow is driven by ``make`` from the project's root with the targets of
``flow/flow.mk``. A stage is redone when the content of its inputs changes
(a hash of its scripts, inputs and settings in ``build/sic/stamps/``), never
for a date alone. OpenROAD runs on 8 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
     - Fails on
   * - ``synth``
     - ``flow/synth.tcl``
     - ``build/sic/1_synth.v``
     - a cell that is not mapped
   * - ``synth-units``
     - ``flow/synth.tcl``
     - ``build/sic/reports/synth_units.txt``
     -
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``build/sic/2_floorplan.odb``
     - a constraint that matches nothing, an illegal macro, an unconstrained
       endpoint other than an open SI pin
   * - ``grid``
     - ``flow/grid.tcl``
     - ``build/sic/3_grid.odb``
     - an unconnected supply pin or grid shape
   * - ``place``
     - ``flow/place.tcl``
     - ``build/sic/4_place.odb``
     - an illegal placement, an unconnected supply, an illegal macro, an
       unconstrained endpoint
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - ``build/sic/5_1_tree.odb``, ``build/sic/5_cts.odb``
     - an illegal placement, an unconnected supply, a memory clock pin
       that finds no leaf of its clock
   * - ``groute``
     - ``flow/groute.tcl``
     - ``build/sic/6_groute.odb``
     -
   * - ``route``
     - ``flow/droute.tcl``
     - ``build/sic/7_route.odb``
     - an illegal placement after fill, an unconnected supply
   * - ``final``
     - ``flow/final.tcl``
     - ``build/sic/final.odb``, ``final.def``, ``final.v``
     - an unconnected supply, an illegal macro
   * - ``gds``
     - KLayout with the platform's technology
     - ``build/sic/final.gds``
     - a cell without a layout other than the memories'
   * - ``signoff``
     - ``Makefile``
     - ``build/signoff/sic/report.json`` and the own checks
     - any part that fails, after every part has run
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl``
     -
     - a miss against the floorplan and scan plan
   * - ``flow-ci``
     -
     - ``place`` and ``check-floorplan``
     -

Synthesis uses yosys with ``read_slang`` and keeps the hierarchy until the
cells are mapped. It maps for the slow corner with LVT, RVT and SLVT cells
(LVT first, which gives the flops and tie cells), maps multipliers to Booth
form and adders to a Kogge-Stone carry tree in place of the kit's full-adder
cells, and runs ABC with the flow's delay script at the clock period on each
module alone. The netlist is flattened after that. One ABC run over the flat
design relaxed every path to the depth of the deepest one, which cost most
units 200 to 500 ps (run r08). Register names are kept (``name_reg`` for each
bit), and the clock gates are kept as instantiated.

The floorplan removes every buffer that ABC inserted, because ABC buffers
high-fanout nets as chains of ``BUFx2``. Global placement is routability-driven
at a target density of 0.60. The chains and spare cells follow, then
``repair_design`` with a fanout limit of 24, so that high-fanout nets become
buffer trees, then legalisation and the checks.

``scripts/check_floorplan.tcl`` holds ``4_place.odb`` to the outline, the
starting utilisation (51 to 54%), the memories' positions, orientations and
halos, the pin edges and layers, the supply pins on M9, the routing layers
(signals on M1 to M7) and the scan plan (no plain flop, SE on ``scan_en``
through buffers only, 15 ``clk`` chains within one flop and one shorter
``aclk`` chain, every scan flop on a chain).
