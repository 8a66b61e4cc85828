Prizzi-SIC interface
====================

The block has three sample streams on ``clk``, a register file on ``clk``
behind an AXI4-Lite front end on ``aclk``, and one synchronous reset for each
clock.

Ports
-----

Every port is registered right behind its pin. Streams are Q1.15, I and Q.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - core reset, active low, synchronous
   * - ``aclk``
     - in
     - 1
     -
     - north
     - AXI clock, 491.52 MHz, rising edges on every second ``clk`` edge
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - north
     - AXI reset, active low, synchronous
   * - ``rx_in_valid``, ``rx_in_i``, ``rx_in_q``
     - in
     - 1, 16, 16
     - ``clk``
     - west
     - receive input from the decimator
   * - ``tx_valid``, ``tx_i``, ``tx_q``
     - in
     - 1, 16, 16
     - ``clk``
     - west
     - transmit reference
   * - ``obs_valid``, ``obs_i``, ``obs_q``
     - in
     - 1, 16, 16
     - ``clk``
     - west
     - observation path (PA output)
   * - ``rx_out_valid``, ``rx_out_i``, ``rx_out_q``
     - out
     - 1, 16, 16
     - ``clk``
     - east
     - receive output to the demodulator
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - north
     - AXI4-Lite write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - north
     - AXI4-Lite write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - north
     - AXI4-Lite write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - north
     - AXI4-Lite read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - north
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - north
     - chains 0 to 14 on ``clk``, chain 15 on ``aclk``

``scan_out`` is driven low in the RTL. The chains are stitched after
synthesis.

Cycle n of ``clk`` begins at rising edge n and ends at edge n + 1. An input
in cycle n is sampled by its port register at the edge that ends cycle n, and
an output in cycle n changes at the edge that starts it. Every output is
driven straight from a flop. The stream inputs and ``rst_n`` go straight into
flops, and ``aresetn`` and the other AXI inputs pass only the reset and
handshake logic of the front end.
An aclk edge is always also a clk edge, so aclk edges are numbered as clk
edges below.

Streams
-------

A receive sample at the pins in cycle c leaves in cycle c + 4, with
``rx_out_valid`` equal to ``rx_in_valid`` of cycle c. ``rx_out_i`` and
``rx_out_q`` are the saturated difference between the sample and the
estimate register as it stands in cycle c + 2, whether or not the sample is
valid.

The transmit and observation streams are framed by T0, the first cycle in
which ``tx_valid`` is high after the core reset (see "Frame timing" in the
specification). Window f spans cycles T0 + 16f to T0 + 16f + 15. A transmit
or observation sample is taken in any cycle of its window. A window that
receives more than one sample of a stream keeps the last one and sets the
stream's overrun flag. The flags are set as follows, each two cycles after the
pin cycle c of the sample, so that a read that samples the registers in cycle
c + 2 or later sees them.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
   * - ``tx_overrun``
     - a transmit sample in a window that already had one
   * - ``obs_overrun``
     - an observation sample in a window that already had one, from T0 on
   * - ``tx_misaligned``
     - a transmit sample in a cycle c with (c - T0) mod 16 not zero

Observation samples before T0 are dropped and set no flag. The sample in
cycle T0 itself belongs to window 0. An observation I value of -32768 is
entered as -32767.

The frame counter starts in cycle T0 + 2, and ``STATUS.frame_run`` is set
from that cycle until the next core reset.

Register map
------------

