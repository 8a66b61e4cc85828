Verification
============

The top-level testbench ``sic_tb`` drives ``sic`` only at its pins and
checks only its pins. It instantiates the block once as ``dut`` with its
default parameters and holds ``scan_in`` at zero, and ``scan_en`` too except
in ``scan_shift``. Every run except ``reset_cycles`` and ``axi_reset`` reads
its stimulus and its expected results from case files that
``tests/gen_cases.py`` writes with the reference model, so the testbench
holds no arithmetic of the design, and the same files serve the RTL and every
netlist.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (1.01725 ns by default).
``aclk`` has twice that period and rises with every second rising edge of
``clk``, starting with the first. Cycles are counted as in the interface
description, and cycle 0 ends with the first rising edge of ``clk``. The
testbench drives the inputs of cycle n and samples the outputs of cycle n at
the falling edge inside cycle n, so ``aclk`` rises at the end of every
even-numbered cycle.

While ``scan_en`` is high, both clocks run at 100 MHz from one edge, as in
shift on the tester. ``aclk`` then rises with every rising edge of ``clk``
and falls with its falling edge, except at the end of an odd cycle in which
``scan_en`` rises, where ``aclk`` is already high. The cycle in which
``scan_en`` rises keeps the functional period, the one in which it falls
lasts 10 ns, and from the end of that cycle ``aclk`` follows the functional
phase again. The generator gives the model the same ``aclk`` edges. The RTL
has no scan chains, so in shift every clock gate is open and every flop takes
its functional input.

A stimulus record applies in one cycle. It drives one sample on one of the
three input streams (the valid is high for that cycle only, and the data keep
their last value), sets ``rst_n``, ``aresetn`` or ``scan_en``, queues an
AXI4-Lite write or read, switches checking on or off, opens or closes the
measurement window, or ends the run.

The AXI4-Lite master steps at every rising edge of ``aclk``. It keeps one
write and one read in flight, independently of each other, each in the order
of the stimulus. A write raises AWVALID and WVALID, each after its own delay
of 0 to 3 ``aclk`` cycles, and drops each on its handshake. BREADY is high
unless the write asks for a late response, in which case it rises 0 to 3
cycles after BVALID. Reads use ARVALID and RREADY in the same way. When
``aresetn`` falls, the master drops every valid in the same cycle and
abandons the transfers in flight. Transfers still queued start at the first
``aclk`` edge after the reset ends, which gives an access in the first cycle
after the reset.

While checking is on, every cycle is compared with the model:

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``rx_out_valid``
     - high exactly in the cycles that the model gives, never unknown
   * - ``rx_out_i``, ``rx_out_q``
     - equal to the model in every cycle, valid or not
   * - B channel
     - every handshake (BVALID and BREADY high at an ``aclk`` edge) in the
       cycle that the model gives, with its BRESP
   * - R channel
     - every handshake in the cycle that the model gives, with its RRESP and
       RDATA

A handshake that the model does not give, or one that does not come, is an
error. The ready outputs are therefore checked through the cycles of the
responses, including AWREADY, WREADY and ARREADY held low during a reset or a
pending commit. Checking starts 6 cycles after the first reset ends, because
the outputs are not defined before the reset has reached them.

A run passes when it reaches its end record with every expected output and
response seen and no error, and then prints ``BENCH PASS`` as its last line.
It prints ``BENCH FAIL`` at the tenth error, when a case file is missing or
does not match its header, or when the watchdog finds the end record overdue.

Case files
----------

``tests/gen_cases.py`` builds the stimulus of each run from fixed seeds and
steps the cycle-level model of the block (``sicmodel.top``) with the same pin
values, driven by the same AXI4-Lite master written again in Python. It
writes three files for each run into ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.stim.hex``
     - stimulus records in cycle order
   * - ``NAME.rx.hex``
     - every valid receive output, and every cycle in which the receive
       output data change while the valid is low
   * - ``NAME.axi.hex``
     - every B and R handshake, with its cycle, response and read data

Each file is read with ``$readmemh``. It opens with a comment line that names
the generator, followed by a header record with the number of records, which
the testbench checks. A record is 96 bits: the cycle in [95:64], the kind in
[63:56], an argument in [55:32] and the data in [31:0]. Stream samples carry
I in [31:16] and Q in [15:0]. For an AXI4-Lite transfer the argument holds the
address in [11:0], WSTRB in [15:12], the AWVALID or ARVALID delay in [17:16],
the WVALID delay in [19:18], the BREADY or RREADY delay in [21:20], and in
[22] a mark on the read whose data give the ``update_cycles`` figure. The
files are regenerated from the project's root with ``python3
tests/gen_cases.py``, which takes about 16 seconds and writes about 3 MB.

