Power
=====

At full load the standard cells of ``sic`` take 45.99 mW at the typical
corner (TT, 0.70 V, 25 C), and the four memories 16.39 mW more. Almost half
of the standard-cell power is the clock: 10.71 mW in the tree, 0.07 mW in the
clock gates and 10.55 mW in the registers' clock pins. The multipliers and
adders take 11.98 mW, the registers' data 5.00 mW and the buffers that the
flow inserts 3.93 mW. The RLS engine alone takes 27.26 mW (59%), and its unit
gates are open in 88.3% of the cycles at full load. Leakage is 0.31 mW at TT and
2.12 mW at the slow corner (SS, 0.63 V, 100 C).

Unless another run is named, every figure in this document is from run
r27-power, on release 1.3's routed block (run r26, commit 86c0f3a), with the
activity of the ``workload`` testbench run simulated on the final netlist
(41,440 ``clk`` cycles) and the extracted parasitics. The memories' figures rest on their abstract,
typical-only views and are estimates. Glitches are not counted, because the
simulation has no cell delays.

Power by kind
-------------

.. list-table:: Full load at TT, run r27-power
   :header-rows: 1

   * - Kind
     - Cells
     - mW
     - Share
   * - clock tree buffers and inverters
     - 1,963
     - 10.707
     - 23.3%
   * - clock gates
     - 65
     - 0.069
     - 0.2%
   * - clock pins of gated registers
     - 15,622
     - 9.732
     - 21.2%
   * - clock pins of free-running registers
     - 739
     - 0.815
     - 1.8%
   * - register data
     - (16,361)
     - 5.003
     - 10.9%
   * - multipliers and adders
     - 50,345
     - 11.984
     - 26.1%
   * - hold buffers on data paths
     - 4,452
     - 0.184
     - 0.4%
   * - hold buffers on scan paths
     - 11,802
     - 0.643
     - 1.4%
   * - repair buffers
     - 4,231
     - 3.093
     - 6.7%
   * - port buffers
     - 249
     - 0.012
     - 0.0%
   * - other logic
     - 40,258
     - 3.447
     - 7.5%
   * - leakage of every cell
     -
     - 0.305
     - 0.7%
   * - standard cells
     - 129,726
     - 45.994
     - 100%
   * - memories (left out of the total)
     - 4
     - 16.393
     -

The power check's own groups are sums of these rows: its clock group (10.776
mW) is the tree and the gates, its register group (15.549 mW) the clock pins
and the register data, and its combinational group (19.363 mW) the
multipliers and adders, the buffers and the other logic. The memories'
16.393 mW include 0.516 mW of leakage.

Power by unit
-------------

Units are those of the placement picture. Registers, clock gates and
memories keep their unit's instance name, and every other cell takes the unit
of its nearest named neighbours in the netlist. A clock tree cell is shared
among the units of the registers below it, in proportion to their number.
The ``clock`` column holds the tree and the gates, ``buffers`` the hold,
repair and port buffers, and ``leakage`` the leakage of every kind.

