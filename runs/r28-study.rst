Cap study and limits of the RLS engine (r28-study, r28-limits)
==============================================================

Runs r28-study and r28-limits are model studies behind "Choice of the cap"
and "Limits" in the RLS engine description. Both ran on the model of commit
73d1bb2, one Python process each on an otherwise busy machine. Only the model
was run.

Commands
--------

.. code-block:: sh

   cd model
   python3 cap_study.py                      # r28-study, 1 min 42 s
   python3 limits_study.py --release R14     # r28-limits, 71 s

R14 is the model folder of release 1.4, extracted with ``git archive a291608
model``. ``cap_study.py`` first runs the variant with the model's settings
beside ``sicmodel.rls`` for 400 updates of two inputs and stops unless P, w
and g agree exactly. With the cap of that variant moved back to δ, the check
stopped with "the study's variant of the model differs from sicmodel.rls".

Study of the cap
----------------

Variant A is release 1.4's cap, B a cap for each row at δ with the division
by λ in each entry, C as B with λ held in g, D and E as C with directional
forgetting with any or every row at the cap, and F, the model, as E with the
cap at δ/2. Lines from the output (figures are variant/floating point):

.. code-block:: text

   the variant 'as above, rows at the cap from delta / 2 (model)' equals sicmodel.rls over 400 updates of two inputs
   case 2, norm of w - w_true at +200/+500/+1000 updates and mean before the change,
   variant/floating point; pass: each at most 1.25 times floating point plus 0.002
   s= 8 delta=2^12 one cap for the matrix (release 1.4)             0.3216/0.2453 0.2027/0.0721 0.1220/0.0099 0.0002/0.0000  fail
   s= 8 delta=2^12 row cap, division by lambda in each entry        0.3119/0.2453 0.1700/0.0721 0.0783/0.0099 0.0001/0.0000  fail
   s= 8 delta=2^12 row cap, lambda held in g                        0.1872/0.2453 0.0446/0.0721 0.0036/0.0099 0.0002/0.0000  pass
   s= 8 delta=2^12 as above, forgetting with any row at the cap     0.1899/0.2453 0.0477/0.0721 0.0040/0.0099 0.0001/0.0000  pass
   s= 8 delta=2^12 as above, forgetting with every row at the cap   0.1879/0.2453 0.0545/0.0721 0.0097/0.0099 0.0001/0.0000  pass
   s= 8 delta=2^12 as above, rows at the cap from delta / 2 (model) 0.1756/0.2453 0.0385/0.0721 0.0037/0.0099 0.0002/0.0000  pass
   single tone at -20 dBFS over 3,000 updates: mean q over the last 100 in units of
   2^-s, largest diagonal in units of delta, smallest eigenvalue in LSB, reloads
   s= 8 delta=2^12 one cap for the matrix (release 1.4)             q    0.935  diagonal 1.002772  eigenvalue          8.6  reloads 0
   s= 8 delta=2^12 row cap, division by lambda in each entry        q    9.459  diagonal 1.000000  eigenvalue         -1.7  reloads 0
   s= 8 delta=2^12 row cap, lambda held in g                        q    8.580  diagonal 1.000000  eigenvalue       -512.4  reloads 0
   s= 8 delta=2^12 as above, forgetting with any row at the cap     q    7.704  diagonal 1.000000  eigenvalue    -135752.5  reloads 0
   s= 8 delta=2^12 as above, forgetting with every row at the cap   q   11.987  diagonal 1.000000  eigenvalue     -19022.2  reloads 0
   s= 8 delta=2^12 as above, rows at the cap from delta / 2 (model) q    0.928  diagonal 1.000000  eigenvalue          8.5  reloads 0
   s=10 delta=2^12 one cap for the matrix (release 1.4)             q    0.654  diagonal 1.000977  eigenvalue          1.3  reloads 0
   s=10 delta=2^12 row cap, division by lambda in each entry        q   11.974  diagonal 1.000000  eigenvalue       -247.3  reloads 0
   s=10 delta=2^12 row cap, lambda held in g                        q   11.760  diagonal 1.000000  eigenvalue         -4.2  reloads 0
   s=10 delta=2^12 as above, forgetting with any row at the cap     q   13.384  diagonal 1.000000  eigenvalue      -3801.6  reloads 0
   s=10 delta=2^12 as above, forgetting with every row at the cap   q   11.086  diagonal 1.000000  eigenvalue      -1845.7  reloads 0
   s=10 delta=2^12 as above, rows at the cap from delta / 2 (model) q    0.803  diagonal 1.000000  eigenvalue          1.7  reloads 0

Only B fails the tracking rule among the per-row variants, at δ = 2^12 and
s = 8, and A fails it at s = 4 and 8. Every per-row variant but F leaves P
indefinite for the tone at δ = 2^12, by up to 135,753 LSB, with no reload,
because q is formed only along u.

Limits
------

The output of ``limits_study.py`` is given in the RLS engine description
under "Limits". Beside it: δ = 2^16 at -10 dBFS no longer reloads in the first
400 updates (release 1.4: 8 times), the precision case with terms 4 to 11 at
zero reloads 5 times at δ = 2^16 and s = 8 (release 1.4: once), and a single
tone reloads 5 times in 10,000 updates at s = 12 and δ = 2^12 (release 1.4:
8 times) and never at s = 8 to 11 or at δ = 2^8.

Not run
-------

Neither study runs the RTL. The variants other than F exist only in the
study, and their figures do not describe any built design.