The transmit stream is complex Gaussian noise shaped by a 9-tap Hann window
and scaled to -20 dBFS. A memory polynomial of orders 1, 3 and 5 with one
sample of memory stands in for the PA, and its output, 13 windows later, is
the observation stream. The receive stream is the PA output through a
leakage channel with as many taps as the leakage FIR, 15 windows later, plus
a wanted signal at -60 dBFS. The same channel, rounded to Q1.17, is loaded as
the leakage taps, so the RLS engine has a real PA model to fit. In the ``workload`` run the receive output
is 26 dB below the receive input from window 300 on, and 30 dB below it in
the last 1,000 windows.

Runs
----

Every run starts with both resets asserted for 32 cycles, except
``reset_min``. Unless the table says otherwise, all three streams carry one
sample a window, the observation and receive samples 5 and 9 cycles after the
transmit sample, and the block runs with a coarse delay of 3, phase 2,
``g3`` 5, ``g5`` 10, s = 8, δ = 2^8 and a threshold of 4.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14

   * - Run (``+test=``)
     - Stimulus
     - Review rows
   * - ``workload``
     - 3,000 windows with adaptation on, observation gaps of 4 windows and
       of 1 window, and one observation sample with I = -32768. The status,
       counters and coefficients are read every 500 windows and at the end.
       Prints the three figures.
     - R2, R3, R9, C3, S2
   * - ``frozen``
     - 2,000 windows, adaptation frozen after 500. Counters and
       coefficients are read before and during the frozen part.
     - partial load
   * - ``idle``
     - Idle from reset, with observation samples before the first transmit
       sample, then one burst of 80 windows, 600 quiet windows, and a
       receive probe that must pass unchanged.
     - C1, C9
   * - ``bursts``
     - Transmit bursts with gaps of 30 and 320 windows, observation bursts
       with other gaps, observation samples in the last cycle of their
       window, a burst off the grid of the first sample in four different
       cycles, and a transmit and an observation overrun, each flag cleared
       by W1C.
     - R1, C2
   * - ``commit_phases``
     - A commit followed at once by writes of the next tap and delay set,
       with the commit landing in each of the 16 cycles of a window. The two
       segments start the frame in an even and in an odd cycle.
     - R5
   * - ``collisions``
     - Reset values and unmapped addresses. A read and a write of one address
       in the same ``aclk`` cycle and one or two cycles apart, for every kind
       of register, with channel delays. Partial byte strobes. Writes while a
       commit is pending. ``STATUS`` cleared in each cycle around the
       hardware setting it.
     - R5, R6
   * - ``resets``
     - Each reset alone and both together in mid-traffic, with accesses
       during each reset and in the first cycle after it, and two core
       resets that end in cycles of different parity.
     - R6, S1
   * - ``reset_min,reset_cycles``
     - Both resets at their minimum length from the start, then each reset
       alone and both together at the minimum length, started in each of
       the 12 cycles of a write in flight. ``reset_cycles`` and
       ``axi_reset`` then run on in the same simulation (see "Resets").
     - R6
   * - ``delay_after_reset``
     - A coarse delay of 100 with ``obs_delay`` 240 committed right after
       the reset, and after a second reset a delay of 255 with
       ``obs_delay`` 0.
     - R7, C4
   * - ``rls_phases``
     - A restart, a λ change, a threshold change and a freeze in each of the
       16 windows of an update, a restart with a capture and during the
       initialisation pass, adaptation enabled in each cycle from 18 before
       to 13 after a capture (in two segments of different parity),
       ``obs_delay`` and λ values beyond their limits, and a restart while
       frozen with a new δ.
     - R4, C6, C8, S5
   * - ``saturation``
     - Full-scale transmit, observation and receive values, a receive
       sample in every cycle, taps and gain shifts at their limits, and
       s = 4. After a second reset, 656 windows at s = 4 that reach exact
       ties in the λ step of pass E (see below). After a third reset, 640
       windows with δ = 2^34 (taken by a restart), a transmit input of one
       to three counts (-94 dBFS) and a threshold of 0, so that the
       coefficient step drops only 8 to 11 bits of its product. The first
       four coefficients are read every 64 windows.
     - saturation
   * - ``rounding_ties``
     - 320 windows with adaptation on and one leakage tap of -131072
       (-1.0) with the others zero, so that every PA output of 2 modulo 4
       makes an exact tie in the FIR. Adaptation is then frozen, and
       isolated transmit pulses follow, 32 windows apart, six at each of
       the eight phases. The first four hold I or Q at -32768, 16384 or
       -16384, which puts the odd taps of the phase (the taps of 2 modulo 4
       for ±16384) on a tie of the fractional delay. The last two reach a
       tie of the PA model. The generator draws the free values of each
       pulse against the coefficients read back after the freeze and keeps
       a draw whose estimates change if that unit rounds ties up.
     - rounding