.. list-table:: Full load at TT by unit (mW), run r27-power
   :header-rows: 1

   * - Unit
     - Clock
     - Clock pins
     - Register data
     - Multipliers and adders
     - Buffers
     - Other logic
     - Leakage
     - Total
     - Share
   * - ``u_rls.u_scalar``
     - 2.130
     - 2.586
     - 1.187
     - 1.816
     - 0.473
     - 0.879
     - 0.064
     - 9.135
     - 19.9%
   * - ``u_rls.u_punit0``
     - 1.897
     - 2.406
     - 1.071
     - 2.228
     - 0.436
     - 0.713
     - 0.061
     - 8.812
     - 19.2%
   * - ``u_rls.u_punit1``
     - 1.867
     - 2.403
     - 1.056
     - 2.152
     - 0.504
     - 0.679
     - 0.060
     - 8.721
     - 19.0%
   * - ``u_leakfir``
     - 0.806
     - 0.800
     - 0.770
     - 2.375
     - 0.851
     - 0.255
     - 0.023
     - 5.880
     - 12.8%
   * - ``u_pamodel``
     - 0.774
     - 0.544
     - 0.383
     - 1.882
     - 0.837
     - 0.295
     - 0.031
     - 4.747
     - 10.3%
   * - ``u_fracdelay``
     - 0.435
     - 0.359
     - 0.291
     - 0.851
     - 0.339
     - 0.231
     - 0.017
     - 2.523
     - 5.5%
   * - ``u_basis``
     - 0.569
     - 0.494
     - 0.123
     - 0.304
     - 0.284
     - 0.234
     - 0.018
     - 2.026
     - 4.4%
   * - ``u_regs``
     - 0.332
     - 0.212
     - 0.000
     - 0.347
     - 0.122
     - 0.000
     - 0.014
     - 1.027
     - 2.2%
   * - ``u_inport``
     - 0.593
     - 0.127
     - 0.013
     - 0.000
     - 0.026
     - 0.020
     - 0.003
     - 0.782
     - 1.7%
   * - ``u_frame``, ``u_reset``, top level
     - 0.430
     - 0.130
     - 0.047
     - 0.000
     - 0.014
     - 0.043
     - 0.003
     - 0.667
     - 1.5%
   * - ``u_rxpath``
     - 0.272
     - 0.150
     - 0.012
     - 0.000
     - 0.021
     - 0.012
     - 0.001
     - 0.467
     - 1.0%
   * - ``u_rls.u_seq``
     - 0.139
     - 0.153
     - 0.039
     - 0.026
     - 0.014
     - 0.072
     - 0.002
     - 0.445
     - 1.0%
   * - ``u_txdelay``
     - 0.178
     - 0.045
     - 0.004
     - 0.000
     - 0.003
     - 0.006
     - 0.001
     - 0.237
     - 0.5%
   * - ``u_axi``
     - 0.158
     - 0.071
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.231
     - 0.5%
   * - ``u_obsbuf``
     - 0.099
     - 0.042
     - 0.001
     - 0.000
     - 0.003
     - 0.003
     - 0.001
     - 0.149
     - 0.3%
   * - ``u_rls.u_div``
     - 0.098
     - 0.025
     - 0.004
     - 0.004
     - 0.006
     - 0.004
     - 0.003
     - 0.144
     - 0.3%
   * - spare cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0%

Clock gates
-----------

A gate is open in a cycle when its gated clock rises in it. The open share
below counts the gated clock's edges against those of ``clk`` over the
window, and the enable is high for the same share of the window at every
gate, to 0.1 point. ``Direct`` counts the registers whose nearest gate it
is, and ``below`` every register under it. The clock pins are those of the
direct registers, and the tree is every tree cell between the gate and the
next gate or register.

