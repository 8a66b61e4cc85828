Project checks
==============

Three checks cover the targets that the sign-off command does not measure:
the state of the outputs after reset in a four-state simulation, the
standard-cell power at idle and partial load against full load, and the
cell count and SLVT share. Each one is a make target in ``mk/checks.mk`` and
writes into ``build/checks``. A check passes only when its last line reads
PASS and it exits with status 0. A missing file or tool, a run that does not
finish, a report line that cannot be parsed or a time-out ends the check with
a FAIL line and a non-zero status.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Reads
     - Passes when
   * - ``check-reset-x``
     - ``scripts/check_reset_x.sh``, Icarus Verilog
     - RTL listed in ``design.json``, memory models, clock-gate model,
       ``scripts/sic_reset_x_tb.sv``
     - every output is 0 or 1 from 8 ``clk`` cycles after the core reset
       ends, and the outputs that the interface description holds low in
       reset are low
   * - ``check-power``
     - ``scripts/power_activity.sh`` (Verilator), then
       ``scripts/check_power.tcl`` (OpenROAD)
     - RTL and testbench, ``POWER_DESIGN`` (netlist or database),
       ``constraints/sic_func.sdc``, typical-corner Liberty
     - idle power is at most 15% and partial-load power at most 60% of the
       full-load power, standard cells only
   * - ``check-cells``
     - ``scripts/check_cells.tcl`` (OpenROAD)
     - ``CELLS_DESIGN`` (netlist or database)
     - the SLVT share is at most 28%

``POWER_DESIGN`` and ``CELLS_DESIGN`` default to ``CHECK_DESIGN``, which is
``build/sic/1_synth.v``. A database is given the same way, for example
``make check-power POWER_DESIGN=build/sic/4_place.odb``.

Reset simulation
----------------

The testbench ``sic_reset_x_tb`` starts with every flop, latch and memory
word unknown, as Icarus leaves them, and drives every input to a defined
value from time zero. ``clk`` runs at 1.01725 ns and ``aclk`` at twice that
period, rising with every second ``clk`` edge. After six free-running cycles
``rst_n`` is held low for 2 ``clk`` cycles and ``aresetn`` for one ``aclk``
cycle, which are the minimum lengths. With ``rst_n`` low in cycles L to R,
the testbench samples every output at each falling edge of ``clk`` and
judges:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Expected
     - Cycles
   * - ``rx_out_valid``
     - 0
     - L + 4 to R + 7
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0
     - aclk cycles that start at an edge from L + 2 to R + 4
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0
     - L + 4 to R + 7
   * - every output port, data and response fields included
     - 0 or 1
     - R + 8 to the end of the run

After the resets the testbench reads ``ID`` (0x5349_4301), ``CTRL``,
``STATUS`` (``rls_busy`` excepted), ``RLS_LAMBDA``, ``RLS_DELTA`` and
``UPDATE_COUNT`` and compares them with their reset values. It then sets
``cancel_en`` and ``adapt_en`` and runs all three streams for 48 windows,
so that the rings and the covariance memories, which the reset does not
clear, are read before they are written. A final read of ``STATUS`` must show
``frame_run``, and the counters and ``COEF_I[0]`` must read without unknown
bits. On the current RTL the last unknown output is seen 4 cycles after the
core reset ends.

Icarus has no array parameters, so the script writes a copy of
``sic_fracdelay_pkg.sv`` and ``sic_fracdelay.sv`` into the build folder in
which the fractional-delay prototype is a case function
(``scripts/icarus_taps.py``). Every other source is compiled as it is.

Power at full load, partial load and idle
-----------------------------------------

The activity comes from the testbench runs ``workload`` (full load),
``frozen`` (partial load) and ``idle``. ``scripts/sic_power_tb.sv``
instantiates ``sic_tb`` unchanged and, when ``+saif`` is given, writes a
SAIF file of ``dut`` from the opening of the measurement window and ends the
run at its close, because the Verilator SAIF writer counts up to the end of
the run. Each run is also run in full without the dump, and it must print
``BENCH PASS``. The windows are those that the testbench prints as
``power_from_ns`` and ``power_to_ns``.

The RTL names do not reach a flat netlist through ``read_saif``, because its
instance names hold the RTL hierarchy as escaped names. ``scripts/saif_window.py``
therefore turns each SAIF file into a table of toggle density and duty by RTL
name, and ``check_power.tcl`` sets the activity with ``set_power_activity`` on
the output of every flop named after an RTL register (``QN`` with the duty
inverted), on the input ports, and on the outputs of the clock gates and
memories. Synthesis packs some register arrays into wide words (for example
``u_regs.tap_shadow_i``), and their flops are matched by flat bit index with
element 0 in the low bits. OpenSTA propagates the activity through the
combinational logic. The check fails when fewer than 95% of the flops are
annotated, which is the case when the netlist and the RTL differ (for example
in ``LEAK_TAPS``).

Power is reported at the typical corner (TT Liberty of the LVT, RVT and SLVT
libraries) with the functional constraints. The standard-cell power of a run
is the total of ``report_power`` less its macro row. A netlist is analysed
with pin loads only. A database is analysed with parasitics estimated from
placement (``setRC.tcl`` of the platform and ``estimate_parasitics
-placement``).

On a synthesis of the current RTL (12 taps), 14,867 of the 15,011 flops
carry simulated activity, and the check gives:

.. list-table::
   :header-rows: 1

   * - Run
     - Standard-cell power
     - Against full load
     - Limit
   * - ``workload`` (full load)
     - 105.7 mW
     -
     -
   * - ``frozen`` (partial load)
     - 54.7 mW
     - 51.8%
     - 60%
   * - ``idle``
     - 5.3 mW
     - 5.1%
     - 15%

Cell count and SLVT share
-------------------------

``check_cells.tcl`` counts every instance whose master is a standard cell.
Macros, fill, tap and decap cells are left out. It prints the count and its
ratio to the specification's estimate of 52,000 cells, which is reported and
not judged, and the share of cells whose master ends in ``_SL``. The same
synthesis has 141,191 standard cells (2.72 times the estimate) and an SLVT
share of 14.3%.

Limits
------

* The reset simulation shows only that the outputs become known. A flop whose
  reset is missing but that refills from defined inputs before R + 8 is not
  found (removing the reset of ``rx_out_valid`` alone passes). Functional
  reset behaviour is covered by the ``resets`` and ``reset_min`` runs of the
  testbench. Icarus resolves an unknown ``if`` condition to the ``else``
  branch, which can hide an unknown control value inside the RTL.
* The matching of packed register arrays assumes element 0 in the low bits.
  A wrong order swaps the activity between elements of one array, which
  changes little in the total.
* Only flops, input ports, clock gates and memory outputs carry simulated
  activity. Combinational nets get OpenSTA's probabilistic estimate, which
  counts no glitches, and flops that the flow renames or adds after synthesis
  (scan, spares) get propagated activity.
* Each toggle count includes one change at the start of the window for a bit
  that is high there, about 0.01% of the toggle rate of ``clk`` on the shortest
  window.
* The typical corner has Liberty for the standard cells only. The memories
  link to their single view and are left out of every figure.
