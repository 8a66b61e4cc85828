RLS engine
==========

The RLS engine (``sic_rls``) fits the twelve PA model coefficients w to the
observation path by exponentially weighted recursive least squares. It runs
one update for every 16 windows. Each update reads the inverse covariance P
(pass A), computes the gain, and reads and writes P once more (pass E), so an
update takes 238 ``clk`` cycles and always ends before the next capture,
256 cycles later.

The engine contains five units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - sequencer
     - ``sic_rls_seq``
     - cycle counter, mode, every strobe of the schedule, freeze sample,
       restart, clock-gate enables, status pulses
   * - P-unit, one per bank
     - ``sic_rls_punit``
     - one complex 24x18 multiplier (``sic_cmul24x18``, four ``sic_mul24x18``), bank port,
       shift on read, the rows of A as a shift chain and the unit's own
       rows of k as a chain
   * - scalar unit
     - ``sic_rls_scalar``
     - one complex 24x18 multiplier, the basis ring (loaded at capture and
       turned by one term every cycle), π as one chain per bank, uᴴu, wᴴu,
       q, γ, α, e, w and the exponent state
   * - divider
     - ``sic_rls_div``
     - serial reciprocal, one quotient bit a cycle
   * - covariance banks
     - ``sic_rf_128x64`` (``u_cov0``, ``u_cov1``)
     - instantiated in ``sic`` and connected by ports

Number formats
--------------

Every narrowing rounds half to even. Saturation is symmetric, to
±(2^(b-1) - 1), for P, π, k and e, so that their negation and every product
with them fits. The reference model ``sicmodel.rls`` defines each step
exactly and is bit-exact with the RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Stored as
     - Value
   * - u_j (basis term j = 4·order index + delay)
     - 18-bit signed, I and Q
     - U / 2^17
   * - P_ij
     - 24-bit signed mantissa M, I and Q, one exponent e_P for the matrix
     - M · 2^e_P / g
   * - matrix scale g
     - 24-bit mantissa g_m in [2^23, 2^24)
     - g_m / 2^24
   * - pending shift
     - ``lz``, signed, -1 to 22
     - applied to M when pass A and pass E read it
   * - π_i
     - 24-bit signed, one block exponent e_π
     - π · 2^e_π
   * - q, γ
     - 24-bit mantissa in [2^23, 2^24) and exponent
     - m · 2^e
   * - L = λ·g
     - 24-bit mantissa in [2^23, 2^24), exponent -24 or -25
     - m · 2^e
   * - r = 1/γ, c
     - 17-bit mantissa in [2^16, 2^17) and exponent (c may be 0)
     - m · 2^e
   * - t = g·2^-s / q
     - 19-bit quotient in (2^16, 2^18]
     - see below
   * - α
     - 19-bit unsigned, 18 fraction bits
     - a / 2^18
   * - k_i (pass E gain)
     - 18-bit signed, exponent e_k = e_π + e_c + 23
     - k · 2^e_k
   * - e
     - 18-bit signed (Q2.16)
     - E / 2^16
   * - w_j
     - 18-bit signed (Q3.15)
     - W / 2^15

The mantissa of P keeps one guard bit. After pass E the largest written part
lies below 2^22 in normal operation. P is initialised to M_ii = 2^21,
g_m = 2^23 and e_P = e_cap - 1, with e_cap = δ_exp - 21, where δ_exp is the
value of ``RLS_DELTA`` latched when the initialisation pass starts, so P
starts at δ·I. The exponent seen by an update is e_A = e_P - lz. δ_exp runs
from 0 to 63, so e_cap lies between -21 and 42, and every exponent is held in
12 bits.

The scale g carries the division by λ. Exponentially weighted RLS divides
all of P by λ at every update. Here g is multiplied by λ instead, and an
entry whose rows are below the cap keeps its stored value apart from the
gain step. Rows at the cap are multiplied by λ in stored units, which leaves
their true value unchanged.

Update arithmetic
-----------------

The update uses the settings copied at capture: s (clamped to 4..12, so
λ = 1 - 2^-s), the threshold and ``obs_delay`` (clamped to 240). The steps
below are exact integer operations unless a rounding is stated. rne(x, n) is
x / 2^n rounded half to even, and an exact left shift for n ≤ 0.

Threshold
  uu = Σ \|u_j\|^2 exactly. The update is skipped when ⌊uu / 2^18⌋ is below
  ``RLS_THRESH``.

