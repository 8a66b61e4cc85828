Prizzi-SIC specification
========================

Prizzi-SIC estimates the uplink leakage into the paired receiver of a subband
full-duplex modem and subtracts it from every receive sample in the time
domain. The transmit reference is delayed to line up with the leakage,
expanded into a memory-polynomial basis, passed through an adaptive PA model
and a leakage FIR whose taps firmware loads, and the result is subtracted from
the receive stream. An RLS engine fits the PA model to the observation path.
The modem carries one instance per transmit chain.

The block is a flat hard macro named ``sic`` with about 115,000 standard cells
and four memory macros. The ports and registers are specified in
:doc:`interface`, the datapath arithmetic in :doc:`datapath`, the RLS engine
in :doc:`rls` and the physical design in :doc:`implementation`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``clk``
     - 983.04 MHz
     - 1017.25 ps
     - datapath, register file, RLS engine
   * - ``aclk``
     - 491.52 MHz
     - 2034.5 ps
     - AXI4-Lite front end

``aclk`` is divided from the source of ``clk`` outside the block, and its
rising edges coincide with every second rising edge of ``clk``. The two
clocks are synchronous, so every path between them is timed and no crossing
needs a synchronizer. The stream rate is 61.44 Msps, one sample every 16
``clk`` cycles.

The block has two modes. In ``func`` both clocks run at speed and
``scan_en`` is low. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is
high. There are 15 scan chains on ``clk``, balanced within one flop, and one
shorter chain that holds the ``aclk`` registers alone.

Word formats
------------

A format Qm.n is a two's complement number with m integer bits, sign
included, and n fraction bits. Every narrowing rounds half to even and then
saturates to the narrower range. The reference model is the definition
wherever a sentence here leaves a doubt.

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Format
   * - stream samples (``rx_in``, ``tx``, ``obs``, ``rx_out``), I and Q
     - 16
     - Q1.15
   * - fractional-delay prototype taps
     - 18
     - Q2.16
   * - basis terms u, I and Q
     - 18
     - Q1.17
   * - PA coefficients w, I and Q
     - 18
     - Q3.15
   * - PA model output
     - 18
     - Q1.17
   * - leakage FIR taps, I and Q
     - 18
     - Q1.17
   * - estimate
     - 16
     - Q1.15
   * - inverse covariance P, I and Q
     - 24
     - mantissa with one guard bit and one exponent shared by the matrix

Frame timing
------------

After the core reset the frame counter is idle until the first transmit
sample. Let T0 be the ``clk`` cycle in which ``tx_valid`` is first high at
the pin after the core reset has ended. Window f is the span of cycles
T0 + 16f to T0 + 16f + 15, and the counter then runs freely until the next
core reset. The latency from the transmit pins to the estimate is therefore
the same after every reset, whatever cycle the reset ended in. The modem
keeps the receive and observation streams at a fixed phase to the transmit
stream, so the pairing of every stream with the estimate is fixed too.
Every later ``tx_valid`` must fall in the same cycle of its window as the
first one. A transmit sample in any other cycle is still taken as the entry
of its window, and sets the sticky flag ``tx_misaligned``, because the
estimate is then out of line by a fraction of a sample until the next core
reset.

The transmit entry of window f is the last transmit sample whose
``tx_valid`` was high in that window, or zero if there was none. A second
sample in one window replaces the first and sets the sticky transmit overrun
flag. The observation entry of window f is formed the same way from
``obs_valid``, except that a window without an observation sample gives an
invalid entry. An observation I value of -32768 is entered as -32767, because
that code marks an invalid entry in the observation ring, whose words have no
spare bit. Observation samples before T0 are dropped and set no flag.

Once a datapath unit has seen only zero inputs for as many windows as its
history holds, its contents are zero and its clock gate stays closed until a
nonzero input arrives. The outputs are the same as with the clock running,
and the idle power after a burst is then that of an idle block from reset.

Each datapath unit processes window f in a fixed later window and samples
its active configuration at the first cycle of that window:

.. list-table::
   :header-rows: 1

   * - Window
     - Work on window f
     - Configuration read
   * - f + 1
     - transmit entry written to ``u_txd``, entry f - D read (D the coarse delay)
     - D
   * - f + 1
     - observation entry written to ``u_obs``
     -
   * - f + 2
     - fractional delay, output y(f)
     - phase p
   * - f + 3
     - basis terms, vector u(f)
     - gain shifts ``g3``, ``g5``
   * - f + 4 and f + 5
     - PA model, output wᴴu(f)
     - active coefficient set w
   * - f + 6 and f + 7
     - leakage FIR, estimate est(f)
     - leakage taps
   * - from f + 8
     - est(f) held in the estimate register for 16 cycles
     - cancel enable

