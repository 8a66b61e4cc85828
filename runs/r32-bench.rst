Bench runs of the cap, the AXI reset and shift (r32-bench)
=========================================================

Run r32-bench is the set of bench runs behind commits a2d3d0f (the cap of a
row from the smallest diagonal), 8d6014a (AXI valid and ready outputs
cleared at the first edge that samples ``aresetn`` low), cafa9df
(assertions only in functional operation), 84c5a09 (the new bench runs) and
c3a931e (a reload on a diagonal at or below zero). Only the RTL bench was
run here; the netlists are simulated by the release run.

Commands
--------

.. code-block:: sh

   make cases cases-lengths
   signoff run signoff/sic.toml --only lock,design,bench --out build/sig-bench
   make bench-lengths

To show that a run fails without its fix, the same cases were run on copies
of the checkout with the previous RTL put back (``git show`` of the files
named below into a scratch copy), with their own output folders.

New and changed runs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Checks
     - On the previous RTL
   * - ``cap_rows``
     - rows at the cap by the new rule: 46 updates with none, 15 with some
       and 25 with every row, at every length
     - the RTL of ca22b7e fails 12 of the 16 main runs and ``cap_rows``,
       because every adapting run changes with the cap (first error of
       ``workload``: ``rx_out is 02b8 00c0, expected 02b8 00bf``)
   * - ``negative_diagonal``
     - two reloads with q positive on a negative diagonal
     - the RTL before c3a931e fails in cycle 10030: ``rx_out is e9c5 f545,
       expected e842 f931``
   * - ``rls_fit``
     - the fit at the port levels, 24 ``COEF`` words after each of 300
       updates; the model's mean error over updates 150 to 300 is 0.027
       (0.302 before a2d3d0f)
     - passes on both models, since the model and the RTL agree; the
       model test ``test_tracking_port_levels`` judges the figure
   * - ``axi_reset`` (in ``reset_min,reset_cycles``)
     - valid and ready outputs low from the first edge that samples
       ``aresetn`` low, no response to a cancelled request, resets of 1,
       2 and 3 ``aclk`` cycles
     - ``ERROR cycle 29: awready wready arready bvalid rvalid are 00011
       after aresetn was sampled low``; ``reset_cycles`` fails in cycle
       2061
   * - ``scan_shift``
     - four shifts of about 170 cycles during updates, both resets after
       each, then the model again
     - stops at every length on the assertion at line 385 of
       ``sic_rls_punit.sv``, 102 shift cycles after ``scan_en`` rises

Results
-------

On the working tree of the final RTL (the sequential minimum of the P-units
in place), every run passes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 28 s        (main bench, 12 taps)
   PASS  bench        9 of 9 items passed, 29 s          (taps12, the directed runs)
   PASS  bench        8 of 8 items passed, 27 s          (taps16-2)
   PASS  bench        16 of 16 items passed, 30 s        (taps16)
   PASS  bench        8 of 8 items passed, 32 s          (taps32-2)
   PASS  bench        16 of 16 items passed, 33 s        (taps32)

The cases at 16 and 32 taps are generated from the same model, and
``make cases-check cases-lengths-check`` passes on the committed files.

What did not run
----------------

Coverage and mutants ran in the release run, not here. The runs were timed
on a machine shared with a layout run.