Scale
  l = g_m · (2^s - 1) exactly. If rne(l, s) ≥ 2^23, L = (rne(l, s), -24) and
  the scale is not renormalised. Otherwise L = (rne(l, s - 1), -25) and the
  scale is renormalised at the end of the update.

Pass A
  P'_ij = M_ij · 2^lz for lz ≥ 0, else rne(M_ij, 1). A_i = Σ_j P'_ij u_j
  (exact, 48 bits). With p the bit length of the largest magnitude of the
  parts Re A_i and Im A_i, sp = p - 23 and π_i = sat24(rne(A_i, sp)), e_π = e_A - 17 + sp.
  The scalar unit forms y = wᴴu = Σ conj(w_j) u_j exactly at the same time.

Rows at the cap
  With D_i = Re P'_ii and n_c = e_A - e_cap - 20 - e_L, every row is at the
  cap when n_c ≥ 1 and D_i > ⌊L_m / 2^n_c⌋ for all twelve rows, that is
  when every diagonal divided by λ would pass δ/2. Otherwise row i is at the
  cap when ⌊D_i / 2^14⌋ > D_min, where D_min is the smallest of the twelve
  D_i. A row stays below the cap up to D_i = 2^14·D_min + 2^14 - 1. The
  decision is made once per update from the values that pass A reads, and
  holds for the whole of pass E. D_min ≤ 0 reloads P (see q and γ).

q and γ
  Q = Σ_i Re(conj(u_i) π_i) exactly, so q = Q · 2^(e_π - 17) in stored
  units. If Q ≤ 0 or D_min ≤ 0, P is not positive definite, so the update is
  abandoned and P is reloaded (see below). Q
  is rounded to a 24-bit mantissa, and γ = L + q is the correctly rounded
  24-bit sum of the two floats.

Reciprocals
  r = 1/γ has the mantissa rne(2^40 / m), renormalised to 2^16 with the
  exponent raised by one when it reaches 2^17, and the exponent -40 - e.
  t = rne(g_m · 2^17 / q_m) is not renormalised.

Directional forgetting
  In an update in which every row is at the cap, n = s + 23 + e_q, clamped
  to -2..19, a = min(2^18, rne(t, n)) and α = 2^18 - a, which is
  α = max(0, 1 - 2^-s/q) with 18 fraction bits, q taken in true units. In
  every other update α = 2^18. The product r_m · α is rounded to a 17-bit
  mantissa c_m with e_c = e_r - 18 + shift, renormalised to 2^16 with the
  exponent raised by one when the rounding reaches 2^17. So c = r when
  α = 2^18, and c = 0 when α = 0.

Gain
  k_i = sat18(rne(π_i · c_m, 23)).

Pass E
  For each i ≤ j, T_ij = k_i · conj(π_j) exactly. With
  n_T = e_A - (e_k + e_π) clamped to 16..44, X_ij = P'_ij - rne(T_ij, n_T).
  Then Y_ij = X_ij - rne(X_ij · z, n_z), where z depends on how many of rows
  i and j are at the cap. With every row at the cap, z = 0 for every entry.

  .. list-table::
     :header-rows: 1

     * - Rows at the cap
       - z / 2^n_z
       - Y_ij
     * - none
       - 0
       - X_ij
     * - one
       - (2^(2s+3) + 2^(s+1) + 1) / 2^(3s+4)
       - X_ij · λ^(1/2), to three terms of its series
     * - both
       - 1 / 2^s
       - X_ij · λ

  The three terms of the series for λ^(1/2) leave Y_ij too large by 5·2^-4s/128
  of itself, 2^-20.7 at s = 4 and under 2^-24 from s = 5. Y_ij is saturated
  to 24 bits, the imaginary part of Y_ii is set to zero, Y_ij is written to
  (i,j) and conj(Y_ij) to (j,i).

End of the update
  e_P = e_A + 1 if the scale is renormalised, else e_A, and g_m = L_m. With
  every row at the cap, e_P = e_A and g_m is kept. lz = 22 - bit length of
  the largest written part.

Coefficients
  e = sat18(rne(d · 2^17 - y, 16)) with d the observation sample (Q1.15).
  ρ = rne(conj(e) · r_m, 17), so the gain of the coefficient step is r, not
  c. For each j, Δ_j = sat20(rne(π_j · ρ, n_w)) with n_w = -(e_π + e_r + 16)
  clamped to -20..44, and w_j = sat18(w_j + Δ_j). This is w ← w + k e* with
  k = Pu/γ.