The estimate register holds est(f) from cycle T0 + 16(f + 8) to cycle
T0 + 16(f + 9) - 1, and holds zero before T0 + 128, while no frame runs and
while cancellation is disabled. A receive sample at the pins in cycle c
leaves in cycle c + 4 as the saturated difference between it and the
estimate register as it stands in cycle c + 2. The receive path is not
framed.

The RLS engine captures u(f) for every f that is 15 modulo 16, at the first
cycle of window f + 4, and its result becomes the active coefficient set at
the first cycle of window f + 20, which is the next capture. The timing of
the update, the observation sample that it pairs with u(f) and the effect of
restart, freeze and the settings are given in :doc:`rls`.

The engine is exponentially weighted RLS with λ = 1 - 2^-s. P starts at
δ·I. A covariance row whose diagonal lies 2^14 or more above the smallest
diagonal is not divided by λ, so an unexcited term's row stays bounded
while the other terms keep their weighting by λ, however weakly they are
excited. An update in which every diagonal has passed δ/2 divides nothing
by λ and limits the gain step by directional forgetting, which bounds P and
keeps uᴴPu near 2^-s under a single tone. The model's tests hold the engine
to floating-point exponentially weighted RLS within 1.25 times its
coefficient error plus 0.002, at s = 4, 8 and 12 and δ = 2^8 and 2^12, for
complex Gaussian inputs through the basis generator at -10 and -20 dBFS
with g3 = g5 = 3 and an observation noise of 10^-4 rms, and for the port
levels of the bench run ``rls_fit`` (run r32-model). The claim holds under
three conditions, which :doc:`rls` ("Limits") measures. The diagonals that
floating-point RLS reaches must lie within 2^14 of one another, which the
basis gains arrange. With the gains at 0 a strong fifth-order term at
-20 dBFS spreads them over 2^20.6 and the engine misses the rule. The
observation noise must be at least about 10^-4 rms, because below it the
engine's word lengths set an error floor near 0.006 at -20 dBFS and s = 8.
And some diagonal must lie below δ/2, that is, the best-excited direction
must carry more than about 2/δ of information. At -30 dBFS the fifth-order
terms are not observed and the rule holds on the residual that the
coefficient error leaves in the output instead. The reasons for this cap
are in :doc:`rls`, "Choice of the cap".

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_txd``
     - ``fakeram7_256x32``
     - transmit coarse delay ring, I in [31:16] and Q in [15:0]
   * - ``u_obs``
     - ``fakeram7_256x32``
     - observation ring, same packing
   * - ``u_cov0``
     - ``fakeregfile_128x64``
     - P rows 0, 2, 4, 6, 8 and 10, 72 words
   * - ``u_cov1``
     - ``fakeregfile_128x64``
     - P rows 1, 3, 5, 7, 9 and 11, 72 words

Each ring has a fill count that the core reset clears, and an entry not
written since the reset reads as zero (transmit) or invalid (observation).
Neither power-up contents nor scan shift can then reach the datapath. The
RLS engine writes all of P in its initialisation pass after every core reset
before it reads any of it.

Size
----

The block is planned at 115,000 standard cells. The figure is the count of
the netlist frozen for release 1.0 with ``LEAK_TAPS`` at its floor of 12,
which is 114,421 standard cells and the four memories after synthesis
(114,425 instances in run r20, commit ce19169). The RTL of release 1.5,
mainly the per-row cap of the RLS engine, adds 3,746 cells, so the netlist
of commit 4258bc7 has 118,167, 2.8% above the plan (run r33-sizes). That of
commit c9ffd6d, which capped each row at δ/2, had 117,250 (run r28-sizes).
The 52,000 cells of the statement of work is an estimate made before the
first synthesis and is not a target. No setting of ``LEAK_TAPS`` from 12 to
32 comes near it, because the RLS engine alone takes 73,895 cells. The
sign-off size check counts the cells other than buffers and ties against
the specification's limit of 104,000 and accepts up to half again
(156,000). Run r33-sizes has 109,382 such cells (run r28-sizes 108,563,
run r20 106,026).

The cells of each unit come from a synthesis with the hierarchy kept
(``make synth-units``) of commit 4258bc7, with the flow's synthesis script
and settings, so each module is mapped exactly as in the flat netlist.
Flattening then removes 473 cells across module ports. The plan column gives
the estimate made before the first synthesis. Against commit c9ffd6d (run
r28-sizes) the RLS engine has 855 more cells and 114 more flops, 57 in each
P-unit, and every other unit lies within 68 cells of its count there.
Release 1.4's figures (run r27-sizes, equal to those of commit ce19169)
differ mainly in the RLS engine: 70,178 cells and 10,520 flops, of which
22,088 and 22,075 in the P-units, 24,168 in the scalar unit and 1,761 in the
divider and sequencer.

