  // axi_reset

  localparam int RESPONSE_LIMIT = 40;

  // master of the directed cases
  bit direct_write;
  bit direct_aw_sent;
  bit direct_w_sent;
  bit direct_b_owed;
  bit direct_read;
  bit direct_r_owed;
  logic [31:0] direct_expected;
  int direct_b_count;
  int direct_r_count;

  // the aclk cycle under way began at an edge that sampled aresetn low
  bit reset_sampled;
  bit reset_sampled_next;

  task automatic direct_drive();
    s_axi_awvalid = aresetn && direct_write && !direct_aw_sent;
    s_axi_wvalid = aresetn && direct_write && !direct_w_sent;
    s_axi_arvalid = aresetn && direct_read;
  endtask

  // handshakes at the aclk edge that ends this cycle
  task automatic direct_sample();
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (!direct_b_owed)
        note_error("write response with no write accepted since the last AXI reset");
      direct_b_owed = 1'b0;
      direct_b_count++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (!direct_r_owed)
        note_error($sformatf("read response with data %08h and no read accepted since the last AXI reset",
                             s_axi_rdata));
      else if (s_axi_rdata !== direct_expected)
        note_error($sformatf("rdata is %08h, expected %08h", s_axi_rdata, direct_expected));
      direct_r_owed = 1'b0;
      direct_r_count++;
    end

    if (s_axi_awvalid && s_axi_awready === 1'b1)
      direct_aw_sent = 1'b1;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      direct_w_sent = 1'b1;
    if (direct_write && direct_aw_sent && direct_w_sent) begin
      direct_write = 1'b0;
      direct_b_owed = 1'b1;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      direct_read = 1'b0;
      direct_r_owed = 1'b1;
    end
  endtask

  // one clk cycle: outputs checked, then the inputs of the cycle applied
  task automatic direct_cycle();
    if (cycle % 2 == 1)
      reset_sampled = reset_sampled_next;
    if (reset_sampled && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      note_error($sformatf("awready wready arready bvalid rvalid are %b%b%b%b%b after aresetn was sampled low",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

    if (cycle % 2 == 0) begin
      if (aresetn)
        direct_sample();
      reset_sampled_next = !aresetn;
    end else begin
      direct_drive();
    end

    @(posedge clk);
    @(negedge clk);
    cycle++;
  endtask

  // aresetn changes only with an aclk cycle, which starts in an odd cycle
  task automatic to_aclk_cycle();
    if (cycle % 2 == 0)
      direct_cycle();
  endtask

  task automatic direct_cycles(int count);
    repeat (count)
      direct_cycle();
  endtask

  task automatic await_responses(string what);
    for (int n = 0; n < 2 * RESPONSE_LIMIT; n++) begin
      if (!direct_write && !direct_read && !direct_b_owed && !direct_r_owed)
        return;
      direct_cycle();
    end
    note_error({what, " never came"});
  endtask

  task automatic direct_write_read(logic [31:0] data);
    s_axi_awaddr = ADDRESS_RLS_THRESH;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = ADDRESS_RLS_THRESH;
    direct_write = 1'b1;
    direct_aw_sent = 1'b0;
    direct_w_sent = 1'b0;
    direct_read = 1'b1;
    direct_expected = data;
  endtask

  task automatic direct_axi_reset(int length);
    to_aclk_cycle();
    aresetn = 1'b0;
    direct_write = 1'b0;
    direct_read = 1'b0;
    direct_b_owed = 1'b0;
    direct_r_owed = 1'b0;
    direct_cycles(2 * length);
    aresetn = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic run_axi_reset(int origin);
    logic [31:0] value;
    int b_seen;
    int r_seen;

    direct_write = 1'b0;
    direct_read = 1'b0;
    direct_b_owed = 1'b0;
    direct_r_owed = 1'b0;
    direct_b_count = 0;
    direct_r_count = 0;
    reset_sampled = 1'b0;
    reset_sampled_next = 1'b0;
    rx_in_valid = 1'b0;
    tx_valid = 1'b0;
    obs_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // both resets at their minimum length, then the core must be running
    to_aclk_cycle();
    rst_n = 1'b0;
    direct_axi_reset(1);
    rst_n = 1'b1;
    direct_cycles(12);
    value = 32'h0100;

    for (int length = 1; length <= 3; length++) begin
      // a write and a read of RLS_THRESH whose responses wait
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      direct_write_read(value);
      for (int n = 0; n < 2 * RESPONSE_LIMIT && !(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1); n++)
        direct_cycle();
      if (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1))
        note_error("responses to the write and read before the AXI reset never came");
      direct_cycles(2 * length);

      // the master holds both readies high from the end of the reset on
      b_seen = direct_b_count;
      r_seen = direct_r_count;
      direct_axi_reset(length);

      // the write before the reset was performed, so a read in the first cycle after it returns its value
      s_axi_araddr = ADDRESS_RLS_THRESH;
      direct_read = 1'b1;
      direct_expected = value;
      await_responses("read response after the AXI reset");
      if (direct_b_count != b_seen || direct_r_count != r_seen + 1)
        note_error($sformatf("%0d write and %0d read responses after an AXI reset of %0d aclk cycles, expected 0 and 1",
                             direct_b_count - b_seen, direct_r_count - r_seen, length));
      direct_cycles(8);
      value += 32'h0100;

      // front end idle, every ready high, and a write and a read in the first cycle after the reset
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
        note_error($sformatf("awready wready arready are %b%b%b with the front end idle", s_axi_awready,
                             s_axi_wready, s_axi_arready));
      b_seen = direct_b_count;
      r_seen = direct_r_count;
      direct_axi_reset(length);
      direct_write_read(value);
      await_responses("write and read responses after the AXI reset");
      if (direct_b_count != b_seen + 1 || direct_r_count != r_seen + 1)
        note_error($sformatf("%0d write and %0d read responses after an AXI reset of %0d aclk cycles, expected 1 and 1",
                             direct_b_count - b_seen, direct_r_count - r_seen, length));
      direct_cycles(8);
      value += 32'h0100;
    end

    $display("axi_reset: %0d cycles from cycle %0d, %0d write and %0d read responses", cycle - origin, origin,
             direct_b_count, direct_r_count);
  endtask
