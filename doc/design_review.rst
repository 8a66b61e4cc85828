Design review
=============

The plan was reviewed before any design work by working concrete cases
through it (rows R1 to R13). A second set of cases was then worked against
the plan, and the plan changed to meet them (rows S1 to S5). The changed plan
was reviewed again in the same way (rows C1 to C9). Later rows come from
readings of a released design and the reviews of their fixes (L1, K1 to
K12, M1 to M11). Each row gives the
failing case, its severity, the fix or the reason for none, the test or run
that covers it and the state of the row. A row is closed when its test has
run and shows the fix, open when the test fails or has not run, and accepted
when the case stands for a written reason.

The testbench compares every receive output and every AXI4-Lite response
with the reference model, so a bench run covers a row only where the model
gives other outputs for that run without the fix. Each fix that the model
can express was undone in a scratch copy of it, one at a time, and the
expected outputs of the committed stimulus were generated again. A bench run
is named for such a row only where they changed. The figures given for R3,
R9 and C1 are measurements instead. Every bench
run passes on the RTL of commit ce19169, and in the sign-off run of r20 on
its synthesised and final netlists from three random starts and from all
ones. The model's tests pass on the same commit.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 27 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Units advancing on their own stream's valid stop the transmit ring
       in an uplink gap, so one stale estimate is subtracted through the
       whole gap and the next burst starts with stale samples. Gaps that
       differ between transmit and observation shift d against u.
     - high
     - Free-running 16-cycle frame, inputs entered at a fixed frame cycle,
       zero entered for a frame without a transmit sample, invalid
       observation entries, u captured at a fixed frame cycle.
     - bench run ``bursts`` (transmit gaps of 30 and 320 windows,
       observation gaps at other windows), also ``idle`` and ``workload``
     - closed
   * - R2
     - Pass E computed (i,j) and (j,i) separately with a rounded k, so
       P - Pᴴ grows by 1/λ every update and w diverges after about 183
       updates at s = 4.
     - high
     - Pass E computes the upper triangle only, writes the conjugate to
       (j,i) and zeroes diagonal imaginary parts.
     - model test ``test_hermitian_after_10000_updates`` (P exactly
       Hermitian after 10,000 updates at s = 4), and every bench run
       but ``idle``
     - closed
   * - R3
     - Renormalising the shared exponent in a separate pass takes about 76
       cycles and pushes an update past 256 cycles.
     - high
     - Pass E records the leading zeros of its largest write, and the next
       update applies the shift as it reads. One guard bit.
     - goal ``bench_update_cycles`` (at most 256), met with 238 cycles
       at the exponent cap and 224 off it (``workload``, sign-off run of
       r20)
     - closed
   * - R4
     - A restart during an update is overwritten by its pass E or shares a
       write port with it, and a new s between passes A and E mixes two
       values of λ.
     - medium
     - s, the threshold and freeze are copied at capture and held to the
       end of pass E. A restart abandons the update and runs the
       initialisation pass, during which captures are skipped.
     - bench run ``rls_phases`` (restart, λ change and threshold change
       in each of the 16 windows of an update)
     - closed
   * - R5
     - Shadows copied 1 to 16 cycles after a commit let the first tap of
       the next set join the commit.
     - medium
     - Copy at the next window start, commit-pending status bit, writes to
       shadowed registers held off while pending (at most 16 cycles).
     - bench runs ``commit_phases`` (the commit in each of the 16 cycles
       of a window, the next tap set written at once) and ``collisions``
     - closed
   * - R6
     - The register file leaves reset after the AXI front end, so a write
       in that window or during the core reset is dropped with an OKAY
       response.
     - high
     - The front end reads the last stage of the core reset pipeline and
       holds AWREADY, WREADY and ARREADY low while it is asserted. Minimum
       reset lengths are specified.
     - bench runs ``resets`` and ``reset_min`` (accesses during each reset
       and in the first cycle after it, every ready output checked)
     - closed
   * - R7
     - A coarse delay of 100 right after reset reads never-written words of
       ``u_txd``, and gate-level simulation fills memories at random.
     - high
     - A fill count per ring, cleared by the core reset. An entry not
       written since the reset reads as zero (or invalid).
     - bench runs ``delay_after_reset`` and ``collisions``, and the
       gate-level runs of the sign-off run of r20 (synthesised and final
       netlists, three random starts and all ones)
     - closed
   * - R8
     - A zero transmit input with adaptation on gives P ← P/λ every update
       and exhausts the exponent within one slot.
     - high
     - Update skipped below a uᴴu threshold, and the exponent capped at
       that of δ.
     - model tests ``test_zero_input_then_convergence`` (3,000 zero
       updates at s = 4, then convergence) and
       ``test_weak_input_held_at_cap_then_convergence``. Every bench run
       reaches the cap, but none holds a zero input for 3,000 updates.
     - closed
   * - R9
     - At -20 dBFS the first- and fifth-order blocks of P span about 2^20,
       so the 24-bit mantissa loses the first-order block and the
       fifth-order coefficients overflow.
     - medium
     - Gain shifts ``g3`` and ``g5`` on the third- and fifth-order terms,
       used by both the PA model and the RLS engine.
     - model test ``test_convergence_with_gain_shifts`` at -10, -20 and
       -30 dBFS. In ``workload`` at -20 dBFS the receive output is
       28.5 dB below the input from window 300 on and 30.5 dB below it in
       the last 1,000 windows.
     - closed
   * - R10
     - With complex MACs in the FIR no setting of ``LEAK_TAPS`` came near
       52,000 cells, and the RLS flop count was underestimated.
     - medium
     - FIR built from real MAC lanes, one per four taps. Size table
       corrected.
     - cell count per unit of the first synthesis (run r01) and of the
       frozen RTL (commit ce19169), and 114,421 standard cells after
       synthesis in run r20
     - accepted, because the RLS engine alone takes 70,178 cells and no
       setting of ``LEAK_TAPS`` from 12 to 32 reaches 52,000.
       ``LEAK_TAPS`` is 12, and the planned size is corrected to 115,000
       cells (the specification, section Size).
   * - R11
     - The flop overhead at SS is about 170 ps, not 100, so the placement
       target left 20 ps for the tree and routing.
     - medium
     - 770 ps of logic and wire per stage, 680 ps targeted at placement,
       24×18 multipliers in three stages.
     - placed timing at SS within 5% of the period. Run r20 has
       -57.5 ps (5.7%) after placement, +4.2 ps after the tree and
       repair, and -30.6 ps routed and extracted (r20n).
     - accepted, since the placed figure guides the plan and is no target
       of the specification; the slack is closed by the tree's repair
   * - R12
     - The south half held the RLS logic and three macros at 62 to 72%
       density, and the channel between the covariance banks was a quarter
       of what the P-units need.
     - medium
     - RLS region sized from its area, about 55% of the core height, banks
       about 70 um apart facing each other.
     - global routing of run r20 without overflow (24.1% of the
       resource) and detailed routing without a violation. The density of
       each region was not reported.
     - closed
   * - R13
     - Sixteen equal chains with one on ``aclk`` alone cannot exist.
     - medium
     - 15 ``clk`` chains balanced within one flop, one shorter ``aclk``
       chain.
     - ``make check-floorplan`` on the placement of run r19, which has
       the 16,361 flops of r20: 15 chains of 1,083 flops and one ``aclk``
       chain of 116. The shift simulation (``make check-scan``) passed on
       an earlier database and was not run on r20.
     - closed

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 27 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - With the frame started at the end of reset, the transmit-to-estimate
       latency depends on the cycle the reset ended in, so after another
       reset the same delay and taps are one sample off (146 degrees at
       25 MHz) and the block adds interference.
     - high
     - The frame counter starts at the first ``tx_valid`` after the core
       reset, so that sample is the entry of window 0.
     - model test ``test_frame_follows_first_transmit_sample`` and bench
       run ``resets`` (two core resets that end one cycle apart against
       the transmit stream), also every other bench run
     - closed
   * - S2
     - u(n) is formed two or more windows before the observation sample
       that matches it arrives, and the ring offset could only select
       older samples.
     - high
     - d is the entry of window f + 8 - ``obs_delay``, read during the
       update before pass E. An invalid d abandons the update.
     - every bench run (``workload`` with the observation 13 windows
       after the transmit sample). Updates abandoned on an invalid d in
       ``bursts``, ``idle``, ``collisions`` and ``delay_after_reset``.
     - closed
   * - S3
     - At the exponent cap the division by λ was skipped for the whole
       matrix, so with a narrowband input 1/q grew by one every update and
       the gain decayed without bound.
     - high
     - Directional forgetting at the cap: P ← P - α·k·πᴴ with
       α = max(0, 1 - 2^-s/q). See C5 for its precision limit. Since
       release 1.5 it acts in an update with every row at the cap (K1).
     - model test ``test_directional_forgetting_single_tone`` (q settles
       at 1.02·2^-s at s = 8, run r28-model), and bench run ``cap_rows``,
       which has every row at the cap in 20 updates (run r28-bench)
     - closed
   * - S4
     - Rounding can make P indefinite at high s and narrowband input, after
       which the gain has the wrong sign and w diverges undetected.
     - high
     - If q = uᴴπ is not positive, the update is abandoned, P is reloaded
       with δ·I, w is kept and ``rls_reload`` is set.
     - model test ``test_indefinite_p_reloads_and_keeps_w``. The bench
       reaches the reload in ``delay_after_reset`` (23 times) and
       ``saturation`` (once) with q = 0 from a zero u at a threshold
       of 0. A P made indefinite by rounding is reached only in the
       model.
     - closed
   * - S5
     - A restart issued while frozen was either lost or used the old δ,
       because the frozen engine could not run its initialisation pass.
     - medium
     - A restart opens the engine's gates and memory enables until the
       initialisation pass ends, with δ latched at the restart. Freeze is
       sampled outside the gated logic.
     - bench run ``rls_phases`` (restart while frozen with a new δ,
       then adaptation enabled again)
     - closed

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 27 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - Once frames run, zero data still clocks about 3,000 datapath flops
       after a burst, so the idle figure measured from reset does not
       describe the block after traffic.
     - medium
     - Quiet gating: a unit whose inputs have been zero for its whole
       history keeps its clock gate closed.
     - ``make check-power`` on the final netlist of run r20, which
       measures idle from 320 to 600 windows after a burst of 80
       windows: 5.7% of full load (an estimate, without wire loads, at
       TT). The bench run ``idle`` checks that the outputs after the
       burst are those of the model, in which the gating is not visible.
       Idle from reset alone was not measured.
     - closed
   * - C2
     - A later burst that starts off the first sample's 16-cycle grid puts
       the estimate a fraction of a sample out, with no indication.
     - medium
     - ``tx_valid`` must stay on the grid. A sample off it sets the sticky
       flag ``tx_misaligned``.
     - bench run ``bursts`` (20 samples off the grid in four different
       cycles, the flag read and cleared), also ``collisions``
     - closed
   * - C3
     - The observation ring word has no spare bit for the valid flag.
     - medium
     - Code I = -32768 marks an invalid entry. An incoming -32768 is
       entered as -32767.
     - bench run ``saturation``, in which I = -32768 reaches about one
       observation sample in six that updates read. The single such
       sample of ``workload`` falls in a window that no update reads.
     - closed
   * - C4
     - The cycle of the d read was not pinned against the ring write, so a
       read before the write returned an entry 256 windows old, and pass E
       could start before d was checked.
     - medium
     - d is read at a fixed cycle after the ring write of window f + 12,
       and pass E waits for its valid flag.
     - bench run ``delay_after_reset`` with ``obs_delay`` 240 and 0.
       Updates abandoned on an invalid d also in ``bursts``, ``idle``
       and ``collisions``.
     - closed
   * - C5
     - With a 24-bit shared-exponent P and a single tone at s = 10 to 12,
       the directional forgetting step rounds to zero before q reaches
       2^-s, and q stalls 4 to 57 times above it.
     - medium
     - No fix in this revision. The figure is measured by the model and
       listed as a known limitation.
     - model test ``test_single_tone_limit_at_long_memory``. In release
       1.5 q stays 3.6 times above 2^-s at s = 12 and 2.1 times at s = 11
       over the last 50 of 3,000 updates, and the same tone settles within
       2% of 2^-s at s = 8 and 10 (run r28-model).
     - open, a known limitation at s = 11 and 12
   * - C6
     - The gate enable was decided a cycle before the capture, from an
       earlier freeze value than the copy, so clearing freeze one cycle
       before a capture ran an update on a stale u.
     - medium
     - Freeze is sampled once, a cycle ahead in ungated logic, and that
       sample both opens the gates and is the copied value.
     - bench run ``rls_phases`` (adaptation enabled in each cycle around
       a capture, in two segments of different frame parity)
     - closed
   * - C7
     - The plan did not say which δ sets the cap and the reload after the
       δ register changes.
     - low
     - δ is latched when the initialisation pass starts, and the cap and
       the reload use the latched value.
     - bench runs ``collisions`` (the δ register written while the engine
       adapts) and ``saturation`` (δ written after a reset with no
       restart, so the engine keeps the value latched at the reset)
     - closed
   * - C8
     - A change of ``obs_delay`` between capture and the d read pairs u and
       d under two different delays.
     - low
     - ``obs_delay`` is copied at capture.
     - bench run ``rls_phases`` (``obs_delay`` written in each window of
       an update), also ``resets`` and ``reset_min``
     - closed
   * - C9
     - Observation samples before the first ``tx_valid`` set the overrun
       flag although nothing was lost.
     - low
     - Observation samples before the frame runs are dropped and set no
       flag.
     - bench run ``idle`` (five observation samples before the first
       transmit sample, status read), also ``resets`` and ``reset_min``
     - closed

