module sic_rls_seq (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_run,
  input  logic        frame_start,
  input  logic [3:0]  frame_cycle,
  input  logic [7:0]  frame_index,
  input  logic        adapt_en,
  input  logic        restart,
  input  logic [7:0]  obs_delay,

  input  logic        below_thresh,
  input  logic        indefinite,
  input  logic        d_valid,

  output logic        engine_en,
  output logic        div_en,
  output logic        capture,
  output logic [6:0]  capture_copy,
  output logic        kill,
  output logic        init_take,
  output logic        init_keep_w,

  output logic        uu_issue,
  output logic        y_issue,
  output logic [3:0]  term,
  output logic        shift_take,
  output logic        q_take,
  output logic        div_start,
  output logic        div_gamma,
  output logic        c_issue,
  output logic        c_take,
  output logic        d_take,
  output logic        rho_issue,
  output logic        w_issue,
  output logic        commit,

  output logic        a_issue,
  output logic        norm_issue,
  output logic        q_issue,
  output logic        k_issue,
  output logic        e_next,
  output logic        init_write,
  output logic [1:0]  e_phase,
  output logic        e_half,
  output logic [2:0]  slot_row,
  output logic [3:0]  slot_col,
  output logic [3:0][7:0] q_pick,
  output logic [1:0][11:0] term_pick,

  output logic        rd_req,
  output logic [7:0]  rd_window,

  output logic        busy,
  output logic        reload,
  output logic        update_done,
  output logic        update_skip,
  output logic [8:0]  update_cycles_max
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_UPDATE = 2'd1;
  localparam logic [1:0] MODE_INIT = 2'd2;

  localparam logic [1:0] PHASE_PAIRS = 2'd0;
  localparam logic [1:0] PHASE_DIAG = 2'd1;
  localparam logic [1:0] PHASE_CROSS = 2'd2;

  // update schedule, cycles after the capture
  localparam int A_FIRST = 1;
  localparam int UU_FIRST = 1;
  localparam int Y_FIRST = 14;
  localparam int THRESH_CYCLE = 18;
  localparam int SHIFT_CYCLE = 82;
  localparam int NORM_FIRST = 83;
  localparam int Q_FIRST = 85;
  localparam int Q_TAKE_CYCLE = 95;
  localparam int Q_CYCLE = 97;
  localparam int DIV_FORGET_CYCLE = 99;
  localparam int DIV_GAMMA_CYCLE = 119;
  localparam int C_ISSUE_CYCLE = 139;
  localparam int C_TAKE_CYCLE = 144;
  localparam int K_FIRST = 145;
  localparam int D_REQ_CYCLE = 136;
  localparam int D_TAKE_CYCLE = 139;
  localparam int D_CYCLE = 140;
  localparam int RHO_CYCLE = 142;
  localparam int W_FIRST = 147;
  localparam int E_FIRST = 155;
  localparam int E_SLOTS = 72;
  localparam int E_TO_LAST_WRITE = 83;
  localparam int LAST_WRITE = E_FIRST + E_TO_LAST_WRITE;
  localparam int INIT_WRITES = 72;

  // ungated control
  logic       pre_capture;
  logic       capture_window;
  logic       armed;
  logic       restart_pending;
  logic [1:0] mode;
  logic [8:0] cnt;
  logic [1:0] mode_next;
  logic [8:0] cnt_next;
  logic       take_restart;
  logic       finish;
  logic       skip_threshold;
  logic       skip_reload;
  logic       skip_observation;

  assign pre_capture = frame_run && frame_cycle == 4'd15 && frame_index[3:0] == 4'd2;
  assign capture_window = frame_run && frame_start && frame_index[3:0] == 4'd3;

  // capture, registered from the next state
  // this equals capture_window && armed && mode == MODE_IDLE && !restart_pending in every cycle, because the
  // window always follows pre_capture, restart_pending follows restart and mode follows mode_next by one cycle
  logic capture_next;

  assign capture_next = pre_capture && adapt_en && mode_next == MODE_IDLE && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= capture_next;
    end
  end

  // copies for the wide loads in the p-units, the scalar sums and the basis ring
  for (genvar copy = 0; copy < 7; copy++) begin : g_replica
    logic load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= capture_next;
      end
    end

    assign capture_copy[copy] = load;
  end

  // assertions only in functional operation, from a core reset with scan_en low until scan_en rises
  logic functional;

  always_ff @(posedge clk) begin
    functional <= !scan_en && (functional || !rst_n);
  end

  always_ff @(posedge clk) begin
    if (functional && !scan_en && rst_n) begin
      assert (capture == (capture_window && armed && mode == MODE_IDLE && !restart_pending));
      assert (capture_copy == {7{capture}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (pre_capture) begin
      armed <= adapt_en;
    end else if (capture_window) begin
      armed <= 1'b0;
    end
  end

  // the core reset starts the initialisation pass like a restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (restart) begin
      restart_pending <= 1'b1;
    end else if (take_restart) begin
      restart_pending <= 1'b0;
    end
  end

  assign take_restart = restart_pending && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_en <= 1'b1;
    end else begin
      engine_en <= mode_next != MODE_IDLE || mode != MODE_IDLE || (pre_capture && adapt_en) || restart || restart_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_en <= 1'b1;
    end else begin
      div_en <= mode_next == MODE_UPDATE && cnt_next >= 9'(DIV_FORGET_CYCLE - 1) && cnt_next <= 9'(C_ISSUE_CYCLE);
    end
  end

  // status pulses
  assign finish = mode == MODE_UPDATE && cnt == 9'(LAST_WRITE);
  assign skip_threshold = mode == MODE_UPDATE && cnt == 9'(THRESH_CYCLE) && below_thresh;
  assign skip_reload = mode == MODE_UPDATE && cnt == 9'(Q_CYCLE) && indefinite;
  assign skip_observation = mode == MODE_UPDATE && cnt == 9'(D_CYCLE) && !d_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      update_skip <= 1'b0;
      reload <= 1'b0;
    end else begin
      update_done <= finish && !take_restart;
      update_skip <= (capture_window && !capture) || skip_threshold || skip_reload || skip_observation
                     || (take_restart && mode == MODE_UPDATE);
      reload <= skip_reload && !take_restart;
    end
  end

  assign busy = mode != MODE_IDLE || restart_pending;

  // mode and cycle count
  always_comb begin
    mode_next = mode;
    cnt_next = cnt + 9'd1;
    if (take_restart) begin
      mode_next = MODE_INIT;
      cnt_next = 9'd1;
    end else if (mode == MODE_IDLE) begin
      cnt_next = 9'd0;
      if (capture) begin
        mode_next = MODE_UPDATE;
        cnt_next = 9'd1;
      end
    end else if (mode == MODE_INIT) begin
      if (cnt == 9'(INIT_WRITES)) begin
        mode_next = MODE_IDLE;
        cnt_next = 9'd0;
      end
    end else begin
      if (skip_threshold || skip_observation || finish) begin
        mode_next = MODE_IDLE;
        cnt_next = 9'd0;
      end else if (skip_reload) begin
        mode_next = MODE_INIT;
        cnt_next = 9'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      cnt <= '0;
    end else begin
      mode <= mode_next;
      cnt <= cnt_next;
    end
  end

  // every completed update takes the same number of cycles
  logic completed;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      completed <= 1'b0;
    end else if (finish && !take_restart) begin
      completed <= 1'b1;
    end
  end

  assign update_cycles_max = completed ? 9'(LAST_WRITE) : 9'd0;

  assign init_take = take_restart || skip_reload;
  assign init_keep_w = !take_restart;

  // settings copied at capture
  logic [7:0] window_at_capture;
  logic [7:0] obs_delay_copy;

  always_ff @(posedge gclk) begin
    if (capture) begin
      window_at_capture <= frame_index;
      obs_delay_copy <= obs_delay;
    end
  end

  // strobes, registered from the next state so that each is seen in its own cycle
  logic upd;

  assign upd = mode_next == MODE_UPDATE;

  function automatic logic in_window(input logic [8:0] value, input int first, input int count);
    return value >= 9'(first) && value < 9'(first + count);
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      kill <= 1'b0;
      uu_issue <= 1'b0;
      y_issue <= 1'b0;
      shift_take <= 1'b0;
      q_take <= 1'b0;
      div_start <= 1'b0;
      div_gamma <= 1'b0;
      c_issue <= 1'b0;
      c_take <= 1'b0;
      d_take <= 1'b0;
      rho_issue <= 1'b0;
      w_issue <= 1'b0;
      commit <= 1'b0;
      a_issue <= 1'b0;
      norm_issue <= 1'b0;
      q_issue <= 1'b0;
      k_issue <= 1'b0;
      e_next <= 1'b0;
      init_write <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      kill <= init_take || skip_threshold || skip_observation;
      uu_issue <= upd && in_window(cnt_next, UU_FIRST, 12);
      y_issue <= upd && in_window(cnt_next, Y_FIRST, 12);
      shift_take <= upd && cnt_next == 9'(SHIFT_CYCLE);
      q_take <= upd && cnt_next == 9'(Q_TAKE_CYCLE);
      div_start <= upd && (cnt_next == 9'(DIV_FORGET_CYCLE) || cnt_next == 9'(DIV_GAMMA_CYCLE));
      div_gamma <= cnt_next != 9'(DIV_FORGET_CYCLE);
      c_issue <= upd && cnt_next == 9'(C_ISSUE_CYCLE);
      c_take <= upd && cnt_next == 9'(C_TAKE_CYCLE);
      d_take <= upd && cnt_next == 9'(D_TAKE_CYCLE);
      rho_issue <= upd && cnt_next == 9'(RHO_CYCLE);
      w_issue <= upd && in_window(cnt_next, W_FIRST, 12);
      commit <= upd && cnt_next == 9'(LAST_WRITE);
      a_issue <= upd && in_window(cnt_next, A_FIRST, 72);
      norm_issue <= upd && in_window(cnt_next, NORM_FIRST, 6);
      q_issue <= upd && in_window(cnt_next, Q_FIRST, 6);
      k_issue <= upd && in_window(cnt_next, K_FIRST, 6);
      e_next <= upd && in_window(cnt_next, E_FIRST - 1, E_SLOTS);
      init_write <= mode_next == MODE_INIT && cnt_next <= 9'(INIT_WRITES);
      rd_req <= upd && cnt_next == 9'(D_REQ_CYCLE);
    end
  end

  always_ff @(posedge gclk) begin
    rd_window <= window_at_capture + 8'd4 - obs_delay_copy;
  end

  // operand indices
  logic [3:0] term_next;
  logic [2:0] q_row_next;
  logic [2:0] q_row;

  always_comb begin
    if (upd && in_window(cnt_next, UU_FIRST, 12)) begin
      term_next = 4'(cnt_next - 9'(UU_FIRST));
    end else if (upd && in_window(cnt_next, Y_FIRST, 12)) begin
      term_next = 4'(cnt_next - 9'(Y_FIRST));
    end else begin
      term_next = 4'(cnt_next - 9'(W_FIRST));
    end
  end

  assign q_row_next = 3'(cnt_next - 9'(Q_FIRST));

  always_ff @(posedge gclk) begin
    term <= term_next;
    q_row <= q_row_next;
  end

  // pi entry of each term in chain order, none past the last term
  function automatic logic [11:0] pi_entry(input logic [3:0] index);
    return 12'd1 << (4'd10 - {index[3:1], 1'b0} + 4'(index[0]));
  endfunction

  // The operand selects reach every multiplier operand bit of the other units, so each
  // operand group gets its own one-hot copy, loaded from the same next state as q_row
  // and term (two per p-unit for the basis entry of q, two for the scalar's pi entry).
  for (genvar copy = 0; copy < 4; copy++) begin : g_replica_q
    logic [7:0] pick;

    always_ff @(posedge gclk) begin
      pick <= 8'd1 << q_row_next;
    end

    assign q_pick[copy] = pick;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_replica_term
    logic [11:0] pick;

    always_ff @(posedge gclk) begin
      pick <= pi_entry(term_next);
    end

    assign term_pick[copy] = pick;
  end

  always_ff @(posedge clk) begin
    if (functional && !scan_en && rst_n) begin
      assert (q_pick == {4{8'd1 << q_row}});
      assert (term_pick == {2{pi_entry(term)}});
    end
  end

  // slot decodes from the present count
  // these equal their old forms in mode_next and cnt_next, because only a capture or init_take gives
  // cnt_next == 1 and no update ends or reloads in the cycle before a norm, gain or pass e start
  logic slot_start;
  logic norm_slot;
  logic gain_slot;
  logic e_start;
  logic running;

  assign running = mode == MODE_UPDATE;
  assign slot_start = capture || init_take;
  assign norm_slot = running && in_window(cnt, NORM_FIRST - 1, 6);
  assign gain_slot = running && in_window(cnt, K_FIRST - 1, 6);
  assign e_start = running && cnt == 9'(E_FIRST - 2);

  always_ff @(posedge clk) begin
    if (functional && !scan_en && rst_n) begin
      assert (slot_start == ((upd && cnt_next == 9'(A_FIRST)) || (mode_next == MODE_INIT && cnt_next == 9'd1)));
      assert (slot_start || norm_slot == (upd && in_window(cnt_next, NORM_FIRST, 6)));
      assert (slot_start || gain_slot == (upd && in_window(cnt_next, K_FIRST, 6)));
      assert (slot_start || e_start == (upd && cnt_next == 9'(E_FIRST - 1)));
    end
  end

  // slot counters for passes a and e, normalisation, gains and the initialisation pass
  // pass e slots run one cycle ahead of their issue in the p-units
  always_ff @(posedge gclk) begin
    if (slot_start) begin
      slot_row <= '0;
      slot_col <= '0;
    end else if (a_issue || init_write) begin
      if (slot_col == 4'd11) begin
        slot_col <= '0;
        slot_row <= slot_row + 3'd1;
      end else begin
        slot_col <= slot_col + 4'd1;
      end
    end else if (norm_slot) begin
      slot_row <= 3'(cnt - 9'(NORM_FIRST - 1));
    end else if (gain_slot) begin
      slot_row <= 3'(cnt - 9'(K_FIRST - 1));
    end else if (e_start) begin
      slot_row <= 3'd0;
      slot_col <= 4'd1;
      e_phase <= PHASE_PAIRS;
      e_half <= 1'b0;
    end else if (e_next) begin
      case (e_phase)
        PHASE_PAIRS: begin
          e_half <= !e_half;
          if (e_half) begin
            if (slot_col == 4'd5) begin
              if (slot_row == 3'd4) begin
                e_phase <= PHASE_DIAG;
                slot_row <= 3'd0;
                slot_col <= 4'd0;
              end else begin
                slot_row <= slot_row + 3'd1;
                slot_col <= 4'(slot_row) + 4'd2;
              end
            end else begin
              slot_col <= slot_col + 4'd1;
            end
          end
        end
        PHASE_DIAG: begin
          if (slot_row == 3'd5) begin
            e_phase <= PHASE_CROSS;
            slot_row <= 3'd0;
            slot_col <= 4'd0;
          end else begin
            slot_row <= slot_row + 3'd1;
            slot_col <= slot_col + 4'd1;
          end
        end
        default: begin
          if (slot_col == 4'd5) begin
            slot_col <= 4'd0;
            slot_row <= slot_row + 3'd1;
          end else begin
            slot_col <= slot_col + 4'd1;
          end
        end
      endcase
    end
  end

endmodule
