RLS tracking against floating-point RLS (r28-model)
===================================================

Run r28-model holds the RLS engine of the model to a floating-point
exponentially weighted RLS fed the same quantised u and d. It was run on the
final model of release 1.5 and on the model of release 1.4 (commit a291608).
Only the model was run. The RTL, the testbench and the sign-off were not run.

Cause
-----

The model of release 1.4 decides one exponent cap for the whole covariance
P and at the cap skips the division by λ for the whole matrix. Basis terms
held at zero keep their rows at δ, so the cap is reached on nearly every
update and the excited directions are not weighted by λ = 1 - 2^-s. Tracking
after a change of the coefficients is then several times slower than that of
exponentially weighted RLS.

Change
------

The final model keeps the division by λ in a matrix scale g
(P = M·2^e_P / g, g ← λ·g). A row is at the cap when its diagonal divided by
λ would pass δ/2, and pass E scales an entry by λ, λ^(1/2) or 1 in stored
units as both, one or none of its rows are at the cap, so rows at the cap do
not grow. An update with every row at the cap scales nothing and keeps g,
and only there does the directional forgetting α = max(0, 1 - 2^-s/q) act.
That update is exactly the at-cap update of release 1.4. Every completed
update takes 238 cycles.

Tests
-----

``model/tests/test_tracking.py`` runs the model and the floating-point RLS
for 3,000 updates and changes the true coefficients after 1,500. A figure
of the model must be at most 1.25 times the floating-point figure plus
0.002, at +200, +500 and +1,000 updates after the change and for the mean
over the 100 updates before it. ``test_tracking_gaussian`` drives terms 0 to
7 with complex Gaussian u at 0.3 rms and holds terms 8 to 11 at zero
(seed 1, figure: norm of w - w_true). ``test_tracking_basis`` forms u with the
basis generator from a complex Gaussian transmit input (g3 = g5 = 3, s = 8,
δ = 2^12, seed 5). At -20 and -30 dBFS its figure is the rms residual
sqrt((w - w_true)ᴴ R (w - w_true)), because the fifth-order terms cannot be
observed there and their error is set by δ in both implementations.
``test_single_tone_windup_bounded`` runs a tone at -20 dBFS for 3,000
updates and requires after every update that the largest diagonal of P is
at most δ plus one LSB, that P is Hermitian and that the update completed
(a reload is allowed at s = 12 and δ = 2^12 only).

In ``model/tests/test_rls.py`` the initial state has e_P one below the cap
exponent and g = 1/2, and the state kept by a frozen, skipped or abandoned
update includes g. The weak-input test bounds the largest diagonal of P at
δ·(1 + 2^-16). The single-tone tests take q as uᴴ·M·u divided by g before
the update and require at least one row at the cap.
``test_directional_forgetting_single_tone`` passes again, with q at 1.02
times 2^-s (s = 8, δ = 2^8, last 50 of 2,500 updates), and
``test_single_tone_limit_at_long_memory`` passes with 3.58 against its
limit of 64. Over the last 50 of 3,000 updates at δ = 2^8 the same tone
gives 1.02 at s = 8, 1.01 at s = 10 and 2.08 at s = 11.

Commands
--------

::

   make model-test
   cd model && python3 -m pytest -q tests/test_tracking.py
   cd model && python3 tone_table.py

The figures of the tables below were printed by a scratch script in the
build folder that calls ``track``, ``figures`` and ``residual_figures`` of
``test_tracking.py`` with the seeds of the tests and reads the row mask of
every update result. Release 1.4 was run from an extract::

   git archive a291608 model | tar -x -C build/h-model2/r14
   cp model/tests/test_tracking.py model/tests/test_rls.py build/h-model2/r14/model/tests/
   cd build/h-model2/r14/model && python3 -m pytest -q tests/test_tracking.py tests/test_rls.py -rf

``make model-test`` passed with 60 tests in 29.9 s (27.2 s in a second
run). ``test_tracking.py`` alone takes 17.6 s and ``tone_table.py`` 13.4 s.

Release 1.4
-----------

With both new test files in the extract nothing runs, because the new
``test_rls.py`` imports ``G_ONE_HALF``, which release 1.4 does not have::

   E   ImportError: cannot import name 'G_ONE_HALF' from 'sicmodel.rls'
   2 errors in 0.28s