Reading of the released RTL
---------------------------

Release 1.3 (commit 86c0f3a) was read against the interface description at
``LEAK_TAPS`` = 32, the longest leakage FIR that the specification accepts,
after it had been signed off at 12 taps (row L1).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 27 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - At 32 taps the front end's test for a shadowed tap word compared
       address bits [7:3] with ``5'(LEAK_TAPS)``, which is 0, so no
       ``TAP_I`` or ``TAP_Q`` write was held while a commit was pending.
       With frames running, ``CTRL`` = 0x9 issued at aclk edge I and a
       write of ``TAP_I[0]`` accepted at I + 6, the write was issued at
       I + 8 and answered at I + 10, before the copy at I + 18, instead of
       at I + 20 and I + 22. The active set then held the new tap 0 with
       the old taps 1 to 31 until the next commit, and every receive
       output came from that mixed set.
     - high at 32 taps, none at 12 to 31
     - The tap index is compared at 6 bits. ``sic`` also stops elaboration
       for a length outside 12 to 32. The netlist at 12 taps is unchanged.
     - bench run ``tap_holdoff`` at 32 taps, which fails on the RTL of
       release 1.3 and passes with the fix (run r27-taps); also at 12 and
       16 taps, and ``check-taps-range``
     - closed

Covariance cap of release 1.5
-----------------------------

