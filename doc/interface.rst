Prizzi-SIC interface
====================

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