The main bench holds the twelve runs that the sign-off command allows, so
the directed runs ``tap_holdoff``, ``cap_rows``, ``negative_diagonal``,
``rls_fit`` and ``scan_shift`` run in a design of their own at 12 taps, and at
16 and 32 taps with the other runs of that length (see "Other leakage FIR
lengths"). The coverage and mutant checks run the main bench only, so these
five runs do not count there.

The second segment of ``saturation`` writes δ = 2^22, which a restart in
window 64 takes, so the updates before it must keep the δ = 2^8 latched at
the reset. In the first 352 windows the transmit magnitude is at most 1200
with ``g3`` 12, so the fifth-order terms are exactly zero, and rows 8 to 11
reach the cap once their diagonal lies 2^14 above the smallest. From window
352 the input is at -20 dBFS with ``g3`` 5. The fifth-order terms are then
rare and tiny, so rows 8 to 11 stay at the cap while the gain step moves
their entries, and pass E scales those entries in 18 updates. At s = 4 the
scaling by λ ends in an exact tie in 20 parts, with at least two odd and two
even results in each part of each P-unit, and 574 scaled parts have the half
bit set with nonzero bits below it. From window 576 ``g5`` is 6, which takes
the rows off the cap, so that the ties reach the coefficients and the receive
output. The generator fails unless the run has completed updates with no
row, some rows and every row at the cap. The run takes 29,754 cycles at 12
taps.

``cap_rows`` holds covariance rows at the cap in sets that change during the
run (see "Rows at the cap" in the RLS engine description). It sets s = 4 and
δ = 2^22, which a restart after the settings takes, and runs four phases:

.. list-table::
   :header-rows: 1
   :widths: 10 52 38

   * - Windows
     - Stimulus
     - Rows at the cap
   * - 0 to 479
     - Transmit magnitude at most 1200, ``g3`` 12 and ``g5`` 0. From
       window 240 the PA output is scaled by 0.8·e^(j0.6) in the observation
       and the receive stream, and s is 9.
     - every row in the first three updates, then none while rows 8 to 11
       climb from δ, and rows 8 to 11 from window 291, once they lie 2^14
       above the smallest diagonal. The fifth-order terms are exactly zero,
       because p2 stays below 2^22, where a5 rounds to zero at ``g5`` = 0.
   * - 480 to 799
     - -20 dBFS, ``g3`` 5, ``g5`` 10, s = 4, a threshold of 4 and
       ``RLS_DELTA`` = 14, with a restart after four updates
     - rows 8 to 11 once more, then rows 9 to 11, rows 9 and 10 and none,
       and every row for two updates after the restart
   * - 800 to 1119
     - Transmit magnitude at most 40 and a threshold of 0, with a restart
       after two updates
     - none before the restart and every row after it, because uᴴPu stays
       below 2^-s, so α is zero and no row falls
   * - 1120 to 1439
     - as from window 480, without the restart
     - every row for two more updates, then none from window 1171

The coefficients, ``STATUS`` and the counters are read at the end of each
phase. The generator counts the completed updates of each kind from the row
mask that the model returns, prints the counts, and fails when a kind has
none. At every length 46 updates have no row at the cap, 15 have some rows
at it and others below, so that pass E writes entries with one row at the
cap, and 25 have every row at it (run r32-bench). The run takes 23,824
cycles at 12 taps.

``negative_diagonal`` is ``cap_rows`` without the change of δ and the
restart in its second phase. The rows left at δ = 2^22 meet the loud input
with q far above 1, and the rounding of the gain step drives a diagonal
negative while q stays positive. The engine reloads P on that diagonal,
twice in the run, and the generator fails unless a reload with q positive
occurs. The run takes 23,824 cycles at 12 taps.

``rls_fit`` gives the engine a linear fit with known coefficients at the
ports. It writes ``RLS_LAMBDA`` = 4, ``RLS_DELTA`` = 8, ``RLS_THRESH`` = 0,
``GAIN`` with ``g3`` = ``g5`` = 4, ``DELAY`` = 0 with a commit and
``OBS_DELAY`` = 0, and then ``CTRL`` with ``cancel_en``, ``adapt_en`` and
``restart``. No leakage taps and no receive stream are given.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stream
     - One sample a window
   * - transmit
     - I and Q each uniform from -4326 to 4326 (about -19 dBFS), except that
       2% of the values are drawn from -32768, 32767, -32767, 0, 1, -1, 16384
       and -16384
   * - observation, window f + 8
     - w_trueᴴu(f) rounded to Q1.15, plus noise uniform from -19 to 19 LSB in
       each part, with each part of w_true uniform from -11173 to 11173
       (Q3.15)

The update that captures u(f) in window f + 4 reads the observation entry
of window f + 8. The generator forms u(f) of every window with the model's
fractional delay and basis generator, and fails when a capture of the model
takes any other u. The first capture takes the zero u of the window before
the first sample and reloads P. The 300 updates after it complete, and the 24
``COEF`` words are read after each, from 8 cycles after the next capture, when
its coefficients are active. The generator also prints the mean norm of
w - w_true over updates 150 to 300, as the model gives it.

``scan_shift`` adapts with the settings of the other runs and raises
``scan_en`` four times while an update is running. Each shift is followed by
a core reset of 2 cycles and an AXI reset of one ``aclk`` cycle, which starts
in the first odd cycle from the given offset after the core reset. Checking
is off from the cycle in which ``scan_en`` rises to 6 cycles after the later
reset ends, because the functional state is free in shift. The settings are
then written again, and three updates later ``STATUS``, the counters and
every ``COEF`` word are read, before the next shift and at the end of the run.
The generator fails when ``scan_en`` does not rise 90 to 96 cycles after a
capture of the model. An assertion of the RTL that stops the simulation in
shift fails the run.

.. list-table::
   :header-rows: 1

   * - Shift
     - ``scan_en`` high from
     - Cycles of shift
     - ``rst_n`` low from
     - ``aresetn`` low from
   * - 1
     - capture + 90
     - 170
     - 1 cycle after ``scan_en`` falls
     - the start of the core reset
   * - 2
     - capture + 93
     - 168
     - 2 cycles after
     - 4 cycles after the start of the core reset
   * - 3
     - capture + 94
     - 171
     - 1 cycle after
     - 9 cycles after
   * - 4
     - capture + 96
     - 173
     - 3 cycles after
     - 2 cycles after

Resets
------

``resets``, ``reset_min`` and ``delay_after_reset`` take their expected
outputs from the model, like every other run. ``reset_cycles`` has no case
files. The testbench predicts its outputs from the rules of the interface
description (sections "Register access" and "Resets"), so those rules are
checked against the RTL without the model, and a fault that the model shares
with the RTL there is found. The test runs on from the last cycle of
``reset_min`` in the run ``+test=reset_min,reset_cycles``, because the
sign-off command takes at most twelve runs. Given alone
(``+test=reset_cycles``), it starts in cycle 0.

The test opens with both resets at their minimum length, 2 ``clk`` cycles of
``rst_n`` and one ``aclk`` cycle of ``aresetn``, and reads ``ID``,
``RLS_LAMBDA`` and ``STATUS``. Then 72 cases follow, 160 cycles apart. Each
case writes ``OBS_DELAY`` and then presents a read of it (cases 1 to 36) or a
second write to it (cases 37 to 72) with its valid from cycle P. A reset of
minimum length starts in one of the 12 cycles from P - 2 to P + 9, which span
the transfer from its valid to its response in both phases of ``aclk``. The
core reset alone, the AXI reset alone and both together take 12 cases each
for the read and for the write. A write and a read of ``RLS_THRESH`` are
presented at the first ``aclk`` edge at which the master may drive after the
reset, and ``OBS_DELAY``, ``STATUS`` and ``RLS_THRESH`` are read 80 cycles
later. After a core reset whose last cycle at the pin is R, transmit samples
come in cycles R + 2 and R + 3, which must be ignored, and then one a window
from R + 4, so ``STATUS`` must show ``frame_run`` without ``tx_overrun`` or
``tx_misaligned``. A receive sample is sent in every cycle, and cancellation
stays disabled.

These outputs are compared in every cycle, the AXI4-Lite outputs from the
sixth cycle of the test and the receive outputs from the fourth:

.. list-table::
   :header-rows: 1

   * - Output
     - Expected
   * - ``rx_out_valid``
     - low in cycles L + 4 to R + 7 of every core reset (``rst_n`` low at
       the pin in cycles L to R), else ``rx_in_valid`` of four cycles before
   * - ``rx_out_i``, ``rx_out_q``
     - while valid, the receive sample of four cycles before
   * - AWREADY, WREADY, ARREADY
     - high exactly when the core is running, the front end is out of reset,
       the last ``aclk`` edge did not sample ``aresetn`` low, and the front
       end holds no transfer of its channel and none is outstanding
   * - BVALID, RVALID
     - high from two ``aclk`` cycles after the request is issued until the
       handshake or the first ``aclk`` edge that samples ``aresetn`` low
   * - RDATA
     - the data of the last read response, zero after an AXI reset, with
       ``STATUS.rls_busy`` left out, and not compared in the ``aclk`` cycle
       after an edge that samples ``aresetn`` low
   * - BRESP, RRESP
     - OKAY while valid

The testbench's model of the front end issues a request at the first
``aclk`` edge, at least one ``aclk`` cycle after its acceptance and four
after the last request, at which the core is running, the older request
first and the write first on a tie. A write changes its register two cycles
after the issue, a read samples it in the issue cycle, and the register file
takes its reset values while it is in reset (cycles L + 3 to R + 3). The
front end is reset at every ``aclk`` edge E for which ``aresetn`` was low at
the pin in cycle E - 3, and it then holds nothing and owes no response. Its
valid and ready outputs are already low after every edge E at which
``aresetn`` was low in cycle E - 1. The cases reach every outcome that the
interface description gives: a transfer held through a core reset and
performed after it on the reset registers, a transfer dropped by the AXI
reset, a request performed whose response the AXI reset loses, and a transfer
completed before either reset.

``axi_reset`` runs on from the end of ``reset_cycles`` and can also be given
alone (``+test=axi_reset``). It has no case files and no model of the front
end. It drives the AXI4-Lite pins itself and checks two rules in every cycle:
AWREADY, WREADY, ARREADY, BVALID and RVALID are low in every ``aclk`` cycle
that starts at an edge that sampled ``aresetn`` low, and every B or R
handshake answers a write or read that the front end accepted after the last
AXI reset. Each response must come within 40 ``aclk`` cycles of its request,
and read data must equal the value last written. The test opens with both
resets at their minimum length and then runs two cases for each AXI reset
length of 1, 2 and 3 ``aclk`` cycles, with ``rst_n`` high throughout:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Sequence
   * - responses waiting
     - BREADY and RREADY low, a write and a read of ``RLS_THRESH`` until
       BVALID and RVALID are both high, and 2, 4 or 6 cycles more. Then the
       AXI reset, with BREADY and RREADY high from its end on. A read of
       ``RLS_THRESH`` presented in the first cycle after the reset must
       return the value written before it, and be the only response.
   * - idle
     - every ready high and no transfer in flight. Then the AXI reset, and a
       write and a read of ``RLS_THRESH`` presented in the first cycle after
       it, which must be answered once each with the new value.

.. list-table:: Reset cases and the runs that cover them
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Test
     - Run
   * - core reset alone in mid-traffic, adaptation on
     - ``resets`` (two resets of 5 cycles, ending in cycles of either
       parity)
     - ``signoff run signoff/sic.toml --only lock,design,bench``,
       2026-12-25
   * - AXI reset alone in mid-traffic
     - ``resets``, ``reset_cycles`` (24 cases)
     - the same
   * - both resets together in mid-traffic
     - ``resets``, ``reset_cycles`` (24 cases)
     - the same
   * - access in the first cycle after a core reset
     - ``resets``, ``reset_cycles`` (48 cases at the minimum length)
     - the same
   * - access in the first cycle after an AXI reset
     - ``resets``, ``reset_cycles`` (48 cases at the minimum length)
     - the same
   * - both resets at their minimum length together
     - ``reset_min`` (at the start and in 12 cycles of a write),
       ``reset_cycles`` (at the start and in 24 cases)
     - the same
   * - each reset alone at its minimum length
     - ``reset_min``, ``reset_cycles``
     - the same
   * - minimum length in each cycle of a write between the clocks
     - ``reset_min`` (model), ``reset_cycles`` (rules)
     - the same
   * - minimum length in each cycle of a read between the clocks
     - ``reset_cycles``
     - the same
   * - transmit samples up to R + 3 ignored, T0 at R + 4
     - ``reset_cycles``
     - the same
   * - ring contents after a reset
     - ``delay_after_reset``
     - the same
   * - valid and ready outputs in the ``aclk`` cycles after ``aresetn`` is
       sampled low, with responses waiting or the front end idle, and an
       access in the first cycle after the reset
     - ``axi_reset`` (AXI resets of 1, 2 and 3 ``aclk`` cycles),
       ``reset_cycles``
     - ``+test=axi_reset`` and ``+test=reset_cycles`` on a copy of the RTL
       of commit 84c5a09 with the output registers also reset by
       ``aresetn`` at the pin (see below)
   * - scan shift during an update, then both resets at their minimum
       length
     - ``scan_shift`` (four shifts)
     - ``bench-taps12``, ``bench-taps16`` and ``bench-taps32`` on commit
       84c5a09, and the run alone with assertions off (see below)
   * - from a random start state
     - every run, on both netlists, from three random starts and from all
       ones (the sign-off gatesim check), ``reset_min`` opening with both
       resets at their minimum length
     - sign-off run of r20n for ``reset_min``, before ``reset_cycles`` was
       added; ``reset_min,reset_cycles`` on the synthesis netlist of r20,
       2026-12-25 (see below)

Each check of ``reset_cycles`` was seen to fail once, with one expectation
changed in a scratch copy of the testbench and the test run alone:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Expectation changed
     - First error
   * - receive output valid again one cycle early (R + 7)
     - cycle 8: ``rx_out_valid is 0, expected 1``
   * - receive data from three cycles before
     - cycle 9: ``rx_out is 4b0e d28f, expected 961d a51e``
   * - core running from ``rst_n`` one cycle later
     - cycle 6: ``awready wready arready are 000, expected 111``
   * - front end reset from ``aresetn`` in cycle E - 1
     - cycle 2061: ``rdata is 0000008b, expected 00000000``
   * - read response two ``aclk`` cycles late
     - cycle 13: ``bvalid rvalid are 01, expected 00``
   * - read data kept through the AXI reset
     - cycle 2063: ``rdata is 00000000, expected 0000008b``
   * - ``OBS_DELAY`` kept through the core reset
     - cycle 309: ``rdata is 00000000, expected 00000001``
   * - T0 at R + 3
     - cycle 235: ``rdata is 00000020, expected 00000062``
   * - read first when both were accepted at one edge
     - cycle 151: ``bvalid rvalid are 10, expected 01``
   * - requests two ``aclk`` cycles apart
     - cycle 153: ``bvalid rvalid are 00, expected 01``
   * - ``frame_run`` never set
     - cycle 235: ``rdata is 00000020, expected 00000000``
   * - BRESP expected as 1
     - cycle 127: ``response is not OKAY``
   * - test ended 140 cycles early
     - cycle 11540: ``axi transfers still open at the end of reset_cycles``

The two rows of the AXI reset were run on a copy of the RTL whose valid and
ready outputs are also reset by ``aresetn`` at the pin. On an RTL whose
outputs clear only at the front end's reset edge, one ``aclk`` edge later,
the unchanged test fails in cycle 2061 with ``awready wready arready are 111,
expected 000``, and ``axi_reset`` alone fails with these first errors:

.. code-block:: text

   ERROR cycle 29: awready wready arready bvalid rvalid are 00011 after aresetn was sampled low
   ERROR cycle 30: write response with no write accepted since the last AXI reset
   ERROR cycle 30: read response with data 00000100 and no read accepted since the last AXI reset
   ERROR cycle 51: awready wready arready bvalid rvalid are 11100 after aresetn was sampled low
   ERROR cycle 131: write and read responses after the AXI reset never came

On the RTL of commit 84c5a09, ``scan_shift`` stops at every length on the
assertion at line 385 of ``sic_rls_punit.sv``, 102 shift cycles after
``scan_en`` first rises. With every assertion switched off from the cycle in
which ``scan_en`` rises until checking resumes after the resets
(``$assertoff`` and ``$asserton`` in a scratch copy of the testbench), the
run passes at 12 taps, and with every assertion off (``+verilator+noassert``)
it passes at 12, 16 and 32 taps.

The bench on the RTL starts its flops and memories at zero. From an all-ones
start (``+verilator+rand+reset+1``) and from the random start of seed 1
(``+verilator+rand+reset+2``), each of the twelve runs stops at the first or
second ``clk`` edge on an assertion of the RTL (in ``sic_rls_seq`` or
``sic_rls_punit``), before the reset has reached the engine, because the flops
that enable those assertions are not yet reset and can start at 1. From seed 2 every
run passes. With the assertions off (``+verilator+noassert``),
``reset_cycles`` alone and ``reset_min,reset_cycles`` pass from random starts
with seeds 1 to 5 and from all ones. The random start is therefore judged on
the netlists, where the sign-off gatesim check runs every run from three
random starts and from all ones. ``reset_min,reset_cycles`` and
``reset_cycles`` alone were run that way on the synthesis netlist of r20
(Verilator with the gatesim check's models and settings) and pass from
random seeds 1 to 3 and from all ones.

Figures
-------

The ``workload`` run prints the figures that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``sample_cycles``
     - ``clk`` cycles per receive output over the measurement window
       (windows 400 to 2,990)
   * - ``update_cycles``
     - ``UPDATE_CYCLES`` read at the end of the run
   * - ``rx_latency_cycles``
     - cycles from a receive sample at the input pins to its output at the
       pins, measured by the testbench over the window. The run fails if it
       is not the same for every sample.
   * - ``power_from_ns``, ``power_to_ns``
     - bounds of the measurement window, also printed by ``frozen`` and
       ``idle`` for the power at partial load and idle

Every run was also seen to fail once with one expected receive output and
one expected response changed in a scratch copy of its case files, and every
run passes on both netlists from random and all-ones starting states of its
flops and memories (Verilator with ``--x-initial unique``). On the RTL, such
a start stops most runs on an assertion before the first reset (see Resets).

Other leakage FIR lengths
-------------------------

The specification allows a leakage FIR of 12 to 32 taps, and the main
testbench runs the default of 12. The same testbench is also run at 16 and
32 taps. The length is set for a whole build by the define
``SIC_LEAK_TAPS``, because the testbench may not override parameters.
``python3 tests/gen_cases.py --taps N`` writes the case files of length N
into ``tests/cases_tapsN`` (``tests/cases`` at 12), and every tap count in
the generator follows the option: the leakage channel, the tap writes, the
reads just past the last tap word and the model. The testbench reads its
case files from the folder given by ``+cases=`` (``tests/cases/`` by
default). ``scripts/design_lengths.py`` writes
``build/lengths/tapsN/design.json`` for each length from the design's own
file, with the define, the length's case folder and the runs of the table
below. A design takes at most twelve runs, so the runs past the twelfth go
into a second design, ``build/lengths/tapsN-2/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Taps
     - Case files
     - Runs
   * - 12
     - ``tests/cases``
     - the runs that the main bench does not hold, ``tap_holdoff``,
       ``cap_rows``, ``negative_diagonal``, ``rls_fit`` and ``scan_shift``
   * - 16, 32
     - ``tests/cases_taps16``, ``tests/cases_taps32``
     - every run of the main bench except ``reset_min,reset_cycles``, and
       ``tap_holdoff`` (``tapsN``), then ``cap_rows``,
       ``negative_diagonal``, ``rls_fit`` and ``scan_shift`` (``tapsN-2``)

The length sizes the shadow and active tap registers with their decode and
reset, the hold-off decode of the front end, and the FIR's lanes, history
and quiet count (LEAK_TAPS + 1 windows). Every run that loads taps, commits
or lets the FIR go quiet therefore depends on it, so the other lengths keep
the whole set. ``reset_min,reset_cycles`` was left out to stay within twelve
runs, because ``reset_cycles`` is judged by length-free rules and
``reset_min`` loads only four taps. The second design of each length now has
room for it, and it has not been added yet. The twelve runs simulate in 3.3 s at
16 taps and 3.5 s at 32 (run r27-taps).

``tap_holdoff`` adapts for 280 windows, freezes the engine, and then writes
``CTRL`` = 0x9 (commit with cancellation on) followed by both words of one
tap, in eight events 40 windows apart. The commit is written in each of the
eight ``aclk`` phases of a window, so that in six events the first tap write
is accepted while ``commit_pending`` is high and must wait for the copy.
The events alternate between tap 0 and tap LEAK_TAPS - 1, and the last four
write ``TAP_Q`` before ``TAP_I``. A tap write that joins the pending commit
changes the B handshake cycles and leaves the active set mixed until the next
event's commit, 40 windows of receive output that the model does not give.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Target
     - Work
     - Time (commit 84c5a09, two cores)
   * - ``cases-lengths-check``
     - regenerates the 16 and 32 tap case files and fails on a difference
       from git or on a file that git does not hold
     - 33 s
   * - ``bench-taps12``, ``bench-taps16``, ``bench-taps32``
     - ``signoff run signoff/sic.toml -D
       design=build/lengths/D/design.json --only design,bench`` for each
       design D of the length, failing unless its exit status is zero and
       its report shows design and bench passed
     - 47 s, 95 s, 91 s
   * - ``bench-lengths``
     - the three lengths one after another
     - about 235 s

Most of each bench target is the Verilator build of the testbench, once for
each design. Of the runs on commit 84c5a09, ``rls_fit`` is the longest at
77,688 cycles, which simulate in 1.2 to 1.4 s at each length, and
``scan_shift`` takes 7,252 to 9,780 cycles and at most 0.15 s. ``make ci`` runs ``bench-taps32``, the length at which a narrow tap index
first goes wrong, and ``make signoff`` runs ``cases-lengths-check`` and
``bench-lengths``. Coverage, mutants and the netlist simulations run only at
12 taps. At 32 taps the read just past the last tap word in ``collisions``
is 0x200, the first coefficient word, so no unmapped word of the tap page is
read at that length.

Not covered
-----------

The testbench does not check ``scan_out`` or the scan chains, which the scan
simulation covers. ``scan_shift`` runs shift only on the RTL, where it opens
every clock gate, and checks that the resets after it return the block to the
model. WSTRB is 0xF except in the strobe part of ``collisions``. The
convergence of the RLS engine over thousands of updates,
the zero-input case of R8 and the single-tone limit of C5 need far more
cycles than the testbench can spend and are left to the model's own tests.
In the RLS engine the runs do not reach the lz = -1 shift on read, the
saturation of a pass E result, the renormalising carry of the divider, the
rounding carries of q, γ and c, or c = 0. A diagonal exactly equal to the
row limit of the cap is not reached either (the closest is 515 LSB away, in
``workload``), so a comparison that took ≥ for > would go unseen. An entry
with one row at the cap ties in the λ^(1/2) step only when X is 2^(3s+3)
modulo 2^(3s+4), which no run reaches, so that step meets its half bit only
with nonzero bits below it. The saturation of a coefficient step, which the
scalar unit detects from registered masks in place of a bit-length search, is
rarely reached by the runs and has no targeted test of its own. The expected
values are only as right as the model, so a fault that the model shares with
the RTL is not found here.

Mutants
-------

The mutant check of the sign-off command passes. On the RTL with the cap
tied to the smallest diagonal (run r35-function) it catches 30 of 30 in the
main draw (one more proved equivalent) and 19 of 20 in the control draw, with
98.6% of lines and 97.8% of branches covered. Its one survivor is the
``shift_take`` compare in the table below, which lists the survivors met on
this and other revisions.
For each the RTL shows that no input can change an output, so no test can
catch them. This is an argument from reading the RTL, not a proof, since the
check's own proof does not finish on this design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``sic_rls_seq``: lower bound of the pass A issue window stuck at 1
     - The window starts at cycle 1 and ``a_issue`` is decoded from the next
       count, which is 1 in the capture cycle and only rises during an
       update. The bound is therefore true whenever the rest of the term is,
       and the mutant issues the same slots.
   * - ``sic_rls_seq``: lower bound of ``term`` stuck at 1
     - Every reader of ``term`` in cycle 1 is either not enabled then or
       takes ``step_term`` instead.
   * - ``sic_rls_seq``: ``shift_take`` compare stuck at 1
     - The π shift reloads in every update cycle, but its inputs are fixed
       from cycle 82 on, and nothing takes the earlier values before cycle 83.
   * - ``sic_rls_seq``: running and lower-bound term of ``gain_slot`` inverted
     - The gain branch of the slot counter only loads ``slot_row``, which no
       gain row reads, because the gains enter the P-units by shifting. The
       mutant loads it in idle cycles and in the update cycles between
       pass A and the gains instead. The next capture, initialisation pass
       or pass E start reloads the counter before it is read, and in
       between it reaches only the bank addresses while their enables are
       low and the pass E tags, which carry no valid flag then.
   * - ``sic_rls_punit``: bit 10 of the input of a 1/λ step inverted in
       the sticky bit
     - Bit 10 reaches the sticky bit only at s = 12. The mutant changes the
       sticky bit only when bits 9:0 of the step's input are zero. At s = 12
       a rounding of Y is an exact tie only when X is a multiple of 2^35,
       which a 28-bit X never is, so a sticky bit that the mutant sets
       decides nothing. One that it clears changes the result only when
       every other bit that the steps drop is clear and the half bit of the
       last step is set, which takes an X of magnitude 2^34 or more.
   * - ``sic_pamodel``: reset term of ``result_en`` stuck inactive
     - The result register then keeps its last value through a core reset.
       The unit's gate closes in the first cycle after the reset and opens
       again only for a window with a nonzero input, which reloads the
       result (as zero, since the window before it was gated) at the end of
       cycle 1, before the output register takes it at the end of cycle 15.

The ``gain_slot`` mutant also breaks the sequencer's own assertion on that
signal, so every run of the testbench stops on it. The mutant check reads
the RTL without assertions and counts it as a survivor.

Two survivors of run r34 change a result only on an exact tie in the λ step
of pass E: the write address of a sticky bit in P-unit 1 and the odd bit of
the imaginary part in P-unit 0. The step acts only on entries whose rows are
at the cap in an update where other rows are below it, which no run of the
main bench reached once the cap was tied to the smallest diagonal, so the
main draw caught 28 of 30. The second segment of ``saturation`` was tuned
again to reach those ties, and catches both.

.. list-table::
   :header-rows: 1

   * - Run
     - Main draw
     - Control draw
     - Lines, branches
   * - r34
     - 28 of 30
     - 19 of 20
     - 98.6%, 97.3%
   * - r35-function
     - 30 of 30
     - 19 of 20
     - 98.6%, 97.8%

Bit 6 of the carry-save sum of the imaginary product in the scalar unit's
multiplier stuck at 0 survived on an earlier state of the same RTL. It takes
64 from a product whose low 18 to 26 bits the coefficient step drops in the
other runs. The third segment of
``saturation`` makes the gain so large that the step drops only 8 to 11
bits, and catches it at a coefficient read.

Rounding ties
~~~~~~~~~~~~~

Rounding half to even differs from rounding half up only on an exact tie
whose truncated result is even. The fractional delay, the PA model and the
leakage FIR drop 16, 15 and 19 bits, so noise-like stimulus meets such a tie
about once in 2^15 to 2^19 windows, and none of the first eleven runs met
one. A copy of any of the three units without its tie correction therefore
passed the whole testbench. The run ``rounding_ties`` was added to reach
those ties.

To show that it does, each unit was built in a scratch copy of the RTL with
the correction removed (the last bit of the result kept when the discarded
bits are zero), one unit at a time, and the testbench was run on each copy
with the sign-off command. The first eleven runs pass on every copy, and
``rounding_ties`` fails on each:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=rounding_ties: BENCH FAIL, after: ERROR cycle 6810:
           rx_out is 009e 0158, expected 009d 0158 (valid 0)

.. list-table::
   :header-rows: 1

   * - Tie correction removed in
     - First eleven runs
     - ``rounding_ties``
     - First error
   * - none
     - pass
     - pass
     -
   * - ``sic_fracdelay``
     - pass
     - fail
     - cycle 6810, window 13 after the first pulse
   * - ``sic_pamodel``
     - pass
     - fail
     - cycle 8906, after the first pulse drawn for the PA model
   * - ``sic_leakfir``
     - pass
     - fail
     - cycle 1162, window 44 of the adapting part

The reference model with the same change in one unit gives the same first
differences, and on the first eleven runs it gives outputs identical to the
unchanged model. A tie whose truncated result is odd rounds the same way in
both schemes, so such ties cannot tell the two apart.