.. list-table:: Clock gates at full load, run r27-power
   :header-rows: 1

   * - Gate (``u_icg`` of)
     - Direct
     - Below
     - Open
     - Clock pins (mW)
     - Tree (mW)
   * - ``u_rls.u_gate_engine``
     - 2,594
     - 3,860
     - 88.3%
     - 2.691
     - 2.215
   * - ``u_rls.u_gate_punit0``
     - 2,232
     - 3,256
     - 88.3%
     - 2.297
     - 1.786
   * - ``u_rls.u_gate_punit1``
     - 2,230
     - 3,254
     - 88.3%
     - 2.296
     - 1.739
   * - ``u_rls.u_gate_div``
     - 128
     - 128
     - 16.4%
     - 0.025
     - 0.038
   * - ``u_rls.u_punit0.u_gate_acc``, ``u_punit1.u_gate_acc``
     - 184 each
     - 184 each
     - 28.1%
     - 0.060 each
     - 0.069, 0.068
   * - ``u_rls.u_punit0.u_gate_chain``, ``u_punit1.u_gate_chain``
     - 552 each
     - 552 each
     - 4.7%
     - 0.030 each
     - 0.022 each
   * - ``u_rls.u_punit0.u_gate_gain``, ``u_punit1.u_gate_gain``
     - 216 each
     - 216 each
     - 2.3%
     - 0.006 each
     - 0.005 each
   * - ``u_rls.u_punit0.u_gate_word``
     - 72
     - 72
     - 16.4%
     - 0.014
     - 0.017
   * - ``u_rls.u_punit1.u_gate_word``
     - 72
     - 72
     - 14.0%
     - 0.012
     - 0.013
   * - ``u_rls.u_scalar.u_gate_pa``
     - 167
     - 167
     - 5.1%
     - 0.010
     - 0.012
   * - ``u_rls.u_scalar.u_gate_uu``
     - 91
     - 91
     - 5.1%
     - 0.005
     - 0.006
   * - ``u_rls.u_scalar.u_gate_pi``
     - 576
     - 576
     - 2.3%
     - 0.015
     - 0.012
   * - ``u_rls.u_scalar.g_w[0]`` to ``g_w[11].u_gate_term``
     - 36 each (35 for ``g_w[2]``)
     - same
     - 0.4%
     - 0.000
     - 0.000
   * - ``u_leakfir.u_gate_unit``
     - 615
     - 1,208
     - 100%
     - 0.714
     - 0.696
   * - ``u_leakfir.u_gate_tree``
     - 127
     - 127
     - 25.0%
     - 0.037
     - 0.058
   * - ``u_leakfir.u_gate_history``
     - 430
     - 430
     - 6.2%
     - 0.031
     - 0.022
   * - ``u_leakfir.u_gate_real``, ``u_gate_imag``
     - 16 each
     - 16 each
     - 6.2%
     - 0.001 each
     - 0.002 each
   * - ``u_pamodel.u_gate_unit``
     - 12
     - 671
     - 100%
     - 0.014
     - 0.211
   * - ``u_pamodel.u_gate_mac``
     - 493
     - 493
     - 87.5%
     - 0.503
     - 0.425
   * - ``u_pamodel.u_gate_sum``
     - 94
     - 94
     - 6.2%
     - 0.007
     - 0.007
   * - ``u_pamodel.u_gate_output``, ``u_gate_result``
     - 36 each
     - 36 each
     - 6.2%
     - 0.003 each
     - 0.003 each
   * - ``u_pamodel.u_gate_load``
     - 430
     - 430
     - 0.4%
     - 0.002
     - 0.001
   * - ``u_basis.u_gate_unit``
     - 4
     - 933
     - 100%
     - 0.005
     - 0.149
   * - ``u_basis.u_gate_mac``
     - 473
     - 473
     - 81.2%
     - 0.447
     - 0.352
   * - ``u_basis.u_gate_output``
     - 416
     - 416
     - 6.2%
     - 0.030
     - 0.024
   * - ``u_basis.u_gate_input``
     - 40
     - 40
     - 6.2%
     - 0.003
     - 0.004
   * - ``u_fracdelay.u_gate_unit``
     - 4
     - 696
     - 100%
     - 0.005
     - 0.152
   * - ``u_fracdelay.u_gate_mac``
     - 401
     - 401
     - 68.7%
     - 0.322
     - 0.236
   * - ``u_fracdelay.u_gate_history``
     - 259
     - 259
     - 6.2%
     - 0.018
     - 0.015
   * - ``u_fracdelay.u_gate_output``
     - 32
     - 32
     - 6.2%
     - 0.002
     - 0.003
   * - ``u_txdelay.u_gate_unit``
     - 11
     - 74
     - 100%
     - 0.013
     - 0.080
   * - ``u_txdelay.u_gate_capture``, ``u_gate_output``
     - 31, 32
     - 31, 32
     - 6.2%
     - 0.002 each
     - 0.003 each
   * - ``u_inport.u_entry_gate``
     - 65
     - 65
     - 6.2%
     - 0.005
     - 0.008
   * - ``u_inport.u_obs_hold_gate``, ``u_tx_hold_gate``
     - 32, 31
     - 32, 31
     - 6.2%
     - 0.002 each
     - 0.003 each
   * - ``u_obsbuf.u_gate_capture``
     - 33
     - 33
     - 0.4%
     - 0.000
     - 0.000
   * - ``u_regs.u_done_gate``
     - 32
     - 32
     - 0.4%
     - 0.000
     - 0.000
   * - ``u_regs.u_active_gate``, ``u_shadow_gate``, ``u_skip_gate``
     - 451, 432, 32
     - same
     - 0.0%
     - 0.000
     - 0.000
   * - none (free-running registers and the trunk)
     - 739
     -
     -
     - 0.815
     - 2.209