Release 1.4 (commit a291608) was read against the statement of work's
exponentially weighted least squares after it had been signed off (row K1).
The changed plan of the RLS engine (the per-row cap, the scale g and the
directional forgetting with every row at the cap, as "Update arithmetic" in
the RLS engine description first gave them, with the cap at δ) was then
reviewed against the requirements by working concrete cases through its
text alone, with two scratch models built from that text (rows K2 to K12).
Rows K2 and K3 changed the plan before the RTL was built: the cap moved to
δ/2, and an update with every row at the cap scales nothing and keeps g.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 27 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - K1
     - The cap was one flag for the whole matrix, decided by its largest
       entry. A basis term at zero keeps its row at δ, so every update ran
       at the cap, where nothing was divided by λ. With terms 0 to 7
       complex Gaussian at 0.3 rms, terms 8 to 11 at zero, s = 8 and
       δ = 2^12, every update was at the cap and the norm of w - w_true
       1,000 updates after a change of the coefficients was 0.122 against
       0.0099 for floating-point exponentially weighted RLS.
     - high
     - A cap for each row at δ/2, the division by λ held in the matrix
       scale g, and directional forgetting only with every row at the cap.
     - model tests ``test_tracking_gaussian`` and ``test_tracking_basis``,
       which fail on release 1.4's model (run r28-model); bench run
       ``cap_rows`` at 12, 16 and 32 taps (run r28-bench); study r28-study
     - closed
   * - K2
     - Rows of unexcited terms hold the shared exponent at δ, so the
       excited block has fewer bits. With terms 0 to 3 excited
       (uᴴu = 0.4), s = 8 and δ = 2^12, q was 6.46·2^-s against 4.06 in
       floating point, and at δ = 2^16 the engine reloaded 5 times in 3,000
       updates, where release 1.4 reloaded once (run r28-limits).
     - high
     - None in this revision: the 24-bit shared exponent is kept, and a
       per-row exponent would change the format of P and both banks. The
       limit is measured and stated under "Limits" in the RLS engine
       description.
     - ``model/limits_study.py`` (run r28-limits)
     - accepted
   * - K3
     - With the cap at δ, a single tone keeps the rows hovering at δ.
       Every update takes some of them below it, so they grow by 1/λ, and a
       negative eigenvalue left by rounding in a direction the tone does
       not excite grows with them. q is formed along u only, so nothing
       detects it. In the review's model, at s = 10 and δ = 2^12, the
       smallest eigenvalue reached -184 against δ = 4,096.
     - high
     - The cap is decided at δ/2, so the rows of an unexcited direction
       stay at the cap, and an update with every row at the cap scales
       nothing and keeps g.
     - ``model/cap_study.py`` (run r28-study: smallest eigenvalue +1.7 LSB
       at s = 10 and +8.5 at s = 8, against -1,846 and -19,022 with the cap
       at δ); model test ``test_single_tone_windup_bounded``
     - closed
   * - K4
     - The plan reset e_P, g_m and lz on a restart but did not say so for a
       reload. Read literally, a reload after lz had reached 6 gave a
       diagonal of 2^27, which no operand holds.
     - medium
     - A reload initialises exactly as a restart.
     - model test ``test_indefinite_p_reloads_and_keeps_w``; bench runs
       ``delay_after_reset`` and ``saturation``, which reload
     - closed
   * - K5
     - The rounding of c = r·α can carry out of 17 bits (r_m = 131,071,
       α = 131,073).
     - low
     - The RTL and the model already renormalise c to 2^16 with the
       exponent raised by one. The plan now says so.
     - every bench run with directional forgetting, where the model and
       the RTL are compared; whether one reaches the carry was not
       measured
     - closed
   * - K6
     - The three-term series for λ^(1/2) leaves a mixed entry too large by
       2^-20.7 of itself at s = 4, always in the same direction.
     - low
     - None. The error is 2^-24.7 from s = 5, and at s = 4 a mixed entry
       is replaced by new data within about 16 updates. A fourth term
       would lengthen pass E by a cycle.
     - model tests ``test_tracking_gaussian`` at s = 4
     - accepted
   * - K7
     - A diagonal at the cap can pass δ slightly, against the plan's "at or
       below δ": +8·10^-6 of δ after 10,000 updates at s = 4.
     - low
     - The plan gives the bound as 2^-16 of δ.
     - model test ``test_weak_input_held_at_cap_then_convergence``
     - closed
   * - K8
     - The plan says that a restart in cycles 183 to 255 after a capture
       costs the next update. The review found 182, because the last
       write of the initialisation lands in cycle 256.
     - low
     - None. The capture in cycle 256 needs the engine idle by cycle 255's
       decision, which a restart pulsed in cycle 182 meets (the mode
       returns to idle in cycle 256). The write in cycle 256 lands before
       the first read of pass A in cycle 257.
     - not by a run at cycles 182 and 183: ``rls_phases`` pulses a
       restart once in each window of an update, 16 cycles apart
     - accepted
   * - K9
     - The overview said that P is read once, in pass A, while pass E needs
       P' for X and no unit stores it.
     - medium
     - The overview says that pass E reads each word again in its slot.
     - text only
     - closed
   * - K10
     - The range of ``RLS_DELTA`` and the widths of the exponents were not
       in the RLS engine description.
     - low
     - It gives δ_exp from 0 to 63, e_cap from -21 to 42 and 12-bit
       exponents.
     - text only
     - closed
   * - K11
     - The inputs behind the tables under "Limits" were not defined.
     - low
     - They are named there and made by ``model/limits_study.py`` and
       ``model/tone_table.py``.
     - runs r28-limits and r28-model
     - closed
   * - K12
     - The division for α runs in every update though α is used only with
       every row at the cap, and ``UPDATE_CYCLES`` now always reads 238.
     - low
     - None. The divider runs 20 cycles in 256, and running it always
       keeps one schedule. ``UPDATE_CYCLES`` still shows that every
       completed update kept to it.
     - bench runs read ``UPDATE_CYCLES``
     - accepted

