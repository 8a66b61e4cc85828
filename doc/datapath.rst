Datapath
========

The transmit chain turns each transmit entry into a leakage estimate in six
units that run once a window: the coarse delay ring (``sic_txdelay``), the
polyphase fractional delay (``sic_fracdelay``), the basis generator
(``sic_basis``), the PA model (``sic_pamodel``) and the leakage FIR
(``sic_leakfir``). The receive path (``sic_rxpath``) subtracts the estimate
from every receive sample, and the observation ring (``sic_obsbuf``) keeps
the observation entries for the RLS engine. Every unit is bit-exact with the
reference model in ``model/sicmodel/datapath.py``.

Arithmetic
----------

A value written as an integer below is the stored two's complement word, so
a Q1.15 sample x stands for x/2^15. rne(v, n) divides v by 2^n and rounds
half to even, and sat_b saturates to a signed b-bit range. Complex products
are (a + jb)(c + jd) = (ac - bd) + j(ad + bc). Every sum is formed exactly
before the one rounding step of a unit.

Coarse delay
~~~~~~~~~~~~

``u_txd`` holds the transmit entries, I in bits 31 to 16 and Q in bits 15 to
0, at the address equal to the window number modulo 256. In window f + 1 the
entry of window f is written and the entry of window f - D is read, so that
x_c(f) = entry(f - D) for D from 0 to 255. D = 0 reads the entry written in the
same window. A fill count, cleared by the core reset and saturating at 256,
counts the entries written. The read returns zero unless D is below the fill
count after the write, so a word not written since the reset never reaches
the output. No entry comes before window 0, so the ring is first written
in window 1, with the entry of window 0.

Fractional delay
~~~~~~~~~~~~~~~~

The prototype h has 64 taps in Q2.16 with h[n] = h[63 - n]. Phase p (0 to 7)
uses the eight taps h[8m + 7 - p], m = 0 to 7, each of which sums to exactly
2^16:

.. math::

   y(f) = \mathrm{sat}_{16}\Big(\mathrm{rne}\big(\textstyle\sum_{m=0}^{7} h[8m+7-p]\, x_c(f-m),\ 16\big)\Big)

for I and Q separately. Each product is 34 bits and the sum 37 bits.

Basis generator
~~~~~~~~~~~~~~~

For the sample x = y(f), with I and Q in Q1.15:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Format
   * - b1
     - x · 4
     - Q1.17
   * - p2
     - I² + Q² (at most 2^31)
     - 32 bits, unsigned
   * - a3
     - min(rne(p2 · 2^g3, 15), 2^17 - 1)
     - 17 bits, unsigned, value a3/2^15
   * - b3
     - sat_18(rne(x · a3, 13)), I and Q
     - Q1.17
   * - a5'
     - min(rne(p2 · 2^g5, 15), 2^17 - 1)
     - 17 bits, unsigned
   * - a5
     - min(rne(a5' · a5', 15), 2^17 - 1)
     - 17 bits, unsigned
   * - b5
     - sat_18(rne(x · a5, 13)), I and Q
     - Q1.17

``g3`` and ``g5`` (0 to 15) are left shifts of \|x\|² before the limit, so the
third order carries a gain of 2^g3 and the fifth order a gain of 2^(2·g5).
The limit at 2^17 - 1 keeps a3 and a5 below 4.0, and b3 and b5 then
saturate as usual. Term j of the vector u(f), j = 4·k + d, is order 2k + 1
of sample f - d (k = 0 to 2, d = 0 to 3). Terms of earlier samples are kept
as computed, with the gain shifts of their own window.

PA model
~~~~~~~~

With w_j in Q3.15 and u_j in Q1.17, the output is

.. math::

   \mathrm{pa}(f) = \mathrm{sat}_{18}\Big(\mathrm{rne}\big(\textstyle\sum_{j=0}^{11} \overline{w_j}\, u_j(f),\ 15\big)\Big)

in Q1.17, I and Q separately, where the real part of each term is
w_r·u_r + w_i·u_i and the imaginary part w_r·u_i - w_i·u_r. The products are
36 bits and the sums 40 bits.

Leakage FIR
~~~~~~~~~~~

