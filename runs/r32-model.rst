Cap of a row from the smallest diagonal (r32-model, r32-study, r32-limits)
==========================================================================

Runs r32-model, r32-study and r32-limits are model runs behind the cap of
commit a2d3d0f, which holds a row when its diagonal lies 2^14 above the
smallest and every row once all diagonals pass δ/2. Only the model was run
here; the bench runs are in r32-bench.

Cause
-----

Commit c9ffd6d held a row whose diagonal divided by λ would pass δ/2.
Exponentially weighted RLS takes the diagonal of a weakly excited term to
about 1/(2^s·|u_j|²), which for the fifth-order terms at -20 dBFS and s = 4
is near 2^16, so the cap kept a regulariser of 2/δ on those terms for ever.
A floating-point RLS given the same cap reproduces the model's error, so
the cap and not the rounding was the cause.

Commands
--------

.. code-block:: sh

   cd model
   python3 -m pytest -q tests                                # r32-model, 53 s
   python3 cap_study.py                                      # r32-study, about 10 min
   python3 limits_study.py --release R14                     # r32-limits
   python3 tone_table.py                                     # r32-model, tone table

R14 is the model folder of release 1.4 (``git archive a291608 model``). To
show that the new tests fail without the fix, the model of commit ca22b7e
was extracted beside the new ``tests/test_tracking.py`` and run the same way.

Model tests
-----------

The new tests run the basis generator at s = 4, 8 and 12, δ = 2^8 and 2^12
and -10 and -20 dBFS (``test_tracking_basis``), the windows of 1,200
updates with weakly excited terms (``test_tracking_weak_terms``) and four
draws at the port levels of the bench case ``rls_fit``
(``test_tracking_port_levels``). On the model of ca22b7e, 11 of the 30 tests
of ``test_tracking.py`` fail, each line being the model against floating
point:

.. code-block:: text

   test_tracking_basis[4-8--20]     +200: 0.2473 against 0.0349; +500: 0.1536 against 0.0463; +1000: 0.1390 against 0.0263; before: 0.1294 against 0.0246
   test_tracking_basis[4-12--20]    +200: 1.3218 against 0.0349; +500: 0.3066 against 0.0463; +1000: 0.1716 against 0.0263
   test_tracking_basis[8-8--20]     +500: 1.9979 against 0.8014; +1000: 1.7214 against 0.3559; before: 0.1274 against 0.0067
   test_tracking_basis[12-8--20]    +500: 0.8709 against 0.6659; +1000: 0.9676 against 0.6966
   test_tracking_weak_terms[4-8]    500 to 600: 0.1764 against 0.0357; 1000 to 1200: 0.4366 against 0.0360
   test_tracking_weak_terms[4-12]   500 to 600: 0.0628 against 0.0357; 1000 to 1200: 0.2759 against 0.0360
   test_tracking_weak_terms[8-8]    500 to 600: 0.1658 against 0.0975; 1000 to 1200: 2.2488 against 0.8245
   test_tracking_port_levels[0]     150 to 300: 0.4004 against 0.0308
   test_tracking_port_levels[1]     150 to 300: 0.2945 against 0.0335
   test_tracking_port_levels[2]     150 to 300: 0.1806 against 0.0258
   test_tracking_port_levels[3]     150 to 300: 0.2936 against 0.0313

On the model of a2d3d0f all 30 pass, and the whole suite gives
"77 passed in 53.43s". The single-tone tests and the tone table are
unchanged, because from δ·I every diagonal of a tone's P stays above δ/2.

Study of the cap
----------------

``cap_study.py`` first checks that its variant H equals ``sicmodel.rls``
over 400 updates of two inputs. The figures are in "Choice of the cap" in
the RLS engine description. Lines from the output (variant/floating point):

.. code-block:: text

   the variant 'every row from delta / 2, a row 2^14 above the smallest (model)' equals sicmodel.rls over 400 updates of two inputs
   s= 4 delta=2^8  as above, cap raised to 2^(22 - s)                              0.0002/0.0002 0.0002/0.0002 0.0001/0.0002 0.0003/0.0002  pass  reloads 16
   case 1 at -20 dBFS, mean norm of w - w_true over updates 500 to 600 and 1,000 to 1,200,
   s= 4 delta=2^8  as above, rows at the cap from delta / 2 (c9ffd6d)              0.1764/0.0357 0.4366/0.0360  fail
   s= 4 delta=2^8  as above, cap raised to 2^(22 - s)                              0.0331/0.0357 0.0362/0.0360  pass
   s= 4 delta=2^8  every row from delta / 2, a row 2^14 above the smallest (model) 0.0359/0.0357 0.0368/0.0360  pass
   s= 8 delta=2^12 as above, cap raised to 2^(22 - s)                              q    9.940  diagonal 3.999985  eigenvalue    -491610.1  reloads 0
   s= 8 delta=2^12 every row from delta / 2, a row 2^14 above the smallest (model) q    0.928  diagonal 1.000000  eigenvalue          8.5  reloads 0

The raised cap G meets the tracking rule but reloads P in case 2 (16 and 20
times at s = 4) and leaves P indefinite under a tone. H meets the rule in
every case of the study, keeps P positive definite for the tone from δ·I,
and after a rich input scales every row equally until all diagonals pass
δ/2 (no update of that run held some rows and not others).

Limits
------

With the spread rule an unexcited row climbs to 2^14 above the smallest
diagonal instead of stopping at δ/2, so the precision table of "Limits"
moves a little and large δ reloads sooner:

.. list-table::
   :header-rows: 1

   * - Case
     - c9ffd6d (r28-limits)
     - a2d3d0f (r32-limits)
   * - Gaussian at -10 dBFS, s = 8, δ = 2^16, reloads in 400 updates
     - none
     - 2, the first at update 58
   * - same, δ = 2^18
     - 20
     - 17
   * - terms 0 to 3 only, s = 8, δ = 2^12, q in units of 2^-s
     - 6.46
     - 6.78
   * - same, δ = 2^16
     - reloading, 5 times
     - 16.3, 3 reloads

After the reload on a diagonal at or below zero (r33-limits)
-------------------------------------------------------------

Commit c3a931e reloads P when a diagonal is at or below zero. The new model
test ``test_negative_diagonal_reloads`` fails on the model of a2d3d0f and
passes after it, and the suite gives "78 passed in 54.70s". Run r33-limits
repeats ``limits_study.py`` on that model, with two tables added (a strong
PA with the basis gains at 0 and 3, and a 20 dB step of the level). At -10
dBFS and s = 8, δ = 2^16 now reloads 9 times in the first 400 updates (the
first at update 53) and δ = 2^18 23 times, because negative diagonals that
q did not show are now found. The precision and tone tables are unchanged.
The new tables are in "Limits" of the RLS engine description and in rows M2,
M3 and M5 of the design review.

What did not run
----------------

The study was not repeated at other spreads than 2^14 in the committed
script; a scratch run at 2^12 gave the same verdicts on every tracking and
tone case, and the port-level draws passed at both.
