Rows at the cap in the testbench (r28-bench)
============================================

Run r28-bench adds the directed run ``cap_rows`` for the covariance cap
decided for each row, and runs it with the rest of the testbench on the RTL
of that change. The model and the RTL of the change were not yet committed
and sat in the working tree on top of commit b82e1e8. Every case file was
regenerated from that model. Design, bench, coverage and mutants were run.
The netlist simulations, ``make ci`` and ``make signoff`` were not.

Case
----

The engine decides at each update which rows are at the cap, and pass E
treats an entry by whether none, one or both of its rows are at it (see
"Rows at the cap" in the RLS engine description). The runs of the main bench
reach updates with every row at the cap after each initialisation pass and
many updates with some rows at it, but only ``workload`` and ``saturation``
reach updates with no row at the cap, and no run holds a chosen set of rows
at the cap or changes the leakage while rows are held. Completed updates of
each kind, from the model:

.. list-table::
   :header-rows: 1

   * - Run
     - No row
     - Some rows
     - Every row
   * - ``workload``
     - 75
     - 109
     - 3
   * - ``rls_phases``
     - 0
     - 71
     - 21
   * - ``saturation``
     - 16
     - 52
     - 25
   * - the other nine runs and ``tap_holdoff``
     - 0
     - 3 to 45 each
     - 1 to 6 each
   * - ``cap_rows``
     - 19
     - 44
     - 24

``cap_rows`` holds the fifth-order basis terms at exactly zero for 480
windows. With ``g5`` = 0 and a transmit magnitude of at most 1200, p2 stays
below 2^22 and a5 rounds to zero, so rows 8 to 11 stay at the cap while the
other rows fall below it within 14 updates. At ``g5`` = 10 a low level alone
would zero the fifth order only below a magnitude of 64, where the
first-order terms are weak as well, and at a normal level no setting of
``g3`` or ``g5`` turns a term off. ``g5`` = 0 at a reduced level is
therefore the cleanest way to hold terms at zero. Halfway through, the PA
output in the observation and receive streams changes by 0.8·e^(j0.6) and s
changes to 9, so the coefficients track a new leakage with those rows held.
The run then goes to -20 dBFS with the usual gains, drops to a magnitude of
40 with a restart (every row at the cap, because α is held at zero), and
returns to -20 dBFS. The phases are given in the verification description
("Runs").

The generator prints the completed updates of each kind from the row mask of
the model and fails when a kind has none::

   cap_rows: 23824 cycles, 1440 rx_out samples, 130 axi responses
   cap_rows: completed updates with no row at the cap 19, some rows at the cap 44, every row at the cap 24

The counts are the same at 16 and 32 taps.

Commands
--------

::

   python3 tests/gen_cases.py
   python3 tests/gen_cases.py --taps 16
   python3 tests/gen_cases.py --taps 32
   python3 scripts/design_lengths.py --out build/r28-bench/lengths
   signoff run signoff/sic.toml -D design=build/r28-bench/lengths/D/design.json \
     --only design,bench --out build/r28-bench/lengths/D/signoff      # D = taps12, taps16, taps16-2, taps32, taps32-2
   signoff run signoff/sic.toml --only design,bench --out build/r28-bench/main
   signoff run signoff/sic.toml --only lock,design,bench,coverage,mutants --out build/r28-bench/function

The bench of a design takes at most twelve runs. The main bench has twelve,
so ``scripts/design_lengths.py`` gives ``tap_holdoff`` and ``cap_rows`` a
design of their own at 12 taps, and at 16 and 32 taps puts ``cap_rows`` into
a second design (``taps16-2``, ``taps32-2``) beside the twelve runs of the
first. ``bench-taps16`` and ``bench-taps32`` run both designs of their
length.

For release 1.4, ``git archive a291608 rtl`` was unpacked into a scratch
folder, and a copy of the 12-tap design file was pointed at those sources.

Release 1.4
-----------