Addresses are byte addresses of 32-bit words. A shadowed register is written
to its shadow copy and reads back the shadow. The datapath reads the active
copy, which is loaded from every shadow at once at the first cycle of the
window after a commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Shadowed
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - no
     - 0x5349_4301
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - no
     - 0x0000_0000
     - [0] ``cancel_en``, [1] ``adapt_en`` (0 freezes adaptation), [2] ``restart`` (write 1 to restart the RLS engine, reads 0), [3] ``commit`` (write 1 to commit the shadows, reads as ``commit_pending``)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - no
     - 0x0000_0000
     - [0] ``commit_pending`` (RO), [1] ``tx_overrun`` (W1C), [2] ``obs_overrun`` (W1C), [3] ``rls_busy`` (RO), [4] ``rls_reload`` (W1C, P was found indefinite and reloaded), [5] ``frame_run`` (RO, the frame counter runs), [6] ``tx_misaligned`` (W1C, a transmit sample fell off the cycle of the first one)
   * - 0x00C
     - ``UPDATE_CYCLES``
     - RO
     - no
     - 0
     - [8:0] longest update since the core reset, in ``clk`` cycles from capture to the last write of pass E
   * - 0x010
     - ``UPDATE_COUNT``
     - RO
     - no
     - 0
     - [31:0] completed updates since the core reset
   * - 0x014
     - ``SKIP_COUNT``
     - RO
     - no
     - 0
     - [31:0] captures skipped or abandoned since the core reset
   * - 0x020
     - ``DELAY``
     - RW
     - yes
     - 0
     - [7:0] coarse delay D in samples, [10:8] fractional phase p in eighths of a sample
   * - 0x024
     - ``GAIN``
     - RW
     - yes
     - 0
     - [3:0] ``g3``, [11:8] ``g5``
   * - 0x028
     - ``OBS_DELAY``
     - RW
     - no
     - 0
     - [7:0] ``obs_delay``, values above 240 act as 240, copied by the RLS engine at each capture
   * - 0x02C
     - ``RLS_LAMBDA``
     - RW
     - no
     - 8
     - [3:0] s, so that λ = 1 - 2^-s, values below 4 act as 4 and above 12 as 12
   * - 0x030
     - ``RLS_DELTA``
     - RW
     - no
     - 8
     - [5:0] δ exponent, δ = 2^value
   * - 0x034
     - ``RLS_THRESH``
     - RW
     - no
     - 0
     - [15:0] update threshold on uᴴu, in units of 2^-16
   * - 0x100 + 8t
     - ``TAP_I[t]``
     - RW
     - yes
     - 0
     - [17:0] leakage FIR tap t, I part, t = 0 to ``LEAK_TAPS`` - 1
   * - 0x104 + 8t
     - ``TAP_Q[t]``
     - RW
     - yes
     - 0
     - [17:0] leakage FIR tap t, Q part
   * - 0x200 + 8j
     - ``COEF_I[j]``
     - RO
     - no
     - 0
     - [17:0] active PA coefficient j, I part, j = 0 to 11
   * - 0x204 + 8j
     - ``COEF_Q[j]``
     - RO
     - no
     - 0
     - [17:0] active PA coefficient j, Q part

Read fields narrower than 32 bits are sign-extended for signed quantities
(taps and coefficients) and zero-extended otherwise. Unmapped addresses read
as zero and ignore writes, with an OKAY response.

Register access
---------------

The front end accepts the write address, write data and read address into
one holding register each. The ready outputs are registered. A request is
outstanding from its issue to its response handshake, and at most one write
and one read are held or outstanding at a time.

.. list-table::
   :header-rows: 1

   * - Output
     - High in the aclk cycle after edge E when, at E
   * - ``s_axi_awready``
     - the core is running, the AXI reset is not asserted, no write address is
       held and no write is outstanding
   * - ``s_axi_wready``
     - the core is running, the AXI reset is not asserted, no write data is
       held and no write is outstanding
   * - ``s_axi_arready``
     - the core is running, the AXI reset is not asserted, no read address
       is held and no read is outstanding
   * - ``s_axi_bvalid``
     - a write has been performed and its response not yet taken
   * - ``s_axi_rvalid``
     - a read has been performed and its response not yet taken

The core is running at an aclk edge E when ``rst_n`` was high at the pin in
cycles E - 4, E - 3 and E - 2. Both responses are always OKAY. Read data is
held in ``s_axi_rdata`` until the next read response, and the AXI reset
clears it.

A write is accepted at the edge of the later of its two handshakes, and a read
at the edge of its handshake. The front end passes one request at a time to
the register file. It issues a request at the first aclk edge I after the
acceptance at which the core is running, the previous request was issued no
later than I - 4, and, for a write to ``DELAY``, ``GAIN``, ``TAP_I`` or
``TAP_Q``, no commit is pending in cycle I - 1. When a write and a read are
both ready to issue, the one accepted first goes first, and the write goes
first when both were accepted at the same edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle or edge
   * - request issued
     - aclk edge I, at least one aclk cycle after acceptance
   * - read samples the registers
     - cycle I, after every change made at edge I
   * - write changes the register
     - edge I + 2, new value in cycle I + 2
   * - ``s_axi_bvalid`` or ``s_axi_rvalid`` rises
     - edge I + 2
   * - next request issued
     - edge I + 4 at the earliest

With no other traffic, a write whose handshakes complete at edge H changes its
register at edge H + 4 and raises ``s_axi_bvalid`` at the same edge. If
``s_axi_bready`` is high, the response is taken at H + 6, and ``s_axi_awready``
and ``s_axi_wready`` are high again from H + 6, so that the next write can be
accepted at H + 8. A read accepted at H samples cycle H + 2 and returns its data
with ``s_axi_rvalid`` at H + 4.