Review of the cap from the smallest diagonal
--------------------------------------------

The cap at δ/2 of K1 held every weakly excited row at δ/2 (row M1). The
plan then changed to the rule of "Rows at the cap" in the RLS engine
description: every row at the cap once all diagonals pass δ/2, otherwise a
row at the cap when its diagonal lies 2^14 above the smallest. That plan was
reviewed against the requirements by working concrete cases through its
text alone, with a floating-point and an integer model built from that text
(rows M2 to M11). Figures marked "review" come from those models, the
others from the project's model (runs r32-study and r33-limits). Row M6
changed the plan before the layout was built.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 27 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - M1
     - A row whose diagonal divided by λ would pass δ/2 was not divided by
       λ, so a weakly excited term kept 2/δ of information for ever.
       Through the basis generator at -20 dBFS, s = 4 and δ = 2^8 the norm
       of w - w_true over updates 1,000 to 1,200 was 0.437 against 0.036
       for floating-point exponentially weighted RLS, and 0.40 against
       0.031 at the port levels of ``rls_fit``.
     - high
     - The cap of a row follows the smallest diagonal (2^14 above it), and
       δ/2 decides only the update with every row at the cap.
     - model tests ``test_tracking_basis``, ``test_tracking_weak_terms``
       and ``test_tracking_port_levels``, 11 of which fail on the previous
       model (run r32-model); bench run ``rls_fit`` at 12, 16 and 32 taps;
       study r32-study
     - closed
   * - M2
     - Where the natural spread of the diagonals exceeds 2^14, the rule of
       the specification is missed. With the basis gains at 0, a strong PA
       (w_0 = 0.9, w_4 = -0.3, w_8 = 0.1) and a noise of 10^-4 rms at
       -20 dBFS, floating point spreads its diagonal over 2^20.6 and has an
       error of 0.143 at s = 8 and δ = 2^8, the engine 0.185 against a
       limit of 0.180 (run r33-limits). The review found the same at
       s = 8 and 12 (review: 0.108 against 0.046).
     - high
     - None within the 24-bit shared exponent. A wider spread costs the
       excited block the same bits, and the raised cap of the study
       (variant G) reloads P and leaves it indefinite under a tone. The
       basis gains bring the orders together (g3 = g5 = 3 gives 2^8.7), and
       the specification's claim names the condition.
     - ``model/limits_study.py`` (run r33-limits)
     - open
   * - M3
     - With little observation noise the engine's word lengths set an error
       floor. At -20 dBFS, g3 = g5 = 3, s = 8 and δ = 2^8 the engine stays
       near 0.006 while floating point reaches 0.0014 at a noise of 10^-5
       rms (run r33-limits). The review found the same stall of the 18-bit
       coefficient step at -10 dBFS, s = 8 (review: 0.0066 against a limit
       of 0.0022).
     - medium
     - None in this revision. The coefficient register and the ``COEF``
       words are 18 bits, and guard bits would change the scalar unit and
       the register map. The claim holds from a noise of 10^-4 rms, as in
       the model tests.
     - ``model/limits_study.py`` (run r33-limits)
     - open
   * - M4
     - The plan said that a term that loses its excitation stops 2^14
       above the smallest diagonal. A term that was never excited keeps its
       diagonal at δ, which can lie further above (review: 2^15.6 to 2^19.1
       at -10 dBFS).
     - medium
     - The RLS engine description says so, and "Limits" gives the
       precision that the excited block then has.
     - text only; ``model/limits_study.py`` precision table
     - closed
   * - M5
     - P can lose positive definiteness in the integer formats when q is
       far above 1: after a step of the transmit level, after a start at a
       large δ, and for narrowband input (review: a step from -30 to
       -10 dBFS at s = 12, δ = 2^12 left P indefinite in 43% of updates).
       In the project's model the step leaves P not positive definite in
       8, 40 and 77 of 300 sampled updates at s = 4, 8 and 12, against 0,
       114 and 4 for release 1.4 (run r33-limits).
     - high
     - None in this revision. The cause is the 18-bit gain against the
       shared exponent, as in K2 and C5, and not the cap. A diagonal at or
       below zero now reloads P (M6).
     - ``model/limits_study.py`` (run r33-limits)
     - open
   * - M6
     - A smallest diagonal at or below zero made every row count as at the
       cap without the every-row update, and a negative diagonal went on
       until q turned non-positive, which a row whose term is zero never
       does.
     - medium
     - P is reloaded when a diagonal is at or below zero, in the same
       cycle as the check of q.
     - model test ``test_negative_diagonal_reloads``; bench run
       ``negative_diagonal``, which fails on the previous RTL in cycle
       10030
     - closed
   * - M7
     - With ``RLS_THRESH`` = 0 a zero input reloads P at every capture.
     - medium
     - None. The threshold is there to keep P while the input is zero, and
       the RLS engine description says so.
     - text only ("Freeze, settings and restart" in the RLS engine
       description)
     - accepted
   * - M8
     - The bound on the diagonal was given as about 2^13·δ/λ². The review
       reached 8.25e3·δ against 8,256·δ at s = 8.
     - low
     - The description gives it as a bound.
     - text only
     - closed
   * - M9
     - Directional forgetting does not raise a q that rounding has taken
       below 2^-s (review: 0.028·2^-s held with α = 0).
     - low
     - The description says so. The limit is that of C5.
     - ``model/tone_table.py``
     - accepted
   * - M10
     - When δ/2 lies below the diagonal of the best-excited term, nearly
       every update has every row at the cap, so the memory is longer than
       exponential weighting gives (review: 3,855 of 4,000 updates at
       δ = 2^0, -10 dBFS, s = 4).
     - low
     - The specification's claim covers only updates with a diagonal below
       δ/2.
     - text only
     - accepted
   * - M11
     - At ⌊D_i/2^14⌋ = D_min a row stays below the cap up to
       2^14·D_min + 2^14 - 1.
     - low
     - The description gives the exact bound.
     - text only
     - closed

Open rows
---------

Four rows are open. C5 is a known limitation of the 24-bit covariance at
s = 11 and 12 with a single tone, for which this revision has no fix. M2
and M3 bound where the engine meets the specification's tracking rule: the
spread of the diagonal that floating-point RLS needs must lie within 2^14,
and the observation noise must be at least 10^-4 rms. M5 is the loss of
positive definiteness when q is far above 1, which the reload catches only
once q or a diagonal turns non-positive. K2, the precision of the excited
block when unexcited rows hold the shared exponent, is accepted for the same
reason as C5.