On the RTL of release 1.4 both runs of the 12-tap design fail, since their
expected values come from the new model::

   FAIL  bench        0 of 2 items passed, 19 s
           fail run/test=tap_holdoff,cases=cases: BENCH FAIL, after: ERROR cycle 1602: rx_out is fe9f fff3, expected fea0 fff3 (valid 0)
           fail run/test=cap_rows,cases=cases: BENCH FAIL, after: ERROR cycle 2382: rx_out is ffe6 006d, expected ffe7 006d (valid 0)

The first lines of the ``cap_rows`` log, in window 121 of the first phase::

   ERROR cycle 2382: rx_out is ffe6 006d, expected ffe7 006d (valid 0)
   ERROR cycle 2383: rx_out is ffe6 006d, expected ffe7 006d (valid 0)
   ERROR cycle 2384: rx_out is ffe6 006d, expected ffe7 006d (valid 0)
   ...
   ERROR cycle 2391: too many errors
   BENCH FAIL

Benches
-------

The RTL of the change was edited while the run was made. The final figures
below are from its state after the model's last change, on which the main
bench, the length designs and the function checks were run last.

.. list-table::
   :header-rows: 1

   * - Design
     - Runs
     - RTL of release 1.4
     - RTL of the change
     - Time
   * - main (12 taps)
     - the twelve runs of the design
     - not run
     - 12 pass
     - 22 s
   * - ``taps12``
     - ``tap_holdoff``, ``cap_rows``
     - 0 pass
     - 2 pass
     - 21 s
   * - ``taps16``, ``taps32``
     - 11 runs of the main bench and ``tap_holdoff``
     - not run
     - 12 pass each
     - 19 s, 20 s
   * - ``taps16-2``, ``taps32-2``
     - ``cap_rows``
     - not run
     - pass
     - 19 s, 21 s

Each time is the sign-off command's whole run on four cores beside other
work, most of it the Verilator build. ``cap_rows`` simulates in 0.18 s and
``saturation`` in 0.40 s.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
     - Bar
   * - lines
     - 98.6%
     - 98.6% (1,967 of 1,995)
     - 90%
   * - branches
     - 97.8%
     - 97.6% (579 of 593)
     - 90%
   * - mutants, main draw
     - 29 of 30, survivor 16
     - 30 of 30, one more proved equivalent
     - 85%
   * - mutants, control draw
     - 19 of 20, survivor 90
     - 19 of 20, survivor 90
     - 70%

The first run was made on the first state of the RTL that passed the main
bench, before the model's last change, with case files from the model of
that state. Survivor 16 was::

   rtl/sic_cmul24x18.sv:18: u_rls.u_scalar.u_cmul.im_first[6] stuck at 0 (Yosys's $xor, pin Y, bit 6 of 46)

It takes 64 from the imaginary part of a product of the scalar unit's
multiplier, while the coefficient step of the other runs drops 18 to 26
bits of that product, so a step changes only on a rounding near its half
point. A third segment was added to ``saturation``: δ = 2^34 taken by a
restart, a transmit input of one to three counts and a threshold of 0,
which makes the gain large enough that the step drops only 8 to 11 bits,
and the first four coefficients read every 64 windows. In the two later
runs the check catches 16 in another run first (``collisions``, then
``commit_phases``). Run alone with the final run's mutant build,
``saturation`` fails on it in the new segment, and with that segment
removed it passes::

   ERROR cycle 20998: read response 0 data fffffccc, expected read in cycle 20998 response 0 data fffffccd

``cap_rows`` catches 16 as well, at a coefficient read in cycle 17904.
Survivor 90 is the ``shift_take`` compare listed in the verification
description ("Mutants"). Mutants 29 and 103, the other survivors of release
1.4, are caught (``idle`` and ``rls_phases``). The final check took 249 s
of a 251 s run.

Not reached
-----------

In scratch copies of the model, treating the entries with one row at the
cap as both or as none, making one decision for all rows, or treating every
row at the cap like separate rows each changes the expected outputs of every
run, ``cap_rows`` included, so these faults are found by the main bench as
well. A diagonal exactly at the cap threshold is reached by no run (the
closest is 515 LSB off, in ``workload``), so the model's ">" against "≥"
there is untested. The netlist simulations, the lengths other than 12, 16
and 32, ``make ci`` and ``make signoff`` were not run.
