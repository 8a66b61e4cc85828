  // reset_cycles

  localparam int HISTORY = 64;
  localparam int CASE_CYCLES = 160;
  localparam int TRANSFER_OFFSETS = 12;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_OBS_DELAY = 12'h028;
  localparam logic [11:0] ADDRESS_RLS_LAMBDA = 12'h02C;
  localparam logic [11:0] ADDRESS_RLS_THRESH = 12'h034;

  // rls_busy is left out, since the initialisation pass after a core reset sets it
  localparam logic [31:0] STATUS_CHECKED = 32'hFFFF_FFF7;

  typedef enum int {RESET_CORE, RESET_AXI, RESET_BOTH} reset_kind_t;

  // pins of past cycles
  bit past_rst_n [HISTORY];
  bit past_aresetn [HISTORY];
  bit past_rx_valid [HISTORY];
  logic [31:0] past_rx_data [HISTORY];

  // register file
  logic [31:0] reg_obs_delay;
  logic [31:0] reg_rls_lambda;
  logic [31:0] reg_rls_thresh;
  logic [11:0] pending_address [$];
  logic [31:0] pending_data [$];
  int pending_edge [$];

  // transmit frame and status flags
  bit frame_seen;
  int frame_start;
  int frame_window;
  int overrun_cycle;
  int misaligned_cycle;

  // front end
  bit aw_held;
  bit w_held;
  bit write_accepted;
  int write_accept_edge;
  logic [11:0] write_address;
  logic [31:0] write_data;
  bit ar_held;
  int read_accept_edge;
  logic [11:0] read_address;
  bit write_busy;
  bit read_busy;
  int write_rise_edge;
  int read_rise_edge;
  logic [31:0] read_result;
  logic [31:0] read_result_mask;
  int last_issue_edge;

  // front-end outputs in the aclk cycle after the last edge
  bit model_awready;
  bit model_wready;
  bit model_arready;
  bit model_bvalid;
  bit model_rvalid;
  logic [31:0] model_rdata;
  logic [31:0] model_rdata_mask;
  bit model_known;

  int lfsr;

  function automatic int slot(int at);
    return ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic bit core_running(int edge_cycle);
    return past_rst_n[slot(edge_cycle - 4)] && past_rst_n[slot(edge_cycle - 3)] && past_rst_n[slot(edge_cycle - 2)];
  endfunction

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  function automatic logic [31:0] status_value(int at);
    logic [31:0] value;

    value = '0;
    value[1] = overrun_cycle >= 0 && at >= overrun_cycle;
    value[5] = frame_seen && at >= frame_start + 2;
    value[6] = misaligned_cycle >= 0 && at >= misaligned_cycle;
    return value;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address, int at);
    case (address)
      ADDRESS_ID: return 32'h5349_4301;
      ADDRESS_STATUS: return status_value(at);
      ADDRESS_OBS_DELAY: return reg_obs_delay;
      ADDRESS_RLS_LAMBDA: return reg_rls_lambda;
      ADDRESS_RLS_THRESH: return reg_rls_thresh;
      default: return '0;
    endcase
  endfunction

  function automatic void clear_registers();
    reg_obs_delay = '0;
    reg_rls_lambda = 32'd8;
    reg_rls_thresh = '0;
    frame_seen = 1'b0;
    overrun_cycle = -1;
    misaligned_cycle = -1;
  endfunction

  function automatic void clear_front_end();
    aw_held = 1'b0;
    w_held = 1'b0;
    write_accepted = 1'b0;
    ar_held = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    model_awready = 1'b0;
    model_wready = 1'b0;
    model_arready = 1'b0;
    model_bvalid = 1'b0;
    model_rvalid = 1'b0;
    model_rdata = '0;
    model_rdata_mask = '1;
  endfunction

  // the register file at clk edge e, which ends cycle e - 1
  function automatic void step_registers(int edge_cycle);
    if (!past_rst_n[slot(edge_cycle - 4)]) begin
      clear_registers();
      pending_address.delete();
      pending_data.delete();
      pending_edge.delete();
      return;
    end
    while (pending_edge.size() > 0 && pending_edge[0] <= edge_cycle) begin
      case (pending_address[0])
        ADDRESS_OBS_DELAY: reg_obs_delay = {24'd0, pending_data[0][7:0]};
        ADDRESS_RLS_LAMBDA: reg_rls_lambda = {28'd0, pending_data[0][3:0]};
        ADDRESS_RLS_THRESH: reg_rls_thresh = {16'd0, pending_data[0][15:0]};
        default: ;
      endcase
      void'(pending_address.pop_front());
      void'(pending_data.pop_front());
      void'(pending_edge.pop_front());
    end
  endfunction

  // a transmit sample at the pins in cycle at
  function automatic void take_transmit(int at);
    int window;

    for (int back = 0; back <= 3; back++)
      if (!past_rst_n[slot(at - back)])
        return;
    if (!frame_seen) begin
      frame_seen = 1'b1;
      frame_start = at;
      frame_window = 0;
      return;
    end
    window = (at - frame_start) / 16;
    if (window == frame_window && overrun_cycle < 0)
      overrun_cycle = at + 2;
    if ((at - frame_start) % 16 != 0 && misaligned_cycle < 0)
      misaligned_cycle = at + 2;
    frame_window = window;
  endfunction

  // the front end at aclk edge e, from the pins of cycle e - 1
  function automatic void step_front_end(int edge_cycle);
    bit take_aw;
    bit take_w;
    bit take_ar;
    bit running;
    bit write_ready;
    bit read_ready;

    if (!past_aresetn[slot(edge_cycle - 3)]) begin
      clear_front_end();
      model_known = 1'b1;
      return;
    end

    take_aw = s_axi_awvalid && model_awready;
    take_w = s_axi_wvalid && model_wready;
    take_ar = s_axi_arvalid && model_arready;
    if (model_bvalid && s_axi_bready)
      write_busy = 1'b0;
    if (model_rvalid && s_axi_rready)
      read_busy = 1'b0;

    if (take_aw) begin
      aw_held = 1'b1;
      write_address = s_axi_awaddr;
    end
    if (take_w) begin
      w_held = 1'b1;
      write_data = s_axi_wdata;
    end
    if (aw_held && w_held && !write_accepted) begin
      write_accepted = 1'b1;
      write_accept_edge = edge_cycle;
    end
    if (take_ar) begin
      ar_held = 1'b1;
      read_accept_edge = edge_cycle;
      read_address = s_axi_araddr;
    end

    // one request at a time, the older first, the write first on a tie
    running = core_running(edge_cycle) && edge_cycle - last_issue_edge >= 4;
    write_ready = write_accepted && write_accept_edge <= edge_cycle - 2;
    read_ready = ar_held && read_accept_edge <= edge_cycle - 2;
    if (running && write_ready && !(read_ready && read_accept_edge < write_accept_edge)) begin
      pending_address.push_back(write_address);
      pending_data.push_back(write_data);
      pending_edge.push_back(edge_cycle + 2);
      aw_held = 1'b0;
      w_held = 1'b0;
      write_accepted = 1'b0;
      write_busy = 1'b1;
      write_rise_edge = edge_cycle + 2;
      last_issue_edge = edge_cycle;
    end else if (running && read_ready) begin
      read_result = register_value(read_address, edge_cycle);
      read_result_mask = read_address == ADDRESS_STATUS ? STATUS_CHECKED : '1;
      ar_held = 1'b0;
      read_busy = 1'b1;
      read_rise_edge = edge_cycle + 2;
      last_issue_edge = edge_cycle;
    end

    model_bvalid = write_busy && edge_cycle >= write_rise_edge;
    model_rvalid = read_busy && edge_cycle >= read_rise_edge;
    if (read_busy && edge_cycle == read_rise_edge) begin
      model_rdata = read_result;
      model_rdata_mask = read_result_mask;
    end
    model_awready = core_running(edge_cycle) && !aw_held && !write_busy;
    model_wready = core_running(edge_cycle) && !w_held && !write_busy;
    model_arready = core_running(edge_cycle) && !ar_held && !read_busy;

    // the outputs clear at the first edge that samples aresetn low, and rdata is free until the reset clears it
    if (!past_aresetn[slot(edge_cycle - 1)]) begin
      model_awready = 1'b0;
      model_wready = 1'b0;
      model_arready = 1'b0;
      model_bvalid = 1'b0;
      model_rvalid = 1'b0;
      model_rdata_mask = '0;
    end
  endfunction

  // outputs of the current cycle against the model
  task automatic check_reset_outputs(bit check_axi);
    bit expect_valid;
    logic [31:0] sample;

    expect_valid = past_rx_valid[slot(cycle - 4)];
    for (int back = 4; back <= 7; back++)
      if (!past_rst_n[slot(cycle - back)])
        expect_valid = 1'b0;
    sample = past_rx_data[slot(cycle - 4)];
    if (rx_out_valid !== expect_valid)
      note_error($sformatf("rx_out_valid is %b, expected %b", rx_out_valid, expect_valid));
    else if (expect_valid && {rx_out_i, rx_out_q} !== sample)
      note_error($sformatf("rx_out is %04h %04h, expected %04h %04h", rx_out_i, rx_out_q, sample[31:16], sample[15:0]));

    if (!check_axi || !model_known)
      return;
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== {model_awready, model_wready, model_arready})
      note_error($sformatf("awready wready arready are %b%b%b, expected %b%b%b", s_axi_awready, s_axi_wready,
                           s_axi_arready, model_awready, model_wready, model_arready));
    if ({s_axi_bvalid, s_axi_rvalid} !== {model_bvalid, model_rvalid})
      note_error($sformatf("bvalid rvalid are %b%b, expected %b%b", s_axi_bvalid, s_axi_rvalid, model_bvalid,
                           model_rvalid));
    if ((s_axi_rdata & model_rdata_mask) !== (model_rdata & model_rdata_mask))
      note_error($sformatf("rdata is %08h, expected %08h (mask %08h)", s_axi_rdata, model_rdata, model_rdata_mask));
    if ((s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00) || (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00))
      note_error("response is not OKAY");
  endtask

  function automatic logic [95:0] transfer(int at, logic [7:0] kind, logic [11:0] address, logic [31:0] data);
    return {32'(at), kind, 8'h00, 4'hF, address, data};
  endfunction

  task automatic run_reset_cycles(int origin);
    int length;
    int start;
    int base;
    int core_low [$];
    int axi_low [$];
    int transmit [$];
    int first_sample;
    bit check_axi;
    reset_kind_t kind;

    lfsr = 32'h1D2C_3B4A;
    checking = 1'b0;
    model_known = 1'b0;
    last_issue_edge = -100;
    clear_registers();
    clear_front_end();
    for (int n = 0; n < HISTORY; n++) begin
      past_rst_n[n] = 1'b1;
      past_aresetn[n] = 1'b1;
      past_rx_valid[n] = 1'b0;
      past_rx_data[n] = '0;
    end

    // both resets at their minimum length, then the transmit frame
    core_low.push_back(origin);
    axi_low.push_back(origin);
    first_sample = origin + 40;
    for (int at = first_sample; at < first_sample + 16 * 4; at += 16)
      transmit.push_back(at);
    base = origin + 120 + (origin + 120) % 2;
    read_queue.push_back(transfer(origin + 6, KIND_READ, ADDRESS_ID, '0));
    read_queue.push_back(transfer(origin + 6, KIND_READ, ADDRESS_RLS_LAMBDA, '0));
    read_queue.push_back(transfer(origin + 6, KIND_READ, ADDRESS_STATUS, '0));

    // a read, then a write, in flight, met by each reset in each of its cycles
    for (int group = 0; group < 6; group++) begin
      kind = reset_kind_t'(group % 3);
      for (int offset = 0; offset < TRANSFER_OFFSETS; offset++) begin
        write_queue.push_back(transfer(base, KIND_WRITE, ADDRESS_OBS_DELAY, 32'h20 * group + offset));
        if (group < 3)
          read_queue.push_back(transfer(base + 20, KIND_READ, ADDRESS_OBS_DELAY, '0));
        else
          write_queue.push_back(transfer(base + 20, KIND_WRITE, ADDRESS_OBS_DELAY, 32'h10 + 32'h20 * group + offset));

        // the transfer is presented from cycle base + 21
        start = base + 19 + offset;
        if (kind != RESET_AXI)
          core_low.push_back(start);
        if (kind != RESET_CORE)
          axi_low.push_back(start);

        // access in the first cycle after the reset
        write_queue.push_back(transfer(start + 2, KIND_WRITE, ADDRESS_RLS_THRESH, 32'h100 * group + 32'h80 + offset));
        read_queue.push_back(transfer(start + 2, KIND_READ, ADDRESS_RLS_THRESH, '0));

        // transmit samples up to the earliest T0, which is start + 5, then one a window
        if (kind != RESET_AXI) begin
          transmit.push_back(start + 3);
          transmit.push_back(start + 4);
          first_sample = start + 5;
        end
        for (int at = base; at < base + CASE_CYCLES; at++)
          if ((kind == RESET_AXI || at >= first_sample) && (at - first_sample) % 16 == 0)
            transmit.push_back(at);

        read_queue.push_back(transfer(base + 100, KIND_READ, ADDRESS_OBS_DELAY, '0));
        read_queue.push_back(transfer(base + 100, KIND_READ, ADDRESS_STATUS, '0));
        read_queue.push_back(transfer(base + 100, KIND_READ, ADDRESS_RLS_THRESH, '0));
        base += CASE_CYCLES;
      end
    end
    length = base + 40 - origin;

    for (int step = 0; step < length; step++) begin
      check_axi = cycle >= origin + 6;
      if (cycle >= origin + 4)
        check_reset_outputs(check_axi);

      // inputs of this cycle
      rst_n = 1'b1;
      foreach (core_low[n])
        if (cycle == core_low[n] || cycle == core_low[n] + 1)
          rst_n = 1'b0;
      if (axi_low.size() > 0 && cycle == axi_low[0]) begin
        aresetn = 1'b0;
        abort_master();
      end else if (axi_low.size() > 0 && cycle == axi_low[0] + 1) begin
        void'(axi_low.pop_front());
      end else begin
        aresetn = 1'b1;
      end
      tx_valid = transmit.size() > 0 && transmit[0] == cycle;
      if (tx_valid) begin
        void'(transmit.pop_front());
        {tx_i, tx_q} = next_random();
      end
      rx_in_valid = 1'b1;
      {rx_in_i, rx_in_q} = next_random();
      if (cycle % 2 == 0)
        step_master();
      else
        drive_master();

      past_rst_n[slot(cycle)] = rst_n;
      past_aresetn[slot(cycle)] = aresetn;
      past_rx_valid[slot(cycle)] = rx_in_valid;
      past_rx_data[slot(cycle)] = {rx_in_i, rx_in_q};
      if (tx_valid)
        take_transmit(cycle);

      // the model at the edge that ends this cycle
      step_registers(cycle + 1);
      if (cycle % 2 == 0)
        step_front_end(cycle + 1);

      @(posedge clk);
      @(negedge clk);
      cycle++;
    end

    if (write_active || read_active || write_queue.size() > 0 || read_queue.size() > 0)
      note_error("axi transfers still open at the end of reset_cycles");
    $display("reset_cycles: %0d cycles from cycle %0d", length, origin);
  endtask