``test_tracking.py`` was therefore run with release 1.4's own
``test_rls.py``, which holds the same link and basis helpers::

   FAILED tests/test_tracking.py::test_tracking_gaussian[4-8] - AssertionError: +200: 0.2136 against 0.0002; +500: 0.0469 against 0.0002; +1000: 0.0049 against 0.0002
   FAILED tests/test_tracking.py::test_tracking_gaussian[4-12] - AssertionError: +200: 0.1627 against 0.0002; +500: 0.0298 against 0.0002; +1000: 0.0029 against 0.0002
   FAILED tests/test_tracking.py::test_tracking_gaussian[8-8] - AssertionError: +200: 0.4828 against 0.2848; +500: 0.3250 against 0.0880; +1000: 0.1794 against 0.0128
   FAILED tests/test_tracking.py::test_tracking_gaussian[8-12] - AssertionError: +500: 0.1126 against 0.0880; +1000: 0.0248 against 0.0128
   FAILED tests/test_tracking.py::test_tracking_basis[-30-residual] - AssertionError: +200: 0.0117 against 0.0065; +500: 0.0086 against 0.0020; +1000: 0.0055 against 0.0004
   FAILED tests/test_tracking.py::test_single_tone_windup_bounded[8-8] - AssertionError: update 13, row 1: 256.7278 against 256
   FAILED tests/test_tracking.py::test_single_tone_windup_bounded[8-12] - AssertionError: update 13, row 1: 4107.3535 against 4096
   FAILED tests/test_tracking.py::test_single_tone_windup_bounded[12-8] - AssertionError: update 198, row 1: 256.0598 against 256
   FAILED tests/test_tracking.py::test_single_tone_windup_bounded[12-12] - AssertionError: update 198, row 1: 4096.1562 against 4096
   9 failed, 4 passed in 13.05s

In a second copy the new ``test_rls.py`` was given its own
``G_ONE_HALF = 1 << 23``. Its five tests that read g
(``test_zero_input_then_convergence``, both single-tone tests,
``test_indefinite_p_reloads_and_keeps_w`` and
``test_skip_freeze_and_invalid_observation``) fail with
``AttributeError: 'RlsEngine' object has no attribute 'g_m'``, and the other
six pass, the weak-input bound among them. These failures come from the
interface, not from the arithmetic.

Results
-------

Every cell gives the floating-point figure, then the final model, then
release 1.4. The Gaussian case, norm of w - w_true:

.. list-table::
   :header-rows: 1

   * - s
     - δ
     - +200
     - +500
     - +1,000
     - before the change
     - release 1.4
   * - 4
     - 2^8
     - 0.0002 / 0.0002 / 0.2136
     - 0.0002 / 0.0002 / 0.0469
     - 0.0002 / 0.0002 / 0.0049
     - 0.0002 / 0.0002 / 0.0002
     - fails
   * - 4
     - 2^12
     - 0.0002 / 0.0002 / 0.1627
     - 0.0002 / 0.0003 / 0.0298
     - 0.0002 / 0.0002 / 0.0029
     - 0.0002 / 0.0002 / 0.0001
     - fails
   * - 8
     - 2^8
     - 0.2848 / 0.2811 / 0.4828
     - 0.0880 / 0.0863 / 0.3250
     - 0.0128 / 0.0122 / 0.1794
     - 0.0000 / 0.0003 / 0.0003
     - fails
   * - 8
     - 2^12
     - 0.2848 / 0.1966 / 0.3030
     - 0.0880 / 0.0345 / 0.1126
     - 0.0128 / 0.0024 / 0.0248
     - 0.0000 / 0.0002 / 0.0002
     - fails
   * - 12
     - 2^8
     - 0.5418 / 0.5037 / 0.5058
     - 0.4386 / 0.3580 / 0.3638
     - 0.3298 / 0.2089 / 0.2226
     - 0.0000 / 0.0003 / 0.0003
     - passes
   * - 12
     - 2^12
     - 0.5418 / 0.3249 / 0.3300
     - 0.4386 / 0.1427 / 0.1332
     - 0.3298 / 0.0457 / 0.0323
     - 0.0000 / 0.0002 / 0.0002
     - passes

Rows 8 to 11 are at the cap in every update of both models. In the final
model every row is at the cap only in the first two or three updates after
the initialisation, so the directional forgetting acts nowhere else.