.. list-table:: Standard cells per unit, ``LEAK_TAPS`` = 12, commit 4258bc7, run r33-sizes
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Flops
     - Cell area (um²)
   * - RLS engine (``sic_rls``)
     - 32,000
     - 73,895
     - 11,189
     - 10,108
   * - of which P-unit 0 (``sic_rls_punit``)
     -
     - 23,396
     - 3,521
     - 3,229
   * - of which P-unit 1
     -
     - 23,491
     - 3,521
     - 3,240
   * - of which scalar unit (``sic_rls_scalar``)
     -
     - 25,199
     - 3,877
     - 3,412
   * - of which divider and sequencer
     -
     - 1,721
     - 270
     - 217
   * - PA model (``sic_pamodel``)
     - 7,000
     - 12,398
     - 1,113
     - 1,496
   * - leakage FIR (``sic_leakfir``)
     - 7,500 at 16 taps
     - 9,914
     - 1,221
     - 1,331
   * - basis generator (``sic_basis``)
     - 3,500
     - 7,257
     - 941
     - 919
   * - fractional delay (``sic_fracdelay``)
     - 3,000
     - 5,675
     - 705
     - 744
   * - register file and AXI front end
     - 2,500
     - 6,911
     - 1,269
     - 864
   * - receive path, port unit, ring controls, frame counter, reset
     - 900
     - 2,571
     - 637
     - 358
   * - top level and memory wrappers
     -
     - 19
     -
     - 1
   * - total
     - 56,000
     - 118,640
     - 17,075
     - 15,822
   * - flat netlist
     -
     - 118,167
     - 17,029
     - 15,775

Every multiplier is a radix-4 Booth array whose nine partial-product rows
are reduced in carry-save form to a sum and carry pair, with the operands
and the pair registered. In the kit's library at SS a 24×18 multiplier
(``sic_mul24x18``) maps to 1,613 cells and 232 um², 132 of them flops, and
an 18×18 of the same form, synthesised alone with the same script, to about
1,300 cells. A complex 24×18 multiplier (``sic_cmul24x18``) holds four real
ones and the stage that adds their pairs, 8,214 cells in all. The RLS engine
has three of them, 24,642 cells, and the datapath has eleven real 18×18
multipliers (four in the PA model, three FIR lanes, two each in the basis
generator and the fractional delay), about 14,000 cells. About 9,000 cells
of the unit count are buffers from synthesis, which the floorplan removes
before it sizes the core.

Each P-unit holds one complex multiplier and about 15,180 cells around it,
2,725 of them flops. They hold the six rows of π = P·u that the unit
accumulates (46 bits, I and Q), k for its six rows, the three-step
shift-and-add chain that scales a pass E result by λ or λ^(1/2) with its
rounding, the six diagonals of its rows with their running minimum and a
copy of the other unit's, the comparison of each row with the threshold and
with the smallest diagonal, and the pass E address and write pipeline with
the class of each slot. Each step, part and half word of the chain has its
own one-hot shift pick, reloaded for each slot, because one register of s
fanned out over both P-units missed the clock at SS (run r15).

The scalar unit holds the third complex multiplier and about 16,990 cells
around it, 3,081 of them flops. It keeps π for all twelve terms at 24 bits
(576 flops), which it broadcasts to both P-units, the captured u
(432 flops), the next coefficient set w (432 flops), and the carry-save
sums of uᴴu, q and wᴴu. It also holds the matrix scale g, forms L = λ·g and
the threshold of the cap, γ = L + q with its alignment, the α of
directional forgetting, the error e and the saturation masks of the
coefficient step.

