Prizzi-SIC specification
========================

Prizzi-SIC estimates the uplink leakage into the paired receiver of a subband
full-duplex modem and subtracts it from every receive sample in the time
domain. The transmit reference is delayed to line up with the leakage,
expanded into a memory-polynomial basis, passed through an adaptive PA model
and a leakage FIR whose taps firmware loads, and the result is subtracted from
the receive stream. An RLS engine fits the PA model to the observation path.
The modem carries one instance per transmit chain.

The block is a flat hard macro named ``sic`` with about 52,000 standard cells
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
