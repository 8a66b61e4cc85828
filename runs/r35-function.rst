Function check after the re-tuned saturation segment (r35-function)
===================================================================

The function check of release run r34 (commit de2e36f) passed with two new
survivors in the main draw, both in the round-half-to-even logic of the λ
step of pass E:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 234 s
           note: survivor 22 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_rls.u_punit1.w_sticky_im (Yosys's $memwr_v2, pin ADDR, bit 1 of 2)
           note: survivor 30 (all): rtl/sic_rls_punit.sv:872: 'result | (value[v + first] & pick[v])' stuck at 0, in the logic of u_rls.u_punit0.w_odd_im
           note: survivor 90 (control): rtl/sic_rls_seq.sv:321: 'cnt_next == 9'(SHIFT_CYCLE)' stuck at 1, in the logic of u_rls.u_seq.shift_take

The second segment of ``saturation`` had been made for ties in release 1.4's
division by λ. Under the cap tied to the smallest diagonal it no longer
held rows at the cap, so the λ step met no tie in the main bench. Commit
4701801 re-tunes the segment (seed 12, δ = 2^22 taken by a restart in
window 64, the fifth-order terms at zero, then ``g5`` = 6 from window 576)
and makes the generator fail unless the run has updates with no row, some
rows and every row at the cap. The RTL and the model are unchanged.

Command: ``make function`` on commit 4701801, at low priority on two cores
beside the layout of r34 (9 min 55 s).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 593 s
           note: survivor 90 (control): rtl/sic_rls_seq.sv:321: 'cnt_next == 9'(SHIFT_CYCLE)' stuck at 1, in the logic of u_rls.u_seq.shift_take

Mutant 22 now fails in cycle 18396 (``rx_out is f928 0677, expected f929
0677``) and mutant 30 in cycle 18380 (``rx_out is 05d1 ff64, expected 05d0
ff64``). Coverage is 98.6% of lines and 97.8% of branches (r34: 97.3% of
branches). The bench passes at 16 and 32 taps with the new case files, and
``make cases-check cases-lengths-check`` passes.

The λ^(1/2) step of an entry with one row at the cap is not met at an exact
tie by any run (doc/verification.rst, "Not covered").