Addresses are decoded on bits [11:2], so bits [1:0] are ignored. Writes honour
``s_axi_wstrb`` byte by byte. A write with no strobe set changes nothing and
has no side effect.

Shadow registers and commit
---------------------------

``DELAY``, ``GAIN``, ``TAP_I`` and ``TAP_Q`` are shadowed. A write to them
changes the shadow copy, which is what reads return. Writing 1 to
``CTRL.commit`` sets ``commit_pending`` from cycle I + 2. The active copy is
then loaded from every shadow at once at the end of the first cycle, from
I + 2 on, that is the first cycle of a window (T0 + 16f), and
``commit_pending`` is cleared at the same edge. The datapath therefore sees
the new settings from the second cycle of that window, and every unit reads
them in the window that starts there. ``commit_pending`` is set for 1 to 16
cycles. While ``STATUS.frame_run`` is low, the active copy is loaded at the
end of cycle I + 2, one cycle after the write.

A write to a shadowed register that is ready to issue while a commit is
pending waits in the front end until ``commit_pending`` has been seen low at
an aclk edge, so it always lands after the copy and never joins the pending
commit. Its handshakes can complete while it waits, and its response comes
after the copy. Reads and writes to other registers are not held.

Register effects
----------------

.. list-table::
   :header-rows: 1

   * - Register or field
     - Effect of a write issued at edge I
   * - ``CTRL.cancel_en``
     - new value in cycle I + 2. While it is low the estimate register is
       cleared every cycle. After it is set the estimate register holds zero
       until its next load, which makes it valid from the next window start.
   * - ``CTRL.adapt_en``
     - new value in cycle I + 2, sampled by the RLS engine once, one cycle
       before each capture
   * - ``CTRL.restart``
     - a one-cycle restart pulse at the RLS engine in cycle I + 2
   * - ``CTRL.commit``
     - see "Shadow registers and commit"
   * - ``STATUS`` W1C fields
     - cleared at edge I + 2 unless set by hardware at the same edge
   * - ``OBS_DELAY``, ``RLS_LAMBDA``, ``RLS_THRESH``
     - new value in cycle I + 2, copied by the RLS engine at each capture
   * - ``RLS_DELTA``
     - new value in cycle I + 2, latched by the RLS engine when a restart is
       taken or the core reset ends. A reload's initialisation pass reuses
       it.
   * - ``DELAY``, ``GAIN``, ``TAP_I``, ``TAP_Q``
     - shadow copy changed at edge I + 2

The RLS engine's use of its settings, the capture cycles and the cycle of
each counter event are given in :doc:`rls`. ``RLS_DELTA`` sets both the
covariance δ·I that a restart or a reload loads and the level at which P
stops growing. A covariance row whose diagonal lies 2^14 or more above the
smallest diagonal stops growing, so a term that loses its excitation winds
up to 2^14 times the best-excited term's diagonal, and once every diagonal
has passed δ/2 nothing grows. Below that, the update is exponentially
weighted with λ from ``RLS_LAMBDA`` whatever the held rows do, and with
every diagonal above δ/2, as under a single tone, directional forgetting holds
uᴴPu at about 2^-s. Every completed update takes 238 cycles, so
``UPDATE_CYCLES`` reads 238 after the first. ``UPDATE_COUNT`` and
``SKIP_COUNT`` change two cycles after the engine signals the event, and
``UPDATE_CYCLES`` follows the engine's register directly, so a read that
samples cycle 239 of the first completed update or later returns 238.

``STATUS.rls_busy`` is the engine's busy signal in the cycle that the read
samples. Counting from the capture as in :doc:`rls`, it is high from cycle 1
to the update's last event, which is cycle 18 for a threshold skip, 140 for
an invalid d, 169 for a reload and its initialisation pass and 238 for a
completed update. A restart pulse in cycle c holds it high from cycle c + 1
to c + 73. ``STATUS.rls_reload`` is set at the end of cycle 98, so a read
that samples cycle 99 or later sees it.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is registered at the
port and then passes two more register stages, one replica for each unit, so
that a unit is in reset in cycles L + 3 to R + 3 when ``rst_n`` is low at the
pin in cycles L to R. ``aresetn`` is registered at the port on ``aclk`` and
resets the front end at the next aclk edge. The flops of the AXI valid and
ready outputs also take the pin itself, so they clear one aclk edge earlier.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
   * - core (``rst_n``)
     - datapath, rings, frame counter, register file (every register and
       flag to its reset value, counters to zero), RLS engine, which then
       runs its initialisation pass
     - AXI front end with the transfers that it holds
   * - AXI (``aresetn``)
     - AXI front end, transfers that it holds but has not issued, responses
     - everything on ``clk``, configuration and adaptation continue

