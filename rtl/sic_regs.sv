module sic_regs #(
  parameter int LEAK_TAPS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      req,
  input  logic                      req_write,
  input  logic [11:0]               req_addr,
  input  logic [11:0]               read_addr,
  input  logic [31:0]               req_data,
  input  logic [3:0]                req_strb,
  output logic                      ack,
  output logic [31:0]               read_data,

  input  logic                      frame_run,
  input  logic [3:0]                frame_cycle,
  input  logic                      tx_overrun,
  input  logic                      obs_overrun,
  input  logic                      tx_misaligned,
  input  logic                      rls_busy,
  input  logic                      rls_reload,
  input  logic                      rls_update_done,
  input  logic                      rls_update_skip,
  input  logic [8:0]                rls_update_cycles,
  input  logic [12*18-1:0]          coef_i,
  input  logic [12*18-1:0]          coef_q,

  output logic                      commit_pending,
  output logic                      cancel_en,
  output logic                      adapt_en,
  output logic                      restart,
  output logic [7:0]                delay,
  output logic [2:0]                phase,
  output logic [3:0]                g3,
  output logic [3:0]                g5,
  output logic [LEAK_TAPS*18-1:0]   taps_i,
  output logic [LEAK_TAPS*18-1:0]   taps_q,
  output logic [7:0]                obs_delay,
  output logic [3:0]                lambda_s,
  output logic [5:0]                delta_exp,
  output logic [15:0]               thresh
);

  localparam logic [9:0] WORD_ID            = 10'd0;
  localparam logic [9:0] WORD_CTRL          = 10'd1;
  localparam logic [9:0] WORD_STATUS        = 10'd2;
  localparam logic [9:0] WORD_UPDATE_CYCLES = 10'd3;
  localparam logic [9:0] WORD_UPDATE_COUNT  = 10'd4;
  localparam logic [9:0] WORD_SKIP_COUNT    = 10'd5;
  localparam logic [9:0] WORD_DELAY         = 10'd8;
  localparam logic [9:0] WORD_GAIN          = 10'd9;
  localparam logic [9:0] WORD_OBS_DELAY     = 10'd10;
  localparam logic [9:0] WORD_LAMBDA        = 10'd11;
  localparam logic [9:0] WORD_DELTA         = 10'd12;
  localparam logic [9:0] WORD_THRESH        = 10'd13;
  localparam logic [9:0] WORD_TAP           = 10'd64;
  localparam logic [9:0] WORD_COEF          = 10'd128;
  localparam logic [31:0] BLOCK_ID          = 32'h5349_4301;

  logic                     access;
  logic [9:0]               req_word;
  logic                     req_tap;

  logic                     write_valid;
  logic [9:0]               write_word;
  logic [31:0]              write_mask;
  logic                     write_ctrl;
  logic                     write_status;
  logic                     commit_write;
  logic                     copy;
  logic                     pending_next;

  logic [10:0]              delay_shadow;
  logic [3:0]               g3_shadow;
  logic [3:0]               g5_shadow;
  logic [17:0]              tap_shadow_i [LEAK_TAPS];
  logic [17:0]              tap_shadow_q [LEAK_TAPS];
  logic [7:0]               obs_delay_raw;
  logic [3:0]               lambda_raw;

  logic                     flag_tx_overrun;
  logic                     flag_obs_overrun;
  logic                     flag_reload;
  logic                     flag_misaligned;
  logic [31:0]              update_count;
  logic [31:0]              skip_count;
  logic                     done_seen;
  logic                     skip_seen;

  logic                     shadow_open;
  logic                     active_open;
  logic                     done_open;
  logic                     skip_open;
  logic                     shadow_clk;
  logic                     active_clk;
  logic                     done_clk;
  logic                     skip_clk;

  logic [31:0]              read_mux;
  logic [11:0]              word_pick;
  logic [2*LEAK_TAPS-1:0]   tap_pick;
  logic [23:0]              coef_pick;

  assign access   = req & ~ack;
  assign req_word = req_addr[11:2];
  assign req_tap  = (req_word >= WORD_TAP) && (req_word < WORD_TAP + 10'(2 * LEAK_TAPS));

  // request stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack         <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      ack         <= req;
      write_valid <= access & req_write;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= req_word;
    if (access & ~req_write)
      read_data <= read_mux;
  end

  // write stage
  assign write_mask   = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};
  assign write_ctrl   = write_valid & (write_word == WORD_CTRL) & req_strb[0];
  assign write_status = write_valid & (write_word == WORD_STATUS) & req_strb[0];
  assign commit_write = write_ctrl & req_data[3];
  assign copy         = commit_pending & (~frame_run | (frame_cycle == 4'd0));
  assign pending_next = commit_write | (commit_pending & ~copy);

  function automatic logic [31:0] merge(input logic [31:0] previous);
    merge = (previous & ~write_mask) | (req_data & write_mask);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_en      <= 1'b0;
      adapt_en       <= 1'b0;
      restart        <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cancel_en <= req_data[0];
        adapt_en  <= req_data[1];
      end
      restart        <= write_ctrl & req_data[2];
      commit_pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_shadow  <= '0;
      g3_shadow     <= '0;
      g5_shadow     <= '0;
      obs_delay_raw <= '0;
      lambda_raw    <= 4'd8;
      delta_exp     <= 6'd8;
      thresh        <= '0;
    end else if (write_valid) begin
      case (write_word)
        WORD_DELAY:     delay_shadow <= 11'(merge(32'(delay_shadow)));
        WORD_GAIN: begin
          if (req_strb[0])
            g3_shadow <= req_data[3:0];
          if (req_strb[1])
            g5_shadow <= req_data[11:8];
        end
        WORD_OBS_DELAY: obs_delay_raw <= 8'(merge(32'(obs_delay_raw)));
        WORD_LAMBDA:    lambda_raw    <= 4'(merge(32'(lambda_raw)));
        WORD_DELTA:     delta_exp     <= 6'(merge(32'(delta_exp)));
        WORD_THRESH:    thresh        <= 16'(merge(32'(thresh)));
        default: ;
      endcase
    end
  end

  // leakage taps, written through a gate that opens for tap writes only
  always_ff @(posedge clk) begin
    if (!rst_n)
      shadow_open <= 1'b1;
    else
      shadow_open <= access & req_write & req_tap;
  end

  sic_clkgate u_shadow_gate (
    .clk     (clk),
    .en      (shadow_open),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int t = 0; t < LEAK_TAPS; t++) begin
      if (!rst_n) begin
        tap_shadow_i[t] <= '0;
        tap_shadow_q[t] <= '0;
      end else if (write_valid) begin
        if (write_word == WORD_TAP + 10'(2 * t))
          tap_shadow_i[t] <= 18'(merge(32'(tap_shadow_i[t])));
        if (write_word == WORD_TAP + 10'(2 * t + 1))
          tap_shadow_q[t] <= 18'(merge(32'(tap_shadow_q[t])));
      end
    end
  end

  // active set
  always_ff @(posedge clk) begin
    active_open <= ~rst_n | pending_next;
  end

  sic_clkgate u_active_gate (
    .clk     (clk),
    .en      (active_open),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      delay  <= '0;
      phase  <= '0;
      g3     <= '0;
      g5     <= '0;
      taps_i <= '0;
      taps_q <= '0;
    end else if (copy) begin
      delay <= delay_shadow[7:0];
      phase <= delay_shadow[10:8];
      g3    <= g3_shadow;
      g5    <= g5_shadow;
      for (int t = 0; t < LEAK_TAPS; t++) begin
        taps_i[18*t +: 18] <= tap_shadow_i[t];
        taps_q[18*t +: 18] <= tap_shadow_q[t];
      end
    end
  end

  // sticky flags, a hardware event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_tx_overrun  <= 1'b0;
      flag_obs_overrun <= 1'b0;
      flag_reload      <= 1'b0;
      flag_misaligned  <= 1'b0;
    end else begin
      flag_tx_overrun  <= (flag_tx_overrun & ~(write_status & req_data[1])) | tx_overrun;
      flag_obs_overrun <= (flag_obs_overrun & ~(write_status & req_data[2])) | obs_overrun;
      flag_reload      <= (flag_reload & ~(write_status & req_data[4])) | rls_reload;
      flag_misaligned  <= (flag_misaligned & ~(write_status & req_data[6])) | tx_misaligned;
    end
  end

  // update counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_open <= 1'b1;
      skip_open <= 1'b1;
      done_seen <= 1'b0;
      skip_seen <= 1'b0;
    end else begin
      done_open <= rls_update_done;
      skip_open <= rls_update_skip;
      done_seen <= rls_update_done;
      skip_seen <= rls_update_skip;
    end
  end

  sic_clkgate u_done_gate (
    .clk     (clk),
    .en      (done_open),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  sic_clkgate u_skip_gate (
    .clk     (clk),
    .en      (skip_open),
    .test_en (scan_en),
    .gclk    (skip_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n)
      update_count <= '0;
    else if (done_seen)
      update_count <= update_count + 32'd1;
  end

  always_ff @(posedge skip_clk) begin
    if (!rst_n)
      skip_count <= '0;
    else if (skip_seen)
      skip_count <= skip_count + 32'd1;
  end

  // settings for the engine
  assign obs_delay = (obs_delay_raw > 8'd240) ? 8'd240 : obs_delay_raw;
  assign lambda_s  = (lambda_raw < 4'd4) ? 4'd4 : ((lambda_raw > 4'd12) ? 4'd12 : lambda_raw);

  // read multiplexer
  // A read address is held in the front end from at least one aclk cycle before its
  // request, so the word it picks is decoded from it and registered a cycle ahead. The
  // read in the request cycle then only gathers the picked word.
  function automatic logic [11:0] named_pick(input logic [9:0] word);
    named_pick = {word == WORD_THRESH, word == WORD_DELTA, word == WORD_LAMBDA, word == WORD_OBS_DELAY,
                  word == WORD_GAIN, word == WORD_DELAY, word == WORD_SKIP_COUNT, word == WORD_UPDATE_COUNT,
                  word == WORD_UPDATE_CYCLES, word == WORD_STATUS, word == WORD_CTRL, word == WORD_ID};
  endfunction

  function automatic logic [2*LEAK_TAPS-1:0] tap_decode(input logic [9:0] word);
    for (int n = 0; n < 2 * LEAK_TAPS; n++)
      tap_decode[n] = word == WORD_TAP + 10'(n);
  endfunction

  function automatic logic [23:0] coef_decode(input logic [9:0] word);
    for (int n = 0; n < 24; n++)
      coef_decode[n] = word == WORD_COEF + 10'(n);
  endfunction

  always_ff @(posedge clk) begin
    word_pick <= named_pick(read_addr[11:2]);
    tap_pick  <= tap_decode(read_addr[11:2]);
    coef_pick <= coef_decode(read_addr[11:2]);
  end

  logic [31:0] named_words [12];

  assign named_words[0]  = BLOCK_ID;
  assign named_words[1]  = {28'd0, commit_pending, 1'b0, adapt_en, cancel_en};
  assign named_words[2]  = {25'd0, flag_misaligned, frame_run, flag_reload, rls_busy,
                            flag_obs_overrun, flag_tx_overrun, commit_pending};
  assign named_words[3]  = {23'd0, rls_update_cycles};
  assign named_words[4]  = update_count;
  assign named_words[5]  = skip_count;
  assign named_words[6]  = {21'd0, delay_shadow};
  assign named_words[7]  = {20'd0, g5_shadow, 4'd0, g3_shadow};
  assign named_words[8]  = {24'd0, obs_delay_raw};
  assign named_words[9]  = {28'd0, lambda_raw};
  assign named_words[10] = {26'd0, delta_exp};
  assign named_words[11] = {16'd0, thresh};

  always_comb begin
    read_mux = '0;
    for (int n = 0; n < 12; n++)
      read_mux = read_mux | (word_pick[n] ? named_words[n] : 32'd0);
    for (int t = 0; t < LEAK_TAPS; t++) begin
      read_mux = read_mux | (tap_pick[2*t] ? 32'(signed'(tap_shadow_i[t])) : 32'd0);
      read_mux = read_mux | (tap_pick[2*t+1] ? 32'(signed'(tap_shadow_q[t])) : 32'd0);
    end
    for (int c = 0; c < 12; c++) begin
      read_mux = read_mux | (coef_pick[2*c] ? 32'(signed'(coef_i[18*c +: 18])) : 32'd0);
      read_mux = read_mux | (coef_pick[2*c+1] ? 32'(signed'(coef_q[18*c +: 18])) : 32'd0);
    end
  end

  // assertions only in functional operation, from a core reset with scan_en low until scan_en rises
  logic functional;

  always_ff @(posedge clk) begin
    functional <= !scan_en && (functional || !rst_n);
  end

  // the picks must be those of the request's own address
  always_ff @(posedge clk) begin
    if (functional && !scan_en && rst_n && access && !req_write) begin
      assert (word_pick == named_pick(req_word));
      assert (tap_pick == tap_decode(req_word));
      assert (coef_pick == coef_decode(req_word));
    end
  end

endmodule
