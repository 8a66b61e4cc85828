Buffer chains on high-fanout nets
=================================

The first placements ran ``make place`` with the flow as first written:
global placement, scan stitching, spare cells, ``repair_design`` and
legalisation, with no timing repair.

The timing-driven global placement of the 145,150-cell netlist did not end.
Its first timing-driven pass rebuffered about 20,000 nets in 50 minutes and
the run was stopped. Global placement has been routability-driven only since
then, which places this size in about 5 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 283, overflow: 0.632, keep resizer changes at: 1, HPWL: 654943297
       92400 |     +5.7% |    2607 |    17517 |     39622

Without timing-driven placement the block missed the clock by about one
period at the slow corner, and every unit of the block had violating
endpoints. The worst path spent 1.3 ns in a chain of twelve ``BUFx2`` cells,
each with ten loads, which ABC had built for one high-fanout net::

   10   10.0   80.8   63.2  162.9 ^ _259754_/Y (BUFx2_ASAP7_75t_R)
   10   11.1   90.4   81.4  244.3 ^ _259755_/Y (BUFx2_ASAP7_75t_R)
   ...
   10   14.8  119.3   98.1 1363.8 ^ _259765_/Y (BUFx2_ASAP7_75t_R)

The floorplan now removes every buffer of the synthesised netlist (10,187 on
the second netlist) before the core is sized. ``repair_design`` after
placement then rebuilt the high-fanout nets for slew alone, as chains of
``BUFx16f`` cells along the wire, 36 deep on the reset and enable nets of the
register file::

   71   60.38   76.03   85.40  562.24 ^ wire6471/Y (BUFx16f_ASAP7_75t_R)
   17   21.49   28.38   61.89  687.54 v load_slew2368/Y (BUFx16f_ASAP7_75t_R)
   ...
   19   21.61   27.57   45.10 2050.86 v load_slew2289/Y (BUFx16f_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Setup WNS at SS (ps)
     - TNS at SS (ns)
     - Hold WNS at FF (ps)
     - Cell area (um²)
   * - ABC buffers kept
     - 145,150 cells
     - -992.6
     - -1,587.6
     - -11.7
     - 20,555
   * - ABC buffers removed
     - 111,425 cells (101,238 without buffers)
     - -1,115.0
     - -1,654.8
     - -11.3
     - 16,962

The two netlists differ (the second has 12 leakage taps and the reworked RLS
engine), so the table shows the structure of the worst path, not a like
comparison. The buffer removal stays. The chains that ``repair_design``
builds are the subject of the next record.