In true units the update is P ← F (P - α' k πᴴ) F with F diagonal,
F_ii = λ^(-1/2) for a row below the cap and 1 for a row at the cap, and
α' = α / 2^18. F is a congruence, so P stays positive definite in exact
arithmetic. Rows below the cap are those within a factor of 2^14 of the
smallest diagonal. Among them the update is exponentially weighted RLS with
the factor λ, whatever the rows at the cap do, so a weakly excited term
keeps the diagonal of about 1/(2^s·\|u_j\|²) that exponential weighting gives
it as long as that lies within 2^14 of the best-excited term's. A term that
loses its excitation climbs to 2^14 above the smallest diagonal and stops
there, while a term that was never excited keeps its diagonal at δ, which
can lie further above the smallest. Nothing grows once every diagonal has
passed δ/2·λ, so no diagonal passes 2^13·δ/λ², apart from the rounding of
its own scaling. With every row at the cap, F = I and nothing is rounded
beyond the gain step, and the directional forgetting of α never takes the
gain step below the one that leaves q at 2^-s along a repeated direction,
as a single tone needs. It does not raise a q that rounding has already
taken below 2^-s. That update is the at-cap update of release 1.4.

P stays exactly Hermitian, because every off-diagonal value is computed once
and written twice, the rounding is symmetric in sign and the diagonal is
real.

Choice of the cap
-----------------

Exponentially weighted RLS lets the diagonal of a term with no excitation
grow by 1/λ at every update, so P needs a bound. The bound must not act on a
term that is only weakly excited. There exponential weighting holds the
diagonal near 1/(2^s·\|u_j\|²), which at -20 dBFS and s = 4 lies about 2^16
above the linear terms' diagonals for the fifth-order terms.

Release 1.4 decided one cap for the whole matrix from its largest entry, so
a term held at zero put nearly every update at the cap, where nothing was
divided by λ and the excited directions lost their weighting. A cap for each
row at δ/2, not divided by λ (commit c9ffd6d), restored the weighting of the
excited block but held every weakly excited row at δ/2, a regulariser of
2/δ that exponential weighting never removes. Raising that cap to a fixed
level far above δ, such as 2^(22 - s), lets a term held at zero climb so far
above the excited block that the shared exponent leaves the block a few bits
and P is found indefinite. The same raised cap has the rows of a single tone
climb from δ to the cap at slightly different rates and hover there, and the
unequal scaling grows a negative eigenvalue in a direction the tone does not
excite, where nothing detects it.

The chosen rule ties the cap of a row to the smallest diagonal instead of to
δ. A row is held when its diagonal lies 2^14 or more above the smallest, so a
term held at zero costs the shared exponent at most 14 bits, while weakly
excited terms below that spread keep exact exponential weighting. δ/2 is kept
only for the case in which every diagonal passes it. Those updates scale
nothing, as release 1.4's at-cap update did, which bounds P when every
direction loses its excitation and keeps a single tone started from δ·I at
release 1.4's behaviour.

The study ``model/cap_study.py`` (run r32-study) runs variants of the engine
that differ from the model only in the cap, in where the division by λ is
held and in when the directional forgetting acts. Every other step is the
model's arithmetic, and the variant with the model's settings is checked to
give the model's P and w exactly. Each variant and a floating-point
exponentially weighted RLS get the same quantised data. In case 2, terms 0 to
7 are complex Gaussian at 0.3 rms, terms 8 to 11 are zero, the true
coefficients change after 1,500 updates and the noise is 10^-4. Case 1 is a
complex Gaussian transmit input at -20 dBFS through the basis generator
(g3 = g5 = 3), with the true coefficients changed after 600 updates. The
variants are:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cap
   * - A
     - one cap for the matrix (release 1.4)
   * - B
     - a cap for each row at δ, the division by λ in each entry
   * - C
     - as B, λ held in g
   * - D
     - as C, directional forgetting with any row at the cap
   * - E
     - as C, directional forgetting and no scaling with every row at the cap
   * - F
     - as E, the cap of each row at δ/2 (commit c9ffd6d)
   * - G
     - as F, the cap of each row raised to at least 2^(22 - s)
   * - H
     - every row from δ/2, otherwise a row 2^14 above the smallest diagonal
       (chosen)

.. list-table:: Tracking, norm of w - w_true at s = 8 (the floating-point figure in the first row)
   :header-rows: 1

   * - Variant
     - Case 2, δ = 2^8, +1,000
     - Case 2, δ = 2^12, +1,000
     - Case 1, δ = 2^8, updates 1,000 to 1,200
   * - floating point
     - 0.0099
     - 0.0099
     - 0.82
   * - A
     - 0.147
     - 0.122
     - 1.06
   * - B
     - 0.0048
     - 0.078
     - 2.76
   * - C
     - 0.0094
     - 0.0036
     - 2.76
   * - D
     - 0.0060
     - 0.0040
     - 2.65
   * - E
     - 0.0093
     - 0.0097
     - 2.77
   * - F
     - 0.0095
     - 0.0037
     - 2.25
   * - G
     - 0.0003, 1 reload
     - 0.0003, 3 reloads
     - 0.82
   * - H
     - 0.0070
     - 0.0045
     - 0.82

At s = 4 case 1 separates the variants further. Over updates 1,000 to 1,200
the floating-point RLS has 0.036 at δ = 2^8 and 2^12, F has 0.437 and 0.276,
and H has 0.037 and 0.036. G reloads P 16 and 20 times in case 2 at s = 4,
where the excited block lies furthest below the raised cap.

.. list-table:: Single tone at -20 dBFS, s = 8: mean q of the last 100 of 3,000 updates in units of 2^-s, and the smallest eigenvalue of P over the run in LSB of δ·2^-21
   :header-rows: 1

   * - Variant
     - q, δ = 2^4
     - q, δ = 2^8
     - q, δ = 2^12
     - Smallest eigenvalue, δ = 2^12
   * - A
     - 1.19
     - 1.03
     - 0.94
     - 8.6
   * - B
     - 0.044
     - 1.86
     - 9.46
     - -1.7
   * - C
     - 0.026
     - 1.90
     - 8.58
     - -512
   * - D
     - 1.02
     - 6.04
     - 7.70
     - -135,753
   * - E
     - 1.02
     - 5.95
     - 11.99
     - -19,022
   * - F
     - 1.10
     - 1.02
     - 0.93
     - 8.5
   * - G
     - 13.2
     - 10.4
     - 9.94
     - -491,610
   * - H
     - 1.10
     - 1.02
     - 0.93
     - 8.5

From δ·I every diagonal of a tone's P lies above δ/2, so H runs the tone as F
and release 1.4 do. After 1,500 updates of case 1 at -10 dBFS the rows start
far below δ/2. The same tone then raises them together, the spread rule holds
none, and they are scaled equally until every diagonal passes δ/2, so no
negative eigenvalue grows. At s = 8 the largest diagonal stays below 2.22·δ and q
settles at 1.08 (δ = 2^8) and 2.43 (δ = 2^12) in units of 2^-s, against 5.82
and 12.0 for F.

Memory layout
-------------

Row i of P is held in bank i mod 2 (``u_cov0`` for even rows, ``u_cov1`` for
odd rows) at word 12 · ⌊i/2⌋ + j, 72 words a bank. A word holds Re M in
bits [23:0] and Im M in bits [47:24]. Bits [63:48] are written as zero and
the write mask is all ones. The read data is registered in the P-unit before
any arithmetic.

Pass E issues 72 slots. Every slot writes one word to each bank, and no word
is read after it has been written in the same pass.

.. list-table::
   :header-rows: 1

   * - Slots
     - Products
     - Bank 0 writes
     - Bank 1 writes
   * - 0 to 29
     - each P-unit, every second slot, one pair a < b of its own rows
       (i = 2a + bank, j = 2b + bank)
     - (i,j), then conj to (j,i)
     - (i,j), then conj to (j,i)
   * - 30 to 35
     - each P-unit, its own diagonal (2a + bank, 2a + bank)
     - (i,i)
     - (i,i)
   * - 36 to 71
     - one pair (2a, 2b + 1) per slot, a outer; P-unit 0 when 2a < 2b + 1,
       else P-unit 1 with (2b + 1, 2a)
     - (2a, 2b + 1)
     - conj to (2b + 1, 2a)

Pipeline
--------

Each ``sic_mul24x18`` registers its own operands, the 18-bit operand as its
nine radix-4 Booth digits, so the operand selects of the P-units and the
scalar unit feed the multipliers directly. The Booth tree is 46 bits wide and
leaves a carry-save pair after the first stage. ``sic_cmul24x18`` reduces the
four pairs of a complex product to one pair for each part in its second stage
and adds that pair in its third. Every sum of the update fits in 46 bits, so
the pass A rows, q, uᴴu and wᴴu take the pair directly, keep their running
sums in carry-save form and add them up once, after the last product. The
gains, the pass E products and the scalar products (c, ρ and the coefficient
steps) take the added product. wᴴu is kept negated, so that e only adds d to
the upper bits of the sum. The exponent of γ is formed one cycle after its
mantissa, and the divider takes the exponent of its operand one cycle after
the start.

The P-units need conj(π) for q and pass E. Rather than negate π, they
exchange the two parts of the other operand. The imaginary part of π·(Im u +
j Re u) is Re(conj(u)·π), which q accumulates, and π·(Im k + j Re k) is
k·conj(π) with its parts exchanged.

The sequencer presents each pass E slot one cycle before it is issued. Each
P-unit registers the decode of the slot and one-hot picks of its π and k
operands, so no operand select waits for a counter in the cycle of the issue.
The gain pass moves its π pick down the chain by a shift. The basis entry of q
and the π entry of the coefficient steps are picked the same way, from one-hot
copies that the sequencer registers from the next count, one for each part of
each multiplier operand that they steer (two in each P-unit, two in the scalar
unit).

Each P-unit keeps the diagonal values of its own rows as pass A reads them,
with their running minimum, and compares them with the threshold
⌊L_m / 2^n_c⌋ once that is formed, well before pass E. The units exchange
their minima, so each forms D_min, its six row flags and, in unit 0, the
flag of a diagonal at or below zero that joins the check of q in cycle 97.
The two units then exchange their six flags and whether all six lie above
the threshold. The λ steps of pass E
take their shifts as one-hot picks, registered for each slot from the slot's
two flags and s as the slot enters the pipeline, so that the adders see only
flop outputs. Each P-unit also rounds the negated imaginary part
of its result beside the result, so the conjugate written to (j,i), in its own
bank or in the other, needs no negation. The normaliser shift reaches each part
of each P-unit from a register of its own.

γ = L + q is added in floating point, with the exponent of L at -24 or
-25. Both roundings of q, with and without
the carry out of the mantissa, have their exponent formed beside the rounding,
and from each the order of the two operands and the alignment shift, held at
27, are prepared one cycle ahead; the rounding stage then only picks one pair,
which it registers twice, one copy for the greater operand and the shifter and
one for the lesser operand and the sticky bit.

The product r·α is m + n - 1 or m + n bits long, where m and n are the bit
lengths of r and α. The scalar unit therefore prepares the normalising shift
of c from the two lengths while the product is in the multiplier, and tests
bit m + n - 1 of the product when it arrives.

Schedule
--------

Cycle 0 is the capture, the ``frame_start`` of a window whose index is 3
modulo 16. u is taken from the basis output at the end of cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
     - Unit
   * - 1 to 12, decision in 18
     - uᴴu and threshold
     - scalar unit
   * - 1 to 72 (reads), 80 (last row)
     - pass A, 72 words a bank
     - P-units
   * - 15 to 26
     - y = wᴴu
     - scalar unit
   * - 81 to 91
     - block exponent, π normalised and exchanged
     - P-units, scalar unit
   * - 85 to 95, decision in 97
     - q, indefinite check
     - P-units, scalar unit
   * - 99 to 119
     - t = g·2^-s / q
     - divider
   * - 119 to 139
     - r = 1/γ
     - divider
   * - 139 to 145
     - α, c = r·α
     - scalar unit
   * - 145 to 154
     - k, six rows a unit
     - P-units
   * - 136, data in 139, decision in 140
     - observation read of d
     - sequencer, scalar unit
   * - 141 to 166
     - e, ρ, coefficient steps
     - scalar unit
   * - 155 to 238
     - pass E, 72 slots, writes from slot + 12
     - P-units

Pass E starts after the decision on d, so an invalid d abandons the update
before any write. The update takes 238 cycles from the capture to the last
pass E write, against the bound of 256. The next capture comes 256 cycles
after the last, so the margin is 18 cycles, and pass A of the next update
never meets a write of pass E.

Observation read
----------------

``rd_req`` is high for one cycle, in frame cycle 8 of window f + 12 (cycle
136), with ``rd_window`` = (f + 8 - ``obs_delay``) mod 256, where f + 4 is the
index of the capture window. ``rd_valid``, ``rd_i`` and ``rd_q`` are taken in
the third cycle after ``rd_req`` (cycle 139). The observation buffer must not
write its ring in frame cycle 8. With ``obs_delay`` = 0 the entry of window
f + 8 was written during window f + 9, three windows before the read.

Freeze, settings and restart
----------------------------

``adapt_en`` is sampled once, in cycle -1 (frame cycle 15 of the window
before the capture), by a flop outside the gated logic. That one sample opens
the engine's clock gates for the capture and decides whether the update runs.
A cleared sample skips the capture with the engine gated. s, the threshold
and ``obs_delay`` are copied at the end of cycle 0 and hold until the update
ends, so a write to them acts from the next capture.

A ``restart`` pulse in cycle c is taken at the end of cycle c + 1. The take
abandons a running update (no further P or w write), latches ``RLS_DELTA``,
sets e_P = e_cap - 1, g_m = 2^23 and lz = 0, clears w at the end of cycle c + 2 and starts the
initialisation pass, which writes δ·I to both banks in cycles c + 3 to
c + 74 (one word a bank a cycle). A restart taken in the same cycle as a skip,
reload or the last write of an update wins, and the update counts as
abandoned. A restart taken at the end of cycle 97 suppresses the reload and
does not set ``STATUS.rls_reload``. One taken at the end of cycle 98, the
cycle of the ``reload`` pulse, leaves ``rls_reload`` set, and its own
initialisation pass replaces the reload's.
A capture is skipped while the pass runs or a restart is pending,
so a restart in cycles 183 to 255 after a capture costs the next update. The
restart opens the clock gates while adaptation is frozen. The core reset acts
as a restart pulse in its last cycle, so it needs at least two cycles.

The threshold keeps P unchanged while the transmit input is zero. With
``RLS_THRESH`` = 0 a zero input reaches the indefinite check (q = 0) and
reloads P at every capture.

Reload
------

If Q ≤ 0 or D_min ≤ 0 in cycle 97 the update is abandoned, ``reload`` pulses and the
initialisation pass runs with the latched δ, keeping w. As for a restart,
e_P = e_cap - 1, g_m = 2^23 and lz = 0. Its writes land in
cycles 99 to 170.
The next capture finds the engine idle.

Status
------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``busy``
     - an update, the initialisation pass or a pending restart
   * - ``update_done``
     - one cycle, the cycle after the last write of pass E (239)
   * - ``update_skip``
     - one cycle, in cycle 1 (frozen, or engine busy), 19 (threshold), 98
       (reload), 141 (invalid d), or c + 2 for a restart that abandons an
       update
   * - ``reload``
     - one cycle, in cycle 98
   * - ``update_cycles_max``
     - largest cycle count of a completed update since the core reset
   * - ``w_next_i``, ``w_next_q``
     - the coefficient registers, term j in bits [18j+17:18j]; the last
       coefficient step lands in cycle 166
   * - ``w_load``
     - one cycle at every capture window's ``frame_start``, whether or not
       the engine runs

Clock gating
------------

The sequencer's state, the scalar unit and each P-unit have their own
``sic_clkgate``, enabled from a flop one cycle ahead. The enable covers every
update and initialisation cycle and one cycle after it, so the write enables
return low. Inside these, every register group that loads in only part of an
update has a gate of its own: in each P-unit the rows of A, the gain rows,
the pass A accumulators and the pass E result word, and in the scalar unit π,
uᴴu, the PA accumulation and each coefficient term. The enables of these
group gates are flop outputs or a small function of flop outputs, not
registered one cycle ahead. The divider has a gate of its own that is open for cycles 98 to
139. The bank enables stay low while the engine is idle.

Limits
------

The shared exponent gives P about 22 bits of dynamic range between its
largest entry and its smallest eigenvalue. The figures below are made by
``model/limits_study.py`` (run r33-limits) with the complex Gaussian and
single-tone inputs of the model tests: the basis generator's gains g3 = g5 =
g, and the tone at 0.37 rad a sample.

When δ·uᴴu is large, the first updates after an initialisation exhaust the
range and P is found indefinite. The reload recovers, but convergence is
delayed. With a complex Gaussian input at -10 dBFS (g = 3, uᴴu ≈ 2.3) and
s = 8, δ = 2^16 reloads 9 times in the first 400 updates, the first time at
update 53 (release 1.4: 8 times), and δ = 2^18 reloads 23 times. Most of
these reloads find a diagonal at or below zero while q is still positive. With δ = 2^8 at -30 dBFS (g = 10)
the regularisation still dominates the weakest direction after 400 updates,
so the error stays 14 dB above the noise. δ = 2^12 converges to within
0.5 dB of the noise at -10, -20 and -30 dBFS at s = 8.

Rows of unexcited terms stay at δ or climb to 2^14 above the smallest
diagonal, and hold the shared exponent, so the excited block has fewer bits
the further it lies below them. With terms 0 to 3
complex Gaussian (uᴴu = 0.4) and terms 4 to 11 at zero, the mean q over the
last 200 of 3,000 updates, in units of 2^-s, compares with floating-point
exponentially weighted RLS as follows.

.. list-table::
   :header-rows: 1

   * - s
     - δ
     - Floating point
     - Engine
     - Reloads
   * - 8
     - 2^8
     - 4.06
     - 4.48
     - none
   * - 8
     - 2^12
     - 4.06
     - 6.78
     - none
   * - 8
     - 2^16
     - 4.06
     - 16.3
     - 3, the first at update 715
   * - 12
     - 2^8
     - 7.98
     - 20.4
     - none
   * - 12
     - 2^12
     - 7.98
     - 65.0
     - none
   * - 12
     - 2^16
     - 7.98
     - 188
     - none

A q above the floating-point figure means that the decrement along u has
fallen below half an LSB, so the gain stays larger than designed, tracking
is faster and the coefficient noise is higher. Release 1.4 gave 1.43, 3.85
and 13.7 at s = 8 and 18.0, 58.9 and 199 at s = 12, and reloaded once at
s = 8, δ = 2^16.

The tracking rule of the specification needs the diagonals that
floating-point RLS reaches to lie within 2^14 of one another, and enough
observation noise that the engine's own word lengths do not set the error.
The table gives the mean norm of w - w_true over the last 1,500 of 3,000
updates at -20 dBFS, s = 8 and δ = 2^8, with a strong PA (w_0 = 0.9,
w_4 = -0.3, w_8 = 0.1).

.. list-table::
   :header-rows: 1

   * - Basis gains, noise (rms)
     - Floating point
     - Engine
     - Release 1.4
     - Spread of the floating-point diagonal
   * - g = 0, 10^-4
     - 0.143
     - 0.185
     - 0.170
     - 2^20.6
   * - g = 3, 10^-6
     - 0.0013
     - 0.0062
     - 0.067
     - 2^8.7
   * - g = 3, 10^-5
     - 0.0014
     - 0.0065
     - 0.066
     - 2^8.7
   * - g = 3, 10^-4
     - 0.0058
     - 0.0060
     - 0.066
     - 2^8.7

With the gains at 0 the fifth-order rows would need 2^20.6 above the linear
ones, and the engine misses the rule (limit 0.180). With g = 3 it meets the
rule at 10^-4 and stays near 0.006 below that, where the 18-bit gain and
coefficient steps round away what floating point still learns.

A step of the transmit level by 20 dB makes q far above 1 for a while, and
the rounding of the gain step can then leave P not positive definite without
q or a diagonal turning non-positive. With the fifth-order terms held at
zero, 1,500 updates at -30 dBFS and then -10 dBFS, δ = 2^12, P was not
positive definite in 8, 40 and 77 of 300 updates checked at s = 4, 8 and 12,
with 3, 2 and 1 reloads (release 1.4: 0, 114 and 4, no reload).

With a single tone from δ·I every diagonal stays above δ/2, so its updates
are those of release 1.4. The table gives the mean of q over the last 100 of 3,000
updates at -20 dBFS (g = 7, uᴴu ≈ 0.2), in units of 2^-s, where 1 is the
design value (``model/tone_table.py``, run r32-model).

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
     - 11.47, with two reloads

Above 1 the decrement along u has fallen below half an LSB of the mantissa,
so the gain stays larger than designed and coefficient noise rises with it.
Below 1 the rounding has taken q under 2^-s, where α = 0 and nothing raises q
again, so tracking is slower than designed. Both get worse with s and with
δ·uᴴu far from about 2^6, and at s = 12 no δ holds q near 2^-s. Over 10,000
updates of the same tone the engine reloads 5 times at s = 12 and δ = 2^12
(release 1.4 did 8 times), and not at all at s = 8, 10 and 11 or at δ = 2^8.