The basis case at s = 8 and δ = 2^12. The column of updates at the cap gives
the number of the 3,000 updates with some row at the cap and with every row
at the cap in the final model, then the updates at the cap of release 1.4:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - +200
     - +500
     - +1,000
     - before the change
     - updates at the cap
     - release 1.4
   * - -10 dBFS
     - norm
     - 0.3902 / 0.3903 / 0.3902
     - 0.0971 / 0.0971 / 0.0972
     - 0.0153 / 0.0152 / 0.0151
     - 0.0002 / 0.0005 / 0.0004
     - 11 / 1 / 2
     - passes
   * - -20 dBFS
     - residual
     - 0.0217 / 0.0218 / 0.0221
     - 0.0066 / 0.0067 / 0.0068
     - 0.0015 / 0.0015 / 0.0014
     - 0.0000 / 0.0000 / 0.0000
     - 708 / 1 / 27
     - passes
   * - -30 dBFS
     - residual
     - 0.0065 / 0.0060 / 0.0117
     - 0.0020 / 0.0019 / 0.0086
     - 0.0004 / 0.0009 / 0.0055
     - 0.0000 / 0.0000 / 0.0001
     - 3,000 / 1 / 2,999
     - fails

The final model passes every case, and every update of these runs
completed. Seeds 2, 3 and 4 give the same outcome for both models in both
cases.

At -30 dBFS the final model leaves 2.2 times the floating-point residual at
+1,000 updates (0.0009 against 0.0004) and passes through the 0.002
allowance. The third-order rows are at the cap in 2,719 to 2,753 of the
3,000 updates there, while the diagonal of the floating-point P grows to 35
to 82 times δ on those rows and to 6,600 to 45,000 times δ on the
fifth-order rows, so the gap comes from the cap. The figure before the
change is 0.0001 to 0.0005 for both models against at most 0.0002 in
floating point, so that check bites only through the allowance.

Single tone
-----------

With the tone at -20 dBFS for 3,000 updates the final model completes every
update apart from the reloads below, and P stays Hermitian. Every row is at
the cap from the first update on, so nothing is scaled and the largest
diagonal is reached after the first update. Release 1.4 held P below the
next exponent, not below δ:

.. list-table::
   :header-rows: 1

   * - s
     - δ
     - largest diagonal / δ, final model
     - reloads, final model
     - largest diagonal / δ, release 1.4
     - reloads, release 1.4
   * - 8
     - 2^8
     - 0.953894
     - none
     - 1.002843
     - none
   * - 8
     - 2^12
     - 0.953103
     - none
     - 1.002772
     - none
   * - 12
     - 2^8
     - 0.953894
     - none
     - 1.000234
     - none
   * - 12
     - 2^12
     - 0.953103 (exactly 1 at each reload)
     - 2, at updates 904 and 1,542
     - 1.000244
     - 2, the first at update 667

``model/tone_table.py`` gives the mean q over the last 100 of the 3,000
updates, in units of 2^-s. Every row is at the cap in every one of those
updates, in every cell (12.0 of 12).

.. list-table::
   :header-rows: 1

   * - s
     - δ = 2^4
     - δ = 2^8
     - δ = 2^12
   * - 8
     - 1.10
     - 1.02
     - 0.93
   * - 10
     - 1.66
     - 1.01
     - 0.80
   * - 11
     - 2.42
     - 2.07
     - 0.50
   * - 12
     - 3.95
     - 3.59
     - 11.47, with 2 reloads

The same measure on release 1.4 reproduces the table under "Limits" in the
RLS engine description (1.19, 1.03 and 0.94 at s = 8 up to 9.38 with two
reloads at s = 12 and δ = 2^12). Over 10,000 updates of the tone the final
model reloads only at s = 12 and δ = 2^12, 5 times from update 904 on,
against 8 times from update 667 for release 1.4 (run r28-limits).

Weak input
----------

With a complex Gaussian input at -60 dBFS, s = 4 and δ = 2^12 every row is
at the cap in every one of 30,000 updates, so nothing is scaled. Every
diagonal stays exactly at δ for the first 3,000 updates, and none passes δ
in 30,000 (the gain step takes some of them down by up to 0.17%). A row held at the cap while others are
below it follows the rounding of its own scaling by λ and that of g. In the
Gaussian case rows 8 to 11 move from 3 LSB below δ to 27 LSB above it at
s = 4, at most 6.9·10^-6 of δ, which the weak-input bound of 2^-16 would
also cover.

Not run
-------

The RTL, the testbench and the sign-off were not run here, and the case
files were not regenerated.
