Power breakdown of release 1.3 (r27-power)
==========================================

Run r27-power is ``make power-breakdown`` on release 1.3's routed block (run
r26, commit 86c0f3a). It read r26's final netlist, parasitics and database
and the activity that r26's power check simulated inside ``make signoff``,
and ran no new simulation. It breaks the full-load standard-cell power at TT
down by unit and kind, gives the open share of every clock gate, and sums the
leakage at TT, SS and FF. Nothing in the design was changed.

Commands
--------

::

   R=<build folder of run r26>
   make power-breakdown POWER_BREAKDOWN_DESIGN=$R/sic/final.v \
     POWER_BREAKDOWN_SPEF=$R/sic/final.spef \
     POWER_BREAKDOWN_ACTIVITY=$R/checks/power POWER_BREAKDOWN_OUT=build/power-r26

The database was taken beside the netlist (``$R/sic/final.odb``). Each
OpenROAD and OpenSTA session ran on two threads, one at a time. The target
took 6 min 3 s and peaked at 1.7 GB on the shared 15-core machine.

::

   power_classes: arithmetic 50345, clock_gate 65, clock_tree 1963, hold 4452, hold_scan 11802, memory 4, other 40258, port_buffer 249, register_free 739, register_gated 15622, repair 4231
   power_leakage: TT (0.7 V, 25 C) standard cells 0.3050 mW, memories 0.5156 mW
   power_leakage: SS (0.63 V, 100 C) standard cells 2.1249 mW, memories 0.5156 mW
   power_leakage: FF (0.77 V, 0 C) standard cells 0.1909 mW, memories 0.5156 mW
   check_power: workload window 6949.852 to 49104.692 ns (42.155 us), 446969 pins annotated, 0 left (100.00%)
   check_power: workload full    load   45.993 mW: clock 10.776, register 15.549, combinational 19.363, leakage 0.305 (memories 16.393 left out)
   check_power: PASS
   power_breakdown: full load 45.9936 mW in 129730 classed cells, the check 45.9929 mW (log 45.993 mW), difference 0.0007 mW

The power check ran again in the breakdown's session and gave r26's figures
to the last digit (idle 12.2%, partial load 41.9% of full load). The cells
add up to 0.0007 mW more than the check's full load, because OpenSTA sums its
groups in single precision and the breakdown adds the cells in double
precision.

Results
-------

.. list-table:: Full load at TT by kind, against the check's groups (mW)
   :header-rows: 1

   * - Check's group
     - Kind
     - mW
     - Share
   * - clock, 10.776
     - clock tree buffers and inverters
     - 10.707
     - 23.3%
   * -
     - clock gates
     - 0.069
     - 0.2%
   * - register, 15.549
     - clock pins of gated registers
     - 9.732
     - 21.2%
   * -
     - clock pins of free-running registers
     - 0.815
     - 1.8%
   * -
     - register data
     - 5.003
     - 10.9%
   * - combinational, 19.363
     - multipliers and adders
     - 11.984
     - 26.1%
   * -
     - hold buffers (data paths 0.184, scan paths 0.643)
     - 0.827
     - 1.8%
   * -
     - repair and port buffers
     - 3.105
     - 6.8%
   * -
     - other logic
     - 3.447
     - 7.5%
   * - leakage, 0.305
     - leakage
     - 0.305
     - 0.7%
   * - total, 45.993
     - standard cells
     - 45.994
     - 100%

The RLS engine takes 27.26 mW (59%): the scalar unit 9.14, the P-units 8.81
and 8.72, the sequencer and the divider 0.59. The leakage FIR takes 5.88 mW
and the PA model 4.75 mW. The three RLS unit gates are open in 88.3% of the
cycles and clock 7,056 registers directly, which take 7.28 mW at their clock
pins. 3,637 registers change their output on fewer than 1% of their clock
edges and take 2.52 mW at their clock pins. Leakage is 0.305, 2.125 and
0.191 mW at TT, SS and FF, and the SLVT cells (17.7%) leak 77% of it at TT.
The kit has no library at 100 C for the typical process, only SS at 100 C.
The full tables and the levers that they point to are in the power
document.

Method
------

A register's clock pin and data are split by setting the data, scan and
enable inputs and the output to rest with their duty kept, so that the
register keeps only the power of its clock pin. The first version set the
clock pin to rest instead. That took 1.62 of 1.94 uW from the register
``u_rls.u_punit0.a_col[0][0]_reg`` (netlist without parasitics), against
1.03 uW with the data at rest,
because OpenSTA weights the output's internal power by the toggle rate of
its related pin, the clock, so the output's power went with it. The
free-running registers' clock pins kept their activity in any case, because
OpenSTA takes an ungated clock pin's activity from the clock.

The first full run stopped at its 30-minute limit after the power check. Each
read of a pin's activity after a change propagates the activity of the whole
design again, about 2 s in this design, and the script read and set one
register after the other. It now reads every pin first, then sets them all
and reports once.

The target was also run on three faulty inputs, and each run failed:

::

   power_leakage: FAIL: cannot read /nonexistent/workload.saif
   power_leakage: FAIL: hold21198 leaks 0.0198782275362408 nW and has no class
   power_breakdown: FAIL: the cells add up to 45.9936 mW, build/power-r26/fault-log/activity/check_power.log gives 46.500 mW

The first had no activity folder, the second read the clock tree stage's
database (``5_cts.odb``) beside the final netlist, and the third had a copy of
r26's activity whose check log gave 46.500 mW for the full load.

Not measured
------------

* The breakdown is of the full load only. The idle and partial loads have the
  power check's totals.
* Dynamic power at SS and FF, glitch power, and the memories beyond their
  abstract typical views were not measured.
* No lever was tried. The savings in the power document are estimates from
  these figures, and whether a rarely changing register has a load condition
  in the RTL was not examined.
