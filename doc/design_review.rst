Design review
=============

The plan was reviewed before any design work by working concrete cases
through it. A second set of cases was then worked against the plan, and the
plan changed to meet them (rows S1 to S5). The changed plan was reviewed
again in the same way (rows C1 to C9). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that shows the
result. The status column says what has been run.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 27 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Units advancing on their own stream's valid stop the transmit ring
       in an uplink gap, so one stale estimate is subtracted through the
       whole gap and the next burst starts with stale samples. Gaps that
       differ between transmit and observation shift d against u.
     - high
     - Free-running 16-cycle frame, inputs entered at a fixed frame cycle,
       zero entered for a frame without a transmit sample, invalid
       observation entries, u captured at a fixed frame cycle.
     - bench run ``bursts``
     - passed: ``bursts``
   * - R2
     - Pass E computed (i,j) and (j,i) separately with a rounded k, so
       P - Pᴴ grows by 1/λ every update and w diverges after about 183
       updates at s = 4.
     - high
     - Pass E computes the upper triangle only, writes the conjugate to
       (j,i) and zeroes diagonal imaginary parts.
     - model test ``test_hermitian_after_10000_updates``, bench workload
     - passed: model test, ``workload``
   * - R3
     - Renormalising the shared exponent in a separate pass takes about 76
       cycles and pushes an update past 256 cycles.
     - high
     - Pass E records the leading zeros of its largest write, and the next
       update applies the shift as it reads. One guard bit.
     - goal ``bench_update_cycles`` at most 256
     - passed: 238 cycles at the cap, 224 off it
   * - R4
     - A restart during an update is overwritten by its pass E or shares a
       write port with it, and a new s between passes A and E mixes two
       values of λ.
     - medium
     - s, the threshold and freeze are copied at capture and held to the
       end of pass E. A restart abandons the update and runs the
       initialisation pass, during which captures are skipped.
     - bench run ``rls_phases``
     - passed: ``rls_phases``
   * - R5
     - Shadows copied 1 to 16 cycles after a commit let the first tap of
       the next set join the commit.
     - medium
     - Copy at the next window start, commit-pending status bit, writes to
       shadowed registers held off while pending (at most 16 cycles).
     - bench run ``commit_phases``
     - passed: ``commit_phases``
   * - R6
     - The register file leaves reset after the AXI front end, so a write
       in that window or during the core reset is dropped with an OKAY
       response.
     - high
     - The front end reads the last stage of the core reset pipeline and
       holds AWREADY, WREADY and ARREADY low while it is asserted. Minimum
       reset lengths are specified.
     - bench runs ``resets`` and ``reset_min``
     - passed: ``resets``, ``reset_min``, ``collisions``
   * - R7
     - A coarse delay of 100 right after reset reads never-written words of
       ``u_txd``, and gate-level simulation fills memories at random.
     - high
     - A fill count per ring, cleared by the core reset. An entry not
       written since the reset reads as zero (or invalid).
     - bench run ``delay_after_reset``, gate-level simulation from random
       and all-ones starts
     - bench passed: ``delay_after_reset``; gate-level simulation not run yet
   * - R8
     - A zero transmit input with adaptation on gives P ← P/λ every update
       and exhausts the exponent within one slot.
     - high
     - Update skipped below a uᴴu threshold, and the exponent capped at
       that of δ.
     - model test ``test_zero_input_then_convergence``
     - passed: model test
   * - R9
     - At -20 dBFS the first- and fifth-order blocks of P span about 2^20,
       so the 24-bit mantissa loses the first-order block and the
       fifth-order coefficients overflow.
     - medium
     - Gain shifts ``g3`` and ``g5`` on the third- and fifth-order terms,
       used by both the PA model and the RLS engine.
     - model test ``test_convergence_levels``, bench workload at -20 dBFS
     - passed: model test, ``workload`` 30 dB below the input
   * - R10
     - With complex MACs in the FIR no setting of ``LEAK_TAPS`` came near
       52,000 cells, and the RLS flop count was underestimated.
     - medium
     - FIR built from real MAC lanes, one per four taps (about 2,000 cells
       a step). Size table corrected.
     - first synthesis count per unit, then ``LEAK_TAPS`` set
     - open: 146,524 cells at 16 taps in the first synthesis (run r01) and 112,882 at 12 taps after the RLS engine went from 78,707 to 54,605 cells (run r07), 2.2 times the plan; 117,821 after the pipelining (run r12, per-module mapping)
   * - R11
     - The flop overhead at SS is about 170 ps, not 100, so the placement
       target left 20 ps for the tree and routing.
     - medium
     - 770 ps of logic and wire per stage, 680 ps targeted at placement,
       24×18 multipliers in three stages.
     - placed timing at SS within 5% of the period
     - open: -394 ps at SS after placement (run r13); -68.5 ps after the tree and four passes of setup repair (run r14)
   * - R12
     - The south half held the RLS logic and three macros at 62 to 72%
       density, and the channel between the covariance banks was a quarter
       of what the P-units need.
     - medium
     - RLS region sized from its area, about 55% of the core height, banks
       about 70 um apart facing each other.
     - placement run, region density and congestion map
     - passed: global routing of run r14 has no overflow, with 23.4% of the capacity used
   * - R13
     - Sixteen equal chains with one on ``aclk`` alone cannot exist.
     - medium
     - 15 ``clk`` chains balanced within one flop, one shorter ``aclk``
       chain.
     - scan chain script on the scan netlist
     - passed: 15 chains of 888 or 889 flops and one ``aclk`` chain of 116; ``make check-scan`` shifts a pattern through every chain (run r09)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 27 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - With the frame started at the end of reset, the transmit-to-estimate
       latency depends on the cycle the reset ended in, so after another
       reset the same delay and taps are one sample off (146 degrees at
       25 MHz) and the block adds interference.
     - high
     - The frame counter starts at the first ``tx_valid`` after the core
       reset, so that sample is the entry of window 0.
     - bench run ``resets`` (same output after resets ending in different
       cycles)
     - fixed: model test ``test_frame_follows_first_transmit_sample``, ``resets``
   * - S2
     - u(n) is formed two or more windows before the observation sample
       that matches it arrives, and the ring offset could only select
       older samples.
     - high
     - d is the entry of window f + 8 - ``obs_delay``, read during the
       update before pass E. An invalid d abandons the update.
     - bench workload with the observation stream later than u
     - fixed: ``workload`` (observation 13 windows after the transmit sample)
   * - S3
     - At the exponent cap the division by λ was skipped for the whole
       matrix, so with a narrowband input 1/q grew by one every update and
       the gain decayed without bound.
     - high
     - Directional forgetting at the cap: P ← P - α·k·πᴴ with
       α = max(0, 1 - 2^-s/q). See C5 for its precision limit.
     - model test of a single tone at s = 8
     - fixed: model test ``test_directional_forgetting_single_tone``; see C5
   * - S4
     - Rounding can make P indefinite at high s and narrowband input, after
       which the gain has the wrong sign and w diverges undetected.
     - high
     - If q = uᴴπ is not positive, the update is abandoned, P is reloaded
       with δ·I, w is kept and ``rls_reload`` is set.
     - model test of the reload path
     - fixed: model test ``test_indefinite_p_reloads_and_keeps_w``
   * - S5
     - A restart issued while frozen was either lost or used the old δ,
       because the frozen engine could not run its initialisation pass.
     - medium
     - A restart opens the engine's gates and memory enables until the
       initialisation pass ends, with δ latched at the restart. Freeze is
       sampled outside the gated logic.
     - bench run ``rls_phases`` (restart while frozen)
     - fixed: ``rls_phases``

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 27 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Once frames run, zero data still clocks about 3,000 datapath flops
       after a burst, so the idle figure measured from reset does not
       describe the block after traffic.
     - medium
     - Quiet gating: a unit whose inputs have been zero for its whole
       history keeps its clock gate closed.
     - idle power after a burst
     - fixed: ``idle`` shows the gates closing; power after a burst not measured
   * - C2
     - A later burst that starts off the first sample's 16-cycle grid puts
       the estimate a fraction of a sample out, with no indication.
     - medium
     - ``tx_valid`` must stay on the grid. A sample off it sets the sticky
       flag ``tx_misaligned``.
     - bench run ``bursts``
     - fixed: ``bursts``
   * - C3
     - The observation ring word has no spare bit for the valid flag.
     - medium
     - Code I = -32768 marks an invalid entry. An incoming -32768 is
       entered as -32767.
     - bench workload with observation gaps
     - fixed: ``workload``
   * - C4
     - The cycle of the d read was not pinned against the ring write, so a
       read before the write returned an entry 256 windows old, and pass E
       could start before d was checked.
     - medium
     - d is read at a fixed cycle after the ring write of window f + 12,
       and pass E waits for its valid flag.
     - bench runs with ``obs_delay`` 0 and 240
     - fixed: ``delay_after_reset``
   * - C5
     - With a 24-bit shared-exponent P and a single tone at s = 10 to 12,
       the directional forgetting step rounds to zero before q reaches
       2^-s, and q stalls 4 to 57 times above it.
     - medium
     - No fix in this revision. The figure is measured by the model and
       listed as a known limitation.
     - model test of a single tone at s = 12
     - open: at s = 12 q stays 4.7 to 9.4 times above 2^-s (model test ``test_single_tone_limit_at_long_memory``)
   * - C6
     - The gate enable was decided a cycle before the capture, from an
       earlier freeze value than the copy, so clearing freeze one cycle
       before a capture ran an update on a stale u.
     - medium
     - Freeze is sampled once, a cycle ahead in ungated logic, and that
       sample both opens the gates and is the copied value.
     - bench run ``rls_phases``
     - fixed: ``rls_phases``
   * - C7
     - The plan did not say which δ sets the cap and the reload after the
       δ register changes.
     - low
     - δ is latched when the initialisation pass starts, and the cap and
       the reload use the latched value.
     - model test
     - fixed in RTL and model, not tested on its own
   * - C8
     - A change of ``obs_delay`` between capture and the d read pairs u and
       d under two different delays.
     - low
     - ``obs_delay`` is copied at capture.
     - bench run ``rls_phases``
     - fixed: ``rls_phases``
   * - C9
     - Observation samples before the first ``tx_valid`` set the overrun
       flag although nothing was lost.
     - low
     - Observation samples before the frame runs are dropped and set no
       flag.
     - bench run ``idle``
     - fixed: ``idle``
