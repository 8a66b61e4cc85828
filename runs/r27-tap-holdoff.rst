Tap writes during a pending commit at 32 taps (r27-taps)
========================================================

Run r27-taps runs the testbench at leakage FIR lengths of 12, 16 and 32
taps, on the RTL of release 1.3 and on the corrected RTL of commit b3371e7,
with ``signoff run --only design,bench``. Only design and bench were run.

Cause
-----

The front end of release 1.3 (commit 86c0f3a) decides whether a write goes
to a shadowed tap word by comparing address bits 7:3 with
``5'(LEAK_TAPS)``. At 32 taps the cast gives 0, so no ``TAP_I`` or
``TAP_Q`` write counts as shadowed. Such a write is then issued while
``commit_pending`` is high, lands before the copy and joins the pending
commit, against "Shadow registers and commit" in the interface description.
The active set then holds the new tap with the old values of the others
until the next commit, and every receive output in between comes from that
mixed set. From 12 to 31 taps the compare is right. The case files and the
testbench covered 12 taps only, so no run reached the fault.

Fix
---

Commit b3371e7 makes the compare 6 bits wide in ``sic_axi``, and ``sic``
takes its default length from the define ``SIC_LEAK_TAPS``. The case generator takes
the length (``--taps``), the testbench takes its case folder
(``+cases=``), and the directed run ``tap_holdoff`` writes a commit and
then both words of tap 0 or of the last tap in each ``aclk`` phase of a
window (see "Other leakage FIR lengths" in the verification description).

With the released compare put into a scratch copy of the model,
``tap_holdoff`` at 32 taps expects 18 responses in other cycles and 359
receive records with other values, and at 12 taps nothing changes.

Runs
----

The released RTL was run in a copy of the source tree in which only
``rtl/sic_axi.sv`` was taken from 86c0f3a, so ``rtl/sic.sv`` carries the
define there too::

   python3 scripts/design_lengths.py
   cd build/lengths/old-rtl
   signoff run signoff/sic.toml -D design=<checkout>/build/lengths/taps32/design.json \
     --only design,bench --out <checkout>/build/lengths/old-rtl-out/taps32

and in the same way at 16 and 12 taps. The corrected RTL was run with
``make bench-lengths``, and the default design with
``signoff run signoff/sic.toml --only design,bench --out build/lengths/taps12-main``.

At 32 taps on the released RTL::

   FAIL  bench        13 of 16 items passed, 30 s
           fail run/test=commit_phases,cases=cases_taps32: BENCH FAIL, after: ERROR cycle 4304: write response 0 data 00000000, expected write in cycle 4310 response 0 data 00000000
           fail run/test=collisions,cases=cases_taps32: BENCH FAIL, after: ERROR cycle 4158: write response 0 data 00000000, expected read in cycle 4162 response 0 data 00007970
           fail run/test=tap_holdoff,cases=cases_taps32: BENCH FAIL, after: ERROR cycle 5728: write response 0 data 00000000, expected read in cycle 5732 response 0 data fffff8c7
   SIGNOFF FAIL sic (not signed off): 1 passed; failed: bench

The first lines of the ``tap_holdoff`` log show the tap write answered
8 cycles early and then the mixed tap set on the receive output::

   ERROR cycle 5728: write response 0 data 00000000, expected read in cycle 5732 response 0 data fffff8c7
   ERROR cycle 5732: read response 0 data ffff7cda, expected write in cycle 5736 response 0 data 00000000
   ERROR cycle 5736: write response 0 data 00000000, expected write in cycle 5744 response 0 data 00000000
   ERROR cycle 5762: rx_out is fecd fd63, expected ff97 0106 (valid 0)
   ERROR cycle 5768: too many errors
   BENCH FAIL

``collisions`` (writes while a commit is pending) and ``commit_phases``
(tap writes right after a commit) fail on the same fault. On the corrected
RTL every run passes::

   PASS  bench        16 of 16 items passed, 31 s
   tap_holdoff: 11252 cycles, 1249 rx_out records, 124 axi responses checked
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Taps
     - Runs
     - ``sic_axi`` of 86c0f3a
     - ``sic_axi`` of b3371e7
   * - 12 (main bench)
     - the twelve runs of the design
     - not run
     - 12 pass
   * - 12
     - ``tap_holdoff``
     - pass
     - pass
   * - 16
     - 11 runs of the main bench and ``tap_holdoff``
     - 12 pass
     - 12 pass
   * - 32
     - 11 runs of the main bench and ``tap_holdoff``
     - 9 pass, ``tap_holdoff``, ``collisions`` and ``commit_phases`` fail
     - 12 pass

Not run
-------

Coverage, mutants and the netlist simulations were not run at 16 or 32
taps, and no length other than 12 was synthesized. Lengths other than 12,
16 and 32 were not simulated. ``make ci`` and ``make signoff`` were not run
on the corrected RTL.