The port step's eight gate copies (``port_branch*_gate*``) clock one or two port registers each and open
exactly as the gates they copy. The three RLS unit gates are open in 88.3% of
the cycles and clock 7,056 registers directly, with 7.28 mW in their clock
pins and 5.74 mW in the tree below them. The group gates under them hold only
3,314 registers.

Registers by output activity
----------------------------

A register's output activity is the share of its clock edges that change its
output. Many registers are clocked in most cycles and change in few of them:

.. list-table:: Registers at full load by output activity, run r27-power
   :header-rows: 1

   * - Registers
     - Output changes on
     - Count
     - Clock pins (mW)
     - Data (mW)
   * - gated
     - under 1% of edges
     - 3,178
     - 2.029
     - 0.037
   * - gated
     - 1 to 10%
     - 1,751
     - 1.484
     - 0.121
   * - gated
     - 10% and more
     - 10,693
     - 6.219
     - 4.773
   * - free-running
     - under 1%
     - 459
     - 0.492
     - 0.001
   * - free-running
     - 1 to 10%
     - 202
     - 0.231
     - 0.016
   * - free-running
     - 10% and more
     - 78
     - 0.092
     - 0.054

The largest groups that change on fewer than 2% of their edges while clocked
in 88.3% of the cycles are the P-units' copies of the ``s`` decode (``pick``,
108 registers and 0.120 mW in each P-unit), then ``a_peak``, ``pi_new`` and
``q_carry_part`` of each P-unit, ``q_part`` of P-unit 0, and ``q_sum``,
``over_mask`` and ``step_mask`` of the scalar unit, about 0.05 mW each.

Clock tree
----------

.. list-table:: Clock tree cells at full load (mW), run r27-power
   :header-rows: 1

   * - Master
     - Cells
     - Internal
     - Switching
   * - ``BUFx12f_ASAP7_75t_L``
     - 1,516
     - 4.954
     - 4.278
   * - ``BUFx8_ASAP7_75t_L``
     - 183
     - 0.331
     - 0.761
   * - ``BUFx4_ASAP7_75t_L``, ``_R``
     - 114
     - 0.159
     - 0.156
   * - inverters (``INVx2`` to ``INVx13``, ``CKINVDCx5p33`` to ``CKINVDCx20``)
     - 150
     - 0.068
     - 0.000

The switching column is the charge of the clock nets that each cell drives,
wires and register clock pins included. The inverters and 82 of the buffers
are the tree builder's dummy loads (``clkload``), which drive nothing.

Leakage by corner
-----------------

The kit's standard-cell Liberty exists at three corners on this machine: TT
at 0.70 V and 25 C, SS at 0.63 V and 100 C, and FF at 0.77 V and 0 C. There
is no library at 100 C for the typical process, so the only figure at 100 C
is the slow corner's. The memories have their typical view alone, so their
leakage is the same in every row. The states are those of the full-load
activity.

