Project checks
==============

Six checks cover the targets that the sign-off command does not measure:
the range of the leakage FIR length, the state of the outputs after reset
in a four-state simulation, the
standard-cell power at idle and partial load against full load, the
cell count and SLVT share, the scan chains in shift mode, and the clock
arrival at the registers and memories. Each one is a make target in ``mk/checks.mk`` and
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
   * - ``check-taps-range``
     - ``scripts/check_taps_range.sh``: Yosys with its SystemVerilog
       frontend, Verilator in lint mode
     - RTL listed in ``design.json``, memory models, clock-gate model
     - both tools elaborate the design at 12 and 32 taps and stop at 11
       and 33 with the range message
   * - ``check-reset-x``
     - ``scripts/check_reset_x.sh``, Icarus Verilog
     - RTL listed in ``design.json``, memory models, clock-gate model,
       ``scripts/sic_reset_x_tb.sv``
     - every output is 0 or 1 from 8 ``clk`` cycles after the core reset
       ends, and the outputs that the interface description holds low in
       reset are low
   * - ``check-power``
     - ``scripts/power_activity.sh`` (Verilator, gate level), then
       ``scripts/check_power.tcl`` (OpenSTA)
     - ``POWER_DESIGN`` (final netlist), ``POWER_SPEF`` (its extracted
       parasitics, default ``$(BUILD)/final.spef``), testbench,
       ``constraints/sic_func.sdc``, typical-corner Liberty
     - every activity file is of ``POWER_DESIGN`` and annotates every pin,
       idle power is at most 15% and partial-load power at most 60% of
       the full-load power, standard cells only
   * - ``check-cells``
     - ``scripts/check_cells.tcl`` (OpenROAD)
     - ``CELLS_DESIGN`` (netlist or database)
     - the SLVT share is at most 28%
   * - ``check-scan``
     - ``scripts/check_scan.sh``: OpenROAD, Yosys, Icarus Verilog
     - ``SCAN_DESIGN`` (database, default ``build/sic/4_place.odb``),
       typical-corner Liberty, clock-gate and memory models,
       ``scripts/sic_scan_tb.sv``
     - every ``scan_out`` shows the pattern of its own ``scan_in`` after as
       many shifts as its chain holds flops, and the chains follow the scan
       plan
   * - ``check-clocks``
     - ``scripts/check_clocks.sh``, ``scripts/check_clocks.tcl`` (OpenROAD)
     - ``CLOCKS_DESIGN`` (database with clock trees, default
       ``build/sic/5_cts.odb``), ``CLOCKS_SPEF`` (its extracted
       parasitics, for a routed database only),
       ``constraints/sic_func.sdc``, Liberty of SS, TT and FF
     - both clocks are propagated, every register has one clock arrival, and
       the mean arrival of ``aclk`` is within 30 ps of that of ``clk`` at
       every corner

``POWER_DESIGN`` and ``CELLS_DESIGN`` default to ``CHECK_DESIGN``, which is
``build/sic/1_synth.v``, and ``make signoff`` sets it to
``$(BUILD)/final.v``. ``POWER_SPEF`` defaults to ``$(BUILD)/final.spef``.

Leakage FIR length
------------------

The specification accepts ``LEAK_TAPS`` from 12 to 32, and ``sic`` stops
elaboration with ``$fatal`` outside that range. Synthesis sets the length as
a parameter of the top (``-G LEAK_TAPS``) and the benches of other lengths
through the define ``SIC_LEAK_TAPS``, so the check elaborates each of 11,
12, 32 and 33 taps both ways: Yosys reads the design as synthesis does, and
Verilator lints it with the fatal message raised to an error. It was seen to
fail once, with the range block taken out of a copy of the RTL: both tools
then elaborated 11 and 33 taps and the check reported each as not stopped.
It takes 9 seconds.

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
``frozen`` (partial load, every stream running and adaptation frozen) and
``idle`` (clocks running, no valid samples), simulated on the final
netlist. ``scripts/power_cells.py`` writes zero-delay models of the
netlist's cells from the functions in the typical-corner Liberty, because
Verilator cannot read the UDP tables of the kit's own models. The clock gate
and the memories use ``tb/models`` and ``rtl/macros``.
``scripts/sic_power_tb.sv`` instantiates ``sic_tb`` unchanged. Each run must
print ``BENCH PASS`` on the netlist, and its measurement window is the one
that the testbench prints as ``power_from_ns`` and ``power_to_ns``.