The PA model holds four real 18×18 multipliers, the active coefficient set
(432 flops, the other half of the double buffer being the scalar unit's w)
and the carry-save accumulators of the twelve-term sum. The leakage FIR has
one multiply-accumulate lane for every four taps, three at 12 taps, and the
history of twelve complex PA outputs (432 flops). The register file holds
the tap shadows and the active taps (864 flops at 12 taps) and the read
multiplexer over the tap, coefficient and control words.

``LEAK_TAPS`` moves the size most. Run r33-sizes (``make sizes``)
synthesised the RTL of commit 4258bc7 at 12, 16 and 32 taps, flat and with
the hierarchy kept, with the flow's script and settings. Each step of four
taps adds a FIR lane with its four taps of history and, in the register
file, the shadows, active taps and read multiplexer of the four taps. From
12 to 16 taps the lane takes 3,137 cells (348 flops) and the register file
1,375 (296 flops). From 16 to 32 taps a step adds 4,298 cells with the
hierarchy kept, of which 3,038 are the lane's and 1,260 the register
file's, against 4,287 in release 1.4 (run r27-sizes). The other units
differ by up to 654 cells between the syntheses with no change to their
RTL, which is the spread of the mapping.

.. list-table:: Standard cells per unit by ``LEAK_TAPS``, hierarchy kept, run r33-sizes
   :header-rows: 1

   * - Unit
     - 12 taps
     - 16 taps
     - 32 taps
   * - RLS engine
     - 73,895
     - 73,961
     - 74,549
   * - of which P-unit 0
     - 23,396
     - 23,543
     - 23,692
   * - of which P-unit 1
     - 23,491
     - 23,533
     - 23,665
   * - of which scalar unit
     - 25,199
     - 25,067
     - 25,391
   * - of which divider and sequencer
     - 1,721
     - 1,730
     - 1,713
   * - PA model
     - 12,398
     - 12,375
     - 12,378
   * - leakage FIR
     - 9,914
     - 13,051
     - 25,203
   * - basis generator
     - 7,257
     - 7,264
     - 7,336
   * - fractional delay
     - 5,675
     - 5,751
     - 5,736
   * - register file and AXI front end
     - 6,911
     - 8,286
     - 13,325
   * - receive path, port unit, ring controls, frame counter, reset
     - 2,571
     - 2,571
     - 2,571
   * - top level and memory wrappers
     - 19
     - 19
     - 19
   * - total
     - 118,640
     - 123,278
     - 141,117
   * - flops
     - 17,075
     - 17,719
     - 20,299

Every length passes the size check. At 32 taps the flat netlist is 22.3%
above the planned 115,000 cells and its count for the check is 83% of the
bar.

.. list-table:: Flat netlist by ``LEAK_TAPS``, run r33-sizes
   :header-rows: 1

   * - Figure
     - 12 taps
     - 16 taps
     - 32 taps
   * - standard cells
     - 118,167
     - 122,821
     - 140,656
   * - against the planned 115,000
     - +3,167 (+2.8%)
     - +7,821 (+6.8%)
     - +25,656 (+22.3%)
   * - size check, cells other than buffers and ties (at most 156,000)
     - 109,382, pass
     - 113,704, pass
     - 129,358, pass
   * - flops
     - 17,029
     - 17,673
     - 20,253
   * - cell area, memories aside (um²)
     - 15,775
     - 16,365
     - 18,786
   * - worst setup slack at SS, ``clk`` (ps)
     - +285.5
     - +314.6
     - +309.2
   * - worst setup slack at SS, ``aclk`` (ps)
     - +718.0
     - +703.7
     - +686.6

Release 1.4's flat netlists (run r27-sizes) had 114,421, 119,637 and 136,788
standard cells and +340.7, +319.7 and +319.7 ps at SS on ``clk``. Those
of commit c9ffd6d (run r28-sizes) had 117,250, 122,984 and 139,374 cells
and +335.7, +326.5 and +325.8 ps.

The slack is that of each flat netlist as synthesised, timed by OpenSTA
(in OpenROAD) with the SS Liberty files of the three flavours and the
memories' typical views as the flow loads them, and the functional
constraints with their uncertainty, derates, port budgets, drivers and
loads. The clocks are ideal with no latency, and each net carries only the
capacitance of its pins, because nothing is placed and the kit's Liberty
files have no wire-load model. The synthesis buffers are still in the
netlist. No endpoint fails at any length, so the TNS is zero. The figures
compare the lengths with one another and are no estimate of the placed
block, whose 12-tap netlist had +40.6 ps after the tree and its repair
(run r28). Paths at the memories rest on their typical views and are
estimates.

At every length the longest ``clk`` paths are in the P-units of the RLS
engine, whose RTL does not depend on ``LEAK_TAPS``. Most run through the
shift-and-add chain of pass E, from a shift pick or one step of the chain to
the next (for example ``u_rls.u_punit0.w_re[1]`` to ``w_re[2]``, the worst
at 12 taps). The worst at 16 taps runs from the shifted read of P into the
subtraction ahead of the chain (``p_re`` to ``x_diff_re`` in
``u_rls.u_punit1``). The comparison of a row with the smallest diagonal
(``diag_min`` to ``cap_rows``) has +304.0 ps at 12 taps. The worst FIR
path, into a lane's partial sum or carry, has +498.2 to +517.9 ps, and the
worst in the register file +604.4 to +648.5 ps. On ``aclk`` the worst path
runs at 12 and 16 taps from the first register of the core reset
(``u_reset.port_rst_n``, on ``clk``) to the AXI request registers, and at
32 taps from the register file's acknowledge (``u_regs.ack``, on ``clk``) to
the AXI read data register.

The final netlist of run r20 has 121,220 standard cells, with the clock
tree, the hold cells and the port-register taps added by the flow.
