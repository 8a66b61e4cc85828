First synthesis and cell count
==============================

The full RTL was synthesised flat for the slow corner with ``make synth``
(``LEAK_TAPS`` 16), and a second run with every module kept
(``make synth-units``) counted the cells of each unit. The kept hierarchy
blocks constant propagation and sharing across module ports, so it reads
16 to 20% above the flat netlist. The unit count below was taken again on the
RTL with ``LEAK_TAPS`` 12.

Flat netlist, as reported by ``stat`` in ``build/sic/reports/synth_stat.txt``::

   146528 1.93E+04 cells
    15874 4.63E+03   DFFHQNx1_ASAP7_75t_L
       32    8.398   ICGx1_ASAP7_75t_R
   Chip area for module '\sic': 19339.343100

A later flat run on edited RTL gave 145,150 cells, of them 15,611 flops,
13,286 buffers from ABC and 32 clock gates, with 18,107 um2 of cell area and
13.1% of the cells in SLVT.

.. list-table:: Cells per unit, hierarchy kept
   :header-rows: 1

   * - Unit
     - Plan
     - ``LEAK_TAPS`` 16
     - ``LEAK_TAPS`` 12
   * - ``sic_rls`` (two P-units, scalar unit, divider, sequencer)
     - 32,000
     - 75,852
     - 75,182
   * - ``sic_leakfir``
     - 7,500
     - 16,397
     - 12,614
   * - ``sic_pamodel``
     - 7,000
     - 13,615
     - 13,615
   * - ``sic_basis``
     - 3,500
     - 8,640
     - 8,507
   * - ``sic_fracdelay``
     - 3,000
     - 5,896
     - 5,979
   * - ``sic_regs``, ``sic_axi``
     - 2,500
     - 8,706
     - 7,197
   * - ``sic_rxpath``, ``sic_inport``, ``sic_txdelay``, ``sic_obsbuf``, ``sic_frame``, ``sic_reset``
     - 900
     - 2,103
     - 2,209
   * - total
     - 56,000
     - 174,154
     - 168,281

Each ``sic_mul24x18`` maps to about 3,600 cells, and a P-unit holds four of
them and about 13,500 cells of registers, muxes and adders besides. The RLS
engine alone is above the planned block.

Diagnosis. The block comes out at 2.8 times the planned 52,000 cells and
above the ceiling of 104,000 in the specification's limits. ``LEAK_TAPS``
moves about 3,800 kept cells for every four taps, so no setting within 12 to
32 reaches the target. The size is in the arithmetic and register structure
of the RLS engine, the PA model and the basis generator, and the ASAP7
mapping adds one buffer for every ten cells.

Follow-up. The unit table is the input for the size decision on the RTL. The flow
places this netlist unchanged, so that timing paths and congestion can be
read at full size. Not checked: whether removing the ABC buffers before
placement, as ``repair_design`` rebuilds the few it needs, lowers the count
without a loss of slack.