The Verilator SAIF writer counts a toggle for every net that is high when a
dump starts, so each run is dumped twice from time 0, once to the opening
and once to the close of its window. ``scripts/saif_window.py`` writes the
difference as the window's SAIF, with the SHA-256 digest of the netlist in
its header. ``scripts/check_power.tcl`` reads the netlist, the functional
constraints and ``POWER_SPEF``, then each SAIF with ``read_saif``, and
reports power with ``report_power`` at the typical corner (TT Liberty of the
LVT, RVT and SLVT libraries). The standard-cell power of a run is the clock,
register (sequential) and combinational power with their leakage. The
memories are left out, and glitch power is not counted, because the
simulation has no cell delays.

The check fails when an activity file is missing, when its digest is not
that of ``POWER_DESIGN``, when it leaves any pin of the netlist without
activity, when more than 1% of the nets with a load have no parasitics in
``POWER_SPEF``, or when a ratio is over its limit. Each of these was seen to
fail once: the idle activity replaced by the full-load one (idle 100.0%),
a missing SAIF, the activity of r20 read against the netlist of r20n, an
idle file without the cells whose names begin with an underscore (316,682
pins left), and the parasitics of the final netlist read against the
synthesis netlist (42,127 loaded nets without parasitics).

On r20n (its final netlist with the sign-off's TT parasitics), every window
annotates all 430,384 pins and the check gives, in mW:

.. list-table::
   :header-rows: 1

   * - Run and window
     - Clock
     - Register
     - Combinational
     - Leakage
     - Total
     - Against full load
   * - ``workload``, 6,949.9 to 49,104.7 ns (41,440 cycles)
     - 10.351
     - 15.764
     - 18.734
     - 0.302
     - 45.152
     -
   * - ``frozen``, 11,832.7 to 32,828.7 ns (20,640 cycles)
     - 4.336
     - 4.699
     - 9.290
     - 0.416
     - 18.741
     - 41.5% (limit 60%)
   * - ``idle``, 9,198.0 to 13,755.3 ns (4,480 cycles)
     - 2.455
     - 1.860
     - 0.444
     - 0.467
     - 5.226
     - 11.6% (limit 15%)

The earlier method set RTL register activity on the flops by name and let
the timer propagate it through the logic of a netlist without wires. On r20
it gave 96.5 mW at full load, 68.3 mW of it combinational, against the
18.7 mW simulated here, so its idle ratio (5.7%) was half the simulated one.
The Verilator build is reused while the netlist and the sources are
unchanged. It has a time limit of its own, 60 minutes (``POWER_BUILD_LIMIT``),
and compiles on four jobs (``POWER_BUILD_JOBS``); each simulation and the
power analysis have 30 minutes (``POWER_TIME_LIMIT``). On the idle machine
the whole check took 20 minutes on r26's final netlist, 8.0 of them the
build, and peaked at 3.2 GB. On two jobs and beside the rest of ``make
signoff`` the build took 29 minutes in r26, and was stopped at the 30 minutes
that it then shared with the simulations in r25. On four jobs beside the
sign-off run and two view sessions it took 27 minutes in r27, and the whole
check 39.

Cell count and SLVT share
-------------------------

``check_cells.tcl`` counts every instance whose master is a standard cell.
Macros, fill, tap and decap cells are left out. It prints the count and its
ratio to the specification's estimate of 52,000 cells, which is reported and
not judged, and the share of cells whose master ends in ``_SL``. The same
synthesis has 117,817 standard cells (2.27 times the estimate) and an SLVT
share of 26.9%, close to its limit since each module is mapped for delay on
its own.

Scan shift
----------

The block has 15 chains on ``clk`` and one on ``aclk`` (chain 15), each from
``scan_in[n]`` to ``scan_out[n]``. ``SDFH`` has only an inverted output, so a
chain of L flops delivers the bit that entered it L shifts earlier, inverted
when L is odd. The check simulates shift mode on the netlist written from the
database and compares every ``scan_out`` with its own ``scan_in`` sequence.

``scripts/scan_netlist.tcl`` writes the netlist without tap and fill cells and
traces each chain from ``scan_in[n]`` through ``SI`` pins, buffers and
inverters to ``scan_out[n]``, which gives its length and the number of
inversions on it. The cell models are built by Yosys (``read_liberty``) from
the typical-corner Liberty of the LVT, RVT and SLVT libraries. The clock gate
is described there by a state table, which ``read_liberty`` skips, so
``tb/models/ICGx1_ASAP7_75t_R.sv`` is used for it.

A full netlist takes Icarus about 0.4 s a shift cycle, and Verilator about
7.5 minutes to build it. ``scripts/scan_cone.py`` therefore keeps only the
cells, as written in the netlist, whose outputs reach the ``SI``, ``SE`` or
``CLK`` pin of a scan flop, an input of a kept cell, or a ``scan_out`` port.
Clock-gate enables are kept with their logic. The ``D`` pins are left
undriven, so a flop that does not see ``scan_en`` high shifts an unknown value
and its chain fails. A net of that cone with more than one driver fails the
check as well.

The testbench ``sic_scan_tb`` holds ``scan_en`` at 1 and every other input,
the resets included, at 0. A shift cycle is 10 ns. ``scan_in`` changes at the
start of the cycle, the clocks that the cycle pulses rise together at 5 ns,
and ``scan_out`` is sampled at 9 ns. Each chain gets its own pseudo-random
sequence (``scripts/scan_patterns.py``), and the clocks run in four phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Clocks
     - Cycles
   * - 1
     - ``clk`` and ``aclk``
     - longest chain + 200
   * - 2
     - ``aclk`` alone
     - 64
   * - 3
     - ``clk`` alone
     - 64
   * - 4
     - ``clk`` and ``aclk``
     - 64

For each chain the judge looks for the clock, the number of shifts and the
polarity at which ``scan_out`` repeats the chain's sequence in every cycle
after the chain is full. An unknown value never matches. The check passes
when:

* every chain has exactly one such fit,
* the number of shifts equals the traced length and the polarity the parity
  of the traced inversions,
* chains 0 to 14 shift on ``clk`` and chain 15 on ``aclk``,
* the ``clk`` chains differ by at most one flop and the ``aclk`` chain is
  shorter than each of them,
* the chains together hold every scan flop of the database.

On the current ``4_place.odb`` the check passes:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells kept for shift
     - 14,208 of 117,444
   * - chains 0 to 14 (``clk``)
     - 912 or 913 flops, each at the traced length and polarity
   * - chain 15 (``aclk``)
     - 116 flops
   * - scan flops on a chain
     - 13,802 of 13,802
   * - run time
     - 2.2 minutes

The first databases failed on chain 0. Synthesis ties every ``scan_out`` bit
low and names the tie net after ``scan_out[0]``. The stitching moved the port
to the end of chain 0 but left the name on the tie net, which still fed
``s_axi_bresp``, ``s_axi_rresp``, memory data bits and some ``D`` pins. The
database was connected correctly, but ``write_verilog`` writes the net
unescaped, so in every netlist written from it the tie cell drove the port
bit:

.. code-block:: text

   TIELOx1_ASAP7_75t_L _207426_ (.L(scan_out[0]));
   assign s_axi_bresp[0] = scan_out[0];
   assign scan_out[0] = \scan_out[0]3485 ;

   ERROR net scan_out[0] has 2 drivers: _207426_, assign
   ERROR scan_out[0] does not show its pattern at one length (0 fits, unknown in 1051 of 1291 cycles)
   check_scan: FAIL: the netlist drives a net in the shift cone twice

The stitching now renames the tie net before the port leaves it. Before the
flow was run again, copies of the databases with only that net renamed were
checked:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells kept for shift
     - Chain 0
     - Result
   * - ``4_place.odb`` before the fix
     - 14,153 of 107,420
     - unknown in 1,051 of 1,291 cycles
     - FAIL
   * - the same, tie net renamed
     - 14,152 of 107,420
     - 890 shifts, as traced
     - PASS
   * - ``5_cts.odb`` before the fix
     - 28,927 of 125,726
     - unknown in 1,051 of 1,291 cycles
     - FAIL
   * - the same, tie net renamed
     - 28,926 of 125,726
     - 890 shifts, as traced
     - PASS

Chains 1 to 15 passed in every one of these runs. The cone of ``5_cts.odb``
holds 12,805 ``BUFx2_ASAP7_75t_R`` that the hold repair put on the shift
paths.

To see the check fail on a broken chain, the copy of the earlier
``4_place.odb`` with the tie net renamed had the ``SI`` pin of flop 400 of chain 3 moved to the output
of flop 500 of chain 5 (``make check-scan
SCAN_DESIGN=build/checks/inputs/4_place_broken_chain.odb``):

.. code-block:: text

   chain  3: traced 399 flops (u_rls.u_punit1.u_cmul.ii_carry\[9\]_reg drives no scan pin), no fit in simulation
   chain  5: clk   891 shifts, inverted, traced 500 flops and 500 inversions (u_rls.u_punit0.sum_re\[35\]_reg drives 2 scan pins (...))
   ERROR scan_out[3] does not show its pattern at one length (0 fits, unknown in 991 of 1291 cycles)
   ERROR chain 5 is broken in the netlist: u_rls.u_punit0.sum_re\[35\]_reg drives 2 scan pins (...)
   ERROR scan_out[5] shows its pattern after 891 shifts, the chain holds 500 flops
   ERROR scan_out[5] is inverted against 500 inversions
   check_scan: FAIL: the chains do not shift as stitched, see build/checks/broken/scan/judge.log

Clock arrival
-------------

The check reads the database with the Liberty of one corner at a time, since
OpenSTA gives a pin's arrival over all corners at once, and runs SS, TT and
FF in parallel. A database is taken as routed when any of its signal nets
has a routed wire. A routed database is timed on the parasitics read from
``CLOCKS_SPEF``, and ``make signoff`` passes ``$(BUILD)/final.odb`` with
``$(BUILD)/final.spef``. A database without routed wires, such as the default
``5_cts.odb``, is timed on parasitics estimated from placement as in the flow
(``setRC.tcl`` of the platform, clock wires on M5). The check fails when
``CLOCKS_SPEF`` is missing for a routed database or given for one without
routed wires, and each corner's log states which parasitics it used. The
functional constraints are read with ``clock_tree_built`` set, as after the
tree is built in the flow, and each clock must then be propagated.

The arrival of a register is taken at the rising edge of its clock pin,
midway between the early and the late arrival, which the 5% derates set
apart. This is also how the port budgets count the mean arrival, and on
``5_cts.odb`` the two means at TT agree with ``mean_clock_arrival`` to 0.1 ps.
For each clock and corner the check reports the minimum, mean and maximum
over the registers and the skew (maximum less minimum). The clock pins of the
memories are reported against the mean of their clock's registers. The check
fails when a clock is not propagated, when a register has no arrival or more
than one clock, or when the mean of ``aclk`` is more than 30 ps from the
mean of ``clk`` at any corner. It takes about 1.5 minutes.

.. list-table:: Registers on ``5_cts.odb``, placement parasitics (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - SS
     - ``clk``
     - 13,358
     - 477.7
     - 512.3
     - 572.6
     - 94.9
   * - SS
     - ``aclk``
     - 116
     - 657.7
     - 659.8
     - 663.2
     - 5.5
   * - TT
     - ``clk``
     - 13,358
     - 340.0
     - 370.6
     - 421.5
     - 81.5
   * - TT
     - ``aclk``
     - 116
     - 485.3
     - 487.1
     - 490.1
     - 4.8
   * - FF
     - ``clk``
     - 13,358
     - 264.9
     - 292.6
     - 343.7
     - 78.8
   * - FF
     - ``aclk``
     - 116
     - 382.7
     - 384.6
     - 387.3
     - 4.5

.. list-table:: Memory clock pins on ``5_cts.odb`` against the ``clk`` mean (ps)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``u_cov0.u_macro/wclk``, ``rclk``
     - +20.6
     - +33.6
     - +40.0
   * - ``u_cov1.u_macro/wclk``, ``rclk``
     - +107.1
     - +98.7
     - +93.7
   * - ``u_obs.u_macro/clk``
     - +65.0
     - +64.1
     - +63.9
   * - ``u_txd.u_macro/clk``
     - +69.5
     - +65.3
     - +63.0

On this database ``aclk`` arrives after ``clk``, by 147.5 ps at SS, 116.5 ps
at TT and 91.9 ps at FF, so the check fails at every corner:

.. code-block:: text

   check_clocks: SS aclk registers   116  min   657.7  mean   659.8  max   663.2  skew    5.5 ps
   check_clocks: FAIL: SS: aclk mean is +147.5 ps from clk mean (limit 30 ps)
   check_clocks: FAIL: SS exited with status 1, TT exited with status 1, FF exited with status 1, see build/checks/clocks

The database was built before the flow balanced ``aclk`` to ``clk``. Note
that ``aclk`` is the later clock here, so buffers at the ``aclk`` root would
widen the gap.

To see the check fail on a database without trees, it was run on
``4_place.odb`` (``make check-clocks CLOCKS_DESIGN=build/sic/4_place.odb``).
Each clock is still propagated there, but ``clk`` reaches its 13,358
registers through the unbuffered net from the port:

.. code-block:: text

   check_clocks: SS clk  registers 13358  min   275.0  mean  7312.3  max 13958.7  skew 13683.7 ps
   check_clocks: SS aclk registers   116  min   129.1  mean   175.6  max   198.3  skew   69.2 ps
   check_clocks: FAIL: SS: aclk mean is -7136.7 ps from clk mean (limit 30 ps)
   check_clocks: FAIL: SS exited with status 1, TT exited with status 1, FF exited with status 1, see build/checks/placed/clocks

The refusal of a routed database without parasitics was seen on a small
database made by hand for the purpose, three cells with one net routed on M2
(``make check-clocks CLOCKS_DESIGN=/tmp/clockscheck/routed.odb
CHECKS_BUILD=/tmp/clockscheck/checks``). Every corner stops after reading
the database:

.. code-block:: text

   check_clocks: FAIL: /tmp/clockscheck/routed.odb has routed wires and CLOCKS_SPEF is not set
   check_clocks: FAIL: SS exited with status 1, TT exited with status 1, FF exited with status 1, see /tmp/clockscheck/checks/clocks

With a SPEF the same database went on to read it. The database saved before
the wire was added went on to the placement estimates without a SPEF and was
refused with one. None of these runs could go further, since the small
design lacks the block's ports.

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
* The power check's activity is simulated at every pin of the final netlist
  (446,969 pins in r26), but with no cell delays, so glitches are not
  counted.
* Each toggle count includes one change at the start of the window for a bit
  that is high there, about 0.01% of the toggle rate of ``clk`` on the shortest
  window.
* The typical corner has Liberty for the standard cells only. The memories
  link to their single view and are left out of every figure.
* The scan simulation has no delays, so it shows the order and polarity of
  the chains and not their hold timing, which sign-off checks in ``shift``
  mode. Capture (``scan_en`` low) is not simulated. The cell functions are
  taken from the typical corner, which has the same functions as the others.
* Cells outside the shift cone are not simulated. They can reach a chain only
  through a ``D`` pin, whose value is unknown in the simulation, or through a
  net with two drivers, which the check reports.
* The memory clock pins are reported and not judged. On the routed database
  of run r40 with its SPEF the mean of ``aclk`` was +18.7, +18.5 and
  +13.4 ps from that of ``clk`` at SS, TT and FF, and the skew of ``clk``
  over its 16,913 registers 151.1, 120.1 and 107.5 ps.