With taps c_t in Q1.17 (t = 0 to ``LEAK_TAPS`` - 1) and pa in Q1.17, the
estimate is

.. math::

   \mathrm{est}(f) = \mathrm{sat}_{16}\Big(\mathrm{rne}\big(\textstyle\sum_{t} c_t\, \mathrm{pa}(f-t),\ 19\big)\Big)

in Q1.15. Each lane sums 8 products of 36 bits in 39 bits, and the sum over
up to 8 lanes is 42 bits.

Receive subtractor and observation ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive output is sat_16(rx - est) for I and Q, with the estimate
register defined under `Receive path`_.

``u_obs`` holds the observation entries at the address equal to the window
number modulo 256, with the packing of ``u_txd``. An entry without a sample
is written as I = -32768 and Q = 0, and an incoming I of -32768 is written
as -32767. A read returns an invalid entry when the word holds I = -32768 or
when the entry was not written since the core reset, which the ring's own
fill count decides.

Fractional-delay prototype
--------------------------

The alignment is a true time delay. The coarse delay moves the reference by
whole samples, and the phase selects one of the eight branches of an 8x
interpolation filter, so the delay moves in steps of 1/8 sample with the
same group delay at every frequency of the channel, as a time-delay weight
does in "High Resolution Timing Vector for FPGA Implementation of a Phased
Array DBF", sections 3.2 and 4. A phase rotation would give the right delay
at one frequency only.

``model/gen_taps.py`` generates h as a Kaiser-windowed sinc, normalises each
branch to a sum of 1, and quantises it to Q2.16. The rounding residue of each
branch (a few LSB) is added to its largest tap and to the mirror of that tap,
so the branch sums are exactly 2^16 and the symmetry is kept. The window
parameter β and the cutoff are chosen by the generator as the pair, on a grid
of β from 0 to 8 in steps of 0.25 and cutoffs from 0.85 to 1.10 of the input
Nyquist frequency, that gives the smallest worst group-delay error over the
occupied band of a 50 MHz channel (48.6 MHz) while the branch gains stay
within ±1 dB there. The result is β = 2.0 and a cutoff of 0.95.

Because the prototype has an even length, phase p has a nominal group delay
of 3.0625 + p/8 samples. The fixed 3.0625 is part of the delay that the
coarse delay and phase are set to. The quantised taps give:

.. list-table::
   :header-rows: 1

   * - Band
     - Worst error to nominal
     - Worst spread within a phase
     - Gain
   * - 40 MHz
     - 0.095 sample (1.54 ns)
     - 0.166 sample (2.71 ns)
     - within ±0.56 dB
   * - 48.6 MHz (occupied)
     - 0.105 sample (1.71 ns)
     - 0.177 sample (2.87 ns)
     - within ±0.88 dB
   * - 50 MHz
     - 0.177 sample (2.88 ns)
     - 0.269 sample (4.38 ns)
     - within ±1.20 dB

With eight taps a branch, the error grows toward the band edge, where the
anti-imaging response of an 8x interpolator must already roll off. The model
test checks these figures from the committed taps.

Window schedule
---------------

Every unit is paced by ``frame_start``, ``frame_cycle`` and ``frame_index``
from the frame counter. Cycle c of a window is the cycle in which
``frame_cycle`` equals c, and "the end of cycle c" is the clock edge that
closes it. An output that a unit presents from window n is loaded at the end
of cycle 15 of window n - 1 and holds until the end of cycle 15 of window n.
Active configuration registers load at the end of cycle 0 of a window, so
each unit reads them within cycles 1 to 15 of the window in which it starts
work and cycle 0 of the next. Inputs are taken at the end of cycle 1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Works on window f in
     - Input taken
     - Configuration used
     - Output presented
   * - ``sic_txdelay``
     - f + 1
     - entry f, written in cycle 2, entry f - D read in cycle 3
     - D, read in cycle 2
     - x_c(f), window f + 2
   * - ``sic_fracdelay``
     - f + 2
     - x_c(f), end of cycle 1
     - p, end of cycle 1
     - y(f), window f + 3
   * - ``sic_basis``
     - f + 3
     - y(f), end of cycle 1
     - ``g3``, ``g5``, end of cycle 1
     - u(f), window f + 4
   * - ``sic_pamodel``
     - f + 4 and f + 5
     - u(f), cycles 2 to 13
     - w, cycles 2 to 13
     - pa(f), window f + 6
   * - ``sic_leakfir``
     - f + 6 and f + 7
     - pa(f), end of cycle 1
     - taps, cycles 1 to 15 and cycle 0 of f + 7
     - est(f) real part from cycle 0 and imaginary part from cycle 8 of window f + 7
   * - ``sic_rxpath``
     - from f + 8
     - est(f), end of cycle 15 of f + 7
     - ``cancel_en``
     - estimate register, window f + 8
   * - ``sic_obsbuf``
     - f + 1
     - observation entry f, written in cycle 2
     -
     - read port, any later window