.. list-table:: Leakage at full load (mW), run r27-power
   :header-rows: 1

   * - Corner
     - LVT (26,786 cells)
     - RVT (80,008 cells)
     - SLVT (22,932 cells)
     - Standard cells
     - Memories
   * - TT, 0.70 V, 25 C
     - 0.0630
     - 0.0060
     - 0.2360
     - 0.3050
     - 0.5156
   * - SS, 0.63 V, 100 C
     - 0.6054
     - 0.0822
     - 1.4373
     - 2.1249
     - 0.5156
   * - FF, 0.77 V, 0 C
     - 0.0344
     - 0.0052
     - 0.1514
     - 0.1909
     - 0.5156

An SLVT cell leaks 10.3 nW on average at TT and 62.7 nW at SS, an LVT cell
2.4 and 22.6 nW, and an RVT cell 0.08 and 1.0 nW. The SLVT cells are 17.7% of
the cells and 77% of the leakage at TT.

Levers
------

The figures point to the levers below, largest first. Each saving is a share
of the 45.99 mW of full load at TT. None has been tried, and the savings
cannot be added exactly, because several act on the same clock nets.

.. list-table::
   :header-rows: 1

   * - Lever
     - Saving
     - Cost
     - Rests on
   * - Clock-gate the registers that rarely change by their load condition,
       in groups with enables registered one cycle ahead (the ``pick``
       copies, the peak, mask and sum registers of the RLS engine, the
       register file's and the receive path's free-running registers)
     - about 2.3 mW (4.9%) from the 3,637 registers that change on fewer
       than 1% of their edges, and up to 0.9 mW (1.9%) more from the 1,953
       that change on 1 to 10%
     - 20 to 40 gates with an enable register each (about 30 um², 0.2% of
       the cell area), an RTL change after the freeze, a new tree and hold
       repair, and enable paths that are critical at 983 MHz
     - the clock-pin power of the two bands (2.52 and 1.72 mW), with the new
       gates open in at most 10% of the cycles for the first and half of
       them for the second. An upper bound, because a register whose output
       does not change may still be loaded in every cycle, and a group can
       only be gated where the RTL has a load condition
   * - Drive the tree's leaves with smaller buffers than ``BUFx12f`` where
       the slew allows
     - about 0.8 mW (1.8%) if half the 1,516 ``BUFx12f`` cells became
       ``BUFx8``
     - the clock slew at SS is 313.2 ps (run r26) against the
       specification's 320 ps,
       so only lightly loaded leaves can take a smaller buffer. The insertion
       delay and skew grow, and the tree and every later stage are rebuilt
     - the 4.95 mW of internal power in the ``BUFx12f`` cells, taken to scale
       with the cell's width (0.648 um for ``BUFx8`` against 0.972 um). The
       switching power stays, and no tree was rebuilt
   * - Copy the multiplier operand registers of the leakage FIR lanes
       (``lane_sample``, ``lane_tap``) and the PA model (``u_re``, ``u_im``,
       ``w_re``, ``w_im``) per half array, as the RLS engine does, so that
       their fanout needs no buffer tree
     - about 0.7 mW (1.5%)
     - some 150 registers (about 0.1 mW of clock pins and 55 um²), an RTL
       change after the freeze
     - the repair buffers of the two units (1.53 mW together), which are
       mostly fed by these registers, half of them taken as removed
   * - Stitch the scan chains so that neighbouring registers are clocked
       close together, which takes most hold buffers off the shift paths
     - up to 0.64 mW (1.4%), and up to 1,204 um² (6.5% of the cell area)
     - the chain order is no longer free for the placement, so the scan
       wires grow, and the placement and every later stage are rebuilt
     - the 11,802 hold buffers that reach no data input, which toggle with
       the register before them in functional mode as well
   * - Swap SLVT cells for LVT wherever the slack allows
     - up to 0.18 mW (0.4%) at TT, and up to 0.92 mW of the 2.12 mW at SS
       and 100 C
     - each swapped cell is slower and setup at SS has 21.4 ps to spare (run
       r26), so
       only cells off the critical paths can be swapped. The area stays
     - the average leakage per cell and flavour above, with every SLVT cell
       assumed swappable