Core reset
~~~~~~~~~~

With ``rst_n`` low at the pin in cycles L to R:

* ``rx_out_valid`` is low in cycles L + 4 to R + 7. Receive samples at the
  pins in cycles L to R + 3 are dropped.
* Transmit and observation samples at the pins in cycles up to R + 3 are
  ignored, so T0 is R + 4 at the earliest.
* The ready outputs are low in every aclk cycle that starts at an edge from
  L + 2 to R + 4, which covers every cycle in which the register file is in
  reset. They are high again from the first aclk edge at R + 5 or later.
* A transfer that the front end holds but has not issued by edge L + 1
  waits and is issued after the core reset, at the first aclk edge from
  R + 5 on. It acts on the registers as they stand after the reset, and its
  response is OKAY.
* A request is only issued at an aclk edge I when the register file is out
  of reset in cycles I and I + 1. The request acts on the register file at
  edge I + 2 and its response is given there, so an issued request is always
  completed before a core reset can reach the register file. If a core reset
  follows, it returns every register that the write changed to its reset
  value.

The minimum length of the core reset is 2 ``clk`` cycles at the pin. The
port register and the two stages pass a pulse of any length unchanged. The
first cycle of reset at a unit forces every clock-gate enable flop open, and
the second resets the flops behind the gates, because a gated flop only sees
its synchronous reset while its clock runs. The ring contents and P are not
cleared by the reset, because the fill counts and the initialisation pass
cover them. A core reset of 2 ``clk`` cycles spans at least one aclk edge,
so the front end always sees it. The initialisation pass of the RLS engine
runs after the reset and is not part of it.

AXI reset
~~~~~~~~~

With ``aresetn`` low at the pin in the aclk cycles that end at edges A to B,
the front end is reset at edges A + 2 to B + 2. Every ready and valid output
is low from edge A, the first edge that samples the pin low, to edge B + 4,
so no handshake completes at an edge at which the front end is reset. The
ready outputs rise again at B + 4 at the earliest, so that a transfer
presented in the first aclk cycle after the reset is accepted at B + 6.

A request issued at or before edge A is performed on ``clk`` as usual. A
response that has not been taken before edge A is lost. ``s_axi_rdata`` can
take the data of such a read at edge A, with ``s_axi_rvalid`` low, and is
cleared from edge A + 2. A transfer that the front end has accepted at or
before edge A and not issued by then is dropped without effect. The request to
the register file is a level that the AXI reset clears, and the register file
acts only on a request that rises while its acknowledge is low, so a cleared
request is never acted on later. The front end issues again only after it has
seen the acknowledge low.

The minimum length of the AXI reset is one aclk cycle at the pin. The port
register passes it unchanged, one aclk edge clears every front-end flop, and
the acknowledge falls within one ``clk`` cycle of the request, before the
next aclk edge.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset acts as above, and neither waits for the other. Transfers held
when the AXI reset arrives are dropped. Accesses can resume at the later of
the two restart points.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write to one address accepted at the same aclk edge
     - the write is performed first, the read returns the written value
   * - read accepted at an earlier aclk edge than a write to the same
       address
     - the read is performed first and returns the old value
   * - read of a shadowed register while a write to it waits for a commit
     - the read passes the write and returns the old shadow
   * - W1C write to ``STATUS`` at the edge where hardware sets the flag
     - the flag stays set
   * - read of a counter, flag or ``COEF`` at the edge where it changes
     - the read returns the value of cycle I, so a change made at edge I is
       seen and a later one is not
   * - commit written while one is pending
     - it joins the pending commit, and the shadows are copied once. If it is
       written at the edge where the pending commit is copied, the commit
       stays pending to the next window start and copies the same shadows
       again.
   * - shadowed write and commit
     - a write issued before the commit write is included in the commit,
       later ones wait for the copy
   * - ``restart`` and ``commit`` in one write
     - both act, the restart pulse and ``commit_pending`` start in the same
       cycle
   * - restart during an initialisation pass, restart in the same cycle as a
       capture, freeze or λ change during an update
     - given in :doc:`rls`
   * - commit while ``frame_run`` is low
     - the active copy is loaded at the end of cycle I + 2
   * - two transmit or observation samples in one window
     - the later one is kept, the overrun flag is set
   * - core reset with a transfer held in the front end
     - the transfer waits and is performed after the reset
   * - AXI reset with a request issued
     - the request is performed without a response
   * - AXI reset with a transfer held and not issued
     - the transfer is dropped without effect