A ``w_load`` pulse in cycle 0 of window n loads ``w_next`` into the active
coefficient set at the end of cycle 1, so the set serves u(n - 4) onward and
the COEF registers show it from cycle 2. ``w_next`` must hold its value in
cycles 0 and 1 of that window. The one exception is a restart pulse at the
RLS engine two cycles before the ``w_load`` pulse, in cycle 14 of window
n - 1. It clears ``w_next`` at the end of cycle 0, and the active set then
loads the cleared w.

Receive path
------------

The receive path has four register stages from pin to pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Holds the sample of pin cycle c in
   * - 1
     - port register (``sic_inport``, west edge)
     - c + 1
   * - 2
     - mid-core register
     - c + 2
   * - 3
     - subtract and saturate
     - c + 3
   * - 4
     - output register (east edge)
     - c + 4

Stage 3 loads sat_16(rx - est) from stage 2 and the estimate register as it
stands in cycle c + 2. ``rx_in_valid`` travels with the data. The estimate
register loads est(f) from ``sic_leakfir`` at the end of cycle 15 of window
f + 7, so it holds est(f) through window f + 8. It is cleared by the core
reset and at the end of every cycle in which ``cancel_en`` is low, and it
loads only while the frame counter runs. All units reset their state to
zero, so est(f) is zero for every f below 0 and the register holds zero up
to cycle T0 + 128.

Observation read port
---------------------

The RLS engine asks for the entry of window g by ``rd_req`` high for one
cycle k with ``rd_window`` = g modulo 256. ``rd_valid``, ``rd_i`` and
``rd_q`` stand in cycle k + 3 and hold until the next read. The ring write of
a window takes the macro in cycle 2, so ``rd_req`` must be in cycles 2 to 15
and a request in cycle 1 is ignored. The entry of window g can be read from
cycle 2 of window g + 1.

Multipliers and cycle budgets
-----------------------------

Every multiplier has registered operands and forms its product in one stage,
as a radix-4 Booth array reduced to a sum word and a carry word that are
registered. Sums of products are kept in the same carry-save form, so a
product reaches its accumulator two cycles after its operands are loaded. The
one carry-propagate add of a result is split over two cycles: the low part in
the first, the high part with rounding and saturation in the second. No stage
holds a carry-propagate add wider than 21 bits, because a 40-bit add takes
about 700 ps at the slow corner after technology mapping.