The multipliers and adders (11.98 mW) are busy in the cycles in which their
gates are open, and the zero-delay activity gives no glitch power, so this
analysis offers no estimate for operand isolation or a different adder
structure. The memories' 16.39 mW rest on abstract views and are outside the
specification's standard-cell limits.

Measurement
-----------

``make power-breakdown`` is outside CI and ``make signoff``. It reads the
final netlist, its parasitics, the final database and the power check's
activity (``POWER_BREAKDOWN_DESIGN``, ``POWER_BREAKDOWN_SPEF``,
``POWER_BREAKDOWN_ODB`` and ``POWER_BREAKDOWN_ACTIVITY``, by default those
of ``build/sic`` and ``build/checks/power``, the database beside the
netlist) and writes its tables to ``breakdown.rpt`` in
``POWER_BREAKDOWN_OUT``, with each step's log beside it. It runs in three
steps:

* ``scripts/power_classes.py`` (OpenROAD) classes every cell of the database
  by unit, through the placement picture's own assignment, and by kind. The
  clock network is traced from the clock ports through buffers, inverters and
  gates, and every register records the gate nearest above it. Hold, repair
  and port buffers are known by their instance names (``hold``, then
  ``fanout``, ``wire`` and ``load_slew``, then ``input`` and ``output``), and
  a hold buffer that reaches no data input is on a scan path.
* ``scripts/power_leakage.tcl`` (OpenSTA) sums the leakage by kind and
  flavour with the Liberty of TT, SS and FF, one corner a session, in the
  states of the full-load activity.
* ``scripts/power_breakdown.tcl`` (OpenSTA) first runs the power check
  itself in its session, which checks the netlist's digest, the annotation of
  every pin and the parasitics, and leaves the full-load activity loaded. It
  then takes each cell's power and sums it by unit and kind, and fails when
  the sum differs from the check's full-load figure by more than 0.1%, or
  when the TT leakage differs from that of the leakage step.

A combinational cell is classed as a multiplier or adder when more than half
of the register inputs, memory inputs, gate enables and outputs that it
reaches through logic alone are data inputs of arithmetic registers. These
are named in the RTL for a multiplier's, accumulator's or adder's stage:
Booth digits (``one``, ``two``, ``neg``), partial products and carry-save
pairs (``*sum*``, ``*carry*``, ``*_part``), accumulators (``acc_re``,
``acc_im``), differences (``*_diff_*``), the divider's ``remainder`` and the
basis generator's ``power``. Rounding and saturation stages that end in a
result register count as other logic.

Liberty gives a register's clock pin internal power groups of its own,
charged at every clock edge whatever the data. The output's groups, tabled
against the clock pin's slew, are charged per output transition. To separate
them the data, scan and enable inputs and the output are set to rest with
their duty kept, and the power that stays is the clock pin's. The register
data is the rest: the output's internal power and net switching and the
internal power of the data, scan and enable inputs. The switching power of a
clock net, register clock pins included, stays with the tree cell or gate
that drives it.

On r26's build the three steps took 6.0 minutes and 1.7 GB. The cells add up
to 45.9936 mW against the check's 45.9929 mW in the same session (45.993 mW
in the check's log of r26). OpenSTA sums its groups in single precision and
the breakdown adds every cell in double precision, which accounts for the
0.0007 mW between them.

Limits
------

* The breakdown covers the full load only. The idle and partial loads are
  measured by the power check as totals.
* Combinational activity is simulated without delays, so glitch power is
  missing, most of all in the multipliers.
* Dynamic power is measured at TT only. Leakage at 100 C exists for the
  slow corner alone.
* The classes of combinational cells and the unit of cells without a name
  follow rules, so a cell shared by two units or by arithmetic and control
  logic falls to the majority.
* OpenSTA takes the activity of ungated clock pins from the clock's period,
  not from the simulation. The two agree here (82,880 ``clk`` toggles in
  41,440 cycles).