Rounding half to even is formed by adding half an output step before the
final add, which turns rounding half up into a truncation, and by clearing
the last bit of the result when the discarded bits are all zero. The half
step is the start value of an accumulator, or for a single product a bit in
the empty low part of a Booth row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Real multipliers
     - Products a window
     - Issue cycles
     - Result
   * - ``sic_fracdelay``
     - 2 (16 × 18)
     - 16
     - 2 to 9
     - sums complete at the end of cycle 11, low part added at cycle 12, rounded into the output at cycle 15
   * - ``sic_basis``
     - 2
     - 7
     - 2 (I², Q²), 8 (a5'², I·a3), 9 (Q·a3), 12 (I·a5, Q·a5)
     - low part added two cycles after issue, high part in the register that takes the result, b5 at cycle 15
   * - ``sic_pamodel``
     - 4
     - 48
     - 2 to 13, term j in cycle 2 + j
     - sums complete at the end of cycle 15, low part added at cycle 0 of the next window, rounded at cycle 1
   * - ``sic_leakfir``
     - ⌈``LEAK_TAPS``/4⌉
     - 4 · ``LEAK_TAPS``
     - 1 to 15 and 0 of the next window
     - real part rounded at cycle 15, imaginary part at cycle 7 of the next window

In the basis generator I² and Q² are joined in carry-save form before the low
add, and p2 is registered at cycle 5. The shift of p2 by ``g3`` and ``g5`` is
registered at cycle 6 with its round and sticky bits and a flag for a shifted
value of 2^17 or more, and the limited a3 and a5' at cycle 7. The products
that are rounded carry 2^12 (b3, b5) or 2^14 (a5) in rows 7 and 8 of the Booth
array, whose low bits are otherwise empty.

Operand selects and accumulator controls come from local flops that are
loaded a cycle ahead from the frame cycle (a term index, a decoded flag, or in
the basis generator a copy of the cycle), so the frame counter drives only a
few flops in each unit.

Leakage FIR lanes
~~~~~~~~~~~~~~~~~

Lane l serves taps 4l to 4l + 3 with one multiplier and one accumulator, so
a four-tap step of ``LEAK_TAPS`` adds one lane (one 18 × 18 multiplier) and
288 flops of taps and delay line. Slot s of a window is issued in cycle s + 1
(slot 15 in cycle 0 of the next window). Slots 0 to 7 form the real part in
the order c_r·pa_r (added) and c_i·pa_i (subtracted) for the four taps, and
slots 8 to 15 the imaginary part as c_r·pa_i and c_i·pa_r, both added. The
delay line shifts at the end of cycle 1, after slot 0, so slot 0 takes its
sample one place earlier (from the PA output for lane 0). Taps at or above
``LEAK_TAPS`` are zero.

Each lane keeps its sum in carry-save form, and a subtracted product enters
as its two inverted words with two carry-in ones. Lane 0 starts its sums at
2^18 for the rounding. One-hot picks of the tap and the sample, the
first-product flag and the subtract flag are registered a cycle ahead in every
lane, and the operand selects are AND-OR gates on the picks. The lane sums are
merged in one registered carry-save stage (pairs, fours, then all eight, with
absent lanes passed around) at the end of cycle 11 for the real part and at
the end of cycle 3 of the next window for the imaginary part. The low 21 bits of the
result are added in the next cycle, and the high bits with rounding and
saturation as the estimate register loads. Both stages share a gate that is
open for the edges at the end of cycles 3, 4, 11 and 12, and the value that
either stage loads on its other edge of a pair is never read.

Quiet gating
------------

Each unit counts the windows in which its input was zero. Once that count
passes the unit's quiet limit, every register of the unit holds zero, and
its coarse clock gate stays closed from the next window until a nonzero
input arrives. The input is examined in cycle 0, and the gate opens for the
edge at the end of cycle 1, which is where every unit takes its input. The
outputs are the same as with the clock running.

.. list-table::
   :header-rows: 1

   * - Unit
     - Input examined
     - Quiet limit (windows)
     - Reason
   * - ``sic_txdelay``
     - transmit entry
     - 256
     - every ring word is then zero, and the macro is not accessed
   * - ``sic_fracdelay``
     - x_c
     - 8
     - delay line of 8 samples
   * - ``sic_basis``
     - y
     - 4
     - term history of 4 samples
   * - ``sic_pamodel``
     - u
     - 2
     - the sum of a window is rounded in the next
   * - ``sic_leakfir``
     - pa
     - ``LEAK_TAPS`` + 1
     - delay line and the imaginary half that ends in the next window
   * - ``sic_obsbuf``
     - observation entry valid
     - 256
     - every ring word is then invalid, and the macro is not written

While ``sic_txdelay`` or ``sic_obsbuf`` is quiet, a zero or invalid entry is
not written and the fill count does not advance. The skipped words already
hold zero (or the invalid code), or lie beyond the fill count, so reads are
unchanged. The PA model and the FIR form part of a window's result in the
next window, and a unit whose previous window was gated takes that part as
zero, which it is.

Within a unit, register groups that load once a window have their own gates
behind the coarse gate: the input or delay line register (cycle 1), the
multiply-accumulate pipeline (its issue span), the final add where it has
cycles of its own, and the output register (cycle 15). The PA coefficient
set has a gate of its own on ``clk``, opened by ``w_load``, because a new set
must load while the unit is quiet. Every enable is a flop loaded one cycle
before its edge, and every gate is a ``sic_clkgate`` with ``scan_en`` as test
enable. The enables are open during the core reset so that the gated
registers see it, and gated registers also clear on the first edge after the
reset, which those enables still pass. The core reset must last at least two
cycles.

Unit ports
----------

All units take ``clk``, ``rst_n`` (the core reset replica) and, where they
gate, ``scan_en``. The frame inputs are ``frame_run``, ``frame_start``,
``frame_cycle[3:0]`` and, for the rings, ``frame_index[7:0]``, which holds the
window number through the window. Vectors of terms or taps are packed with
element j in bits [18j + 17 : 18j].

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``sic_txdelay``
     - ``entry_i``, ``entry_q`` [15:0], ``delay`` [7:0], ``sram_rdata`` [31:0]
     - ``xc_i``, ``xc_q`` [15:0], ``sram_ce``, ``sram_we``, ``sram_addr`` [7:0], ``sram_wdata`` [31:0]
   * - ``sic_fracdelay``
     - ``xc_i``, ``xc_q`` [15:0], ``phase`` [2:0]
     - ``y_i``, ``y_q`` [15:0]
   * - ``sic_basis``
     - ``y_i``, ``y_q`` [15:0], ``g3``, ``g5`` [3:0]
     - ``u_i``, ``u_q`` [215:0]
   * - ``sic_pamodel``
     - ``u_i``, ``u_q`` [215:0], ``w_next_i``, ``w_next_q`` [215:0], ``w_load``
     - ``pa_i``, ``pa_q`` [17:0], ``coef_i``, ``coef_q`` [215:0]
   * - ``sic_leakfir``
     - ``pa_i``, ``pa_q`` [17:0], ``tap_i``, ``tap_q`` [18·``LEAK_TAPS`` - 1:0]
     - ``est_i``, ``est_q`` [15:0]
   * - ``sic_rxpath``
     - ``rx_in_valid``, ``rx_in_i``, ``rx_in_q`` [15:0], ``est_i``, ``est_q`` [15:0], ``cancel_en``
     - ``rx_out_valid``, ``rx_out_i``, ``rx_out_q`` [15:0]
   * - ``sic_obsbuf``
     - ``entry_valid``, ``entry_i``, ``entry_q`` [15:0], ``rd_req``, ``rd_window`` [7:0], ``sram_rdata`` [31:0]
     - ``rd_valid``, ``rd_i``, ``rd_q`` [15:0], ``sram_ce``, ``sram_we``, ``sram_addr`` [7:0], ``sram_wdata`` [31:0]

The ring units drive the wrapper ``sic_sram_256x32`` (``clk``, ``ce_in``,
``we_in``, ``addr_in``, ``wd_in``, ``rd_out``, with the macro instance
``u_macro``), which the top level instantiates as ``u_txd`` and ``u_obs``.
The SRAM control signals of both rings come from flops, and the write data
comes from the entry registers, which hold still through the write.

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
     - Worst setup slack alone (ps)
   * - ``sic_txdelay``
     - 460
     - 672
   * - ``sic_fracdelay``
     - 5,731
     - 528
   * - ``sic_basis``
     - 7,754
     - 457
   * - ``sic_pamodel``
     - 12,165
     - 498
   * - ``sic_leakfir``, 12 taps
     - 9,726
     - 504
   * - ``sic_leakfir``, 16 taps
     - 12,805
     - 510
   * - ``sic_leakfir``, 32 taps
     - 25,040
     - 508
   * - ``sic_rxpath``
     - 608
     - 630
   * - ``sic_obsbuf``
     - 344
     - 663

The counts come from the block's synthesis script run on each unit alone
(each module mapped on its own, LVT, RVT and SLVT libraries at the slow
corner), before scan insertion and placement buffering. The slack is that of
the unit's netlist at the slow corner with a 1017.25 ps clock, 30 ps of
uncertainty and a 5% late derate, without wires, and with the unit's inputs
and outputs taken as register pins. Placement adds about 200 to 300 ps of
wire, fanout and derate, so every unit is kept above 300 ps here.
