module sic_rls (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_run,
  input  logic         frame_start,
  input  logic [3:0]   frame_cycle,
  input  logic [7:0]   frame_index,

  input  logic [215:0] u_i,
  input  logic [215:0] u_q,

  input  logic         adapt_en,
  input  logic         restart,
  input  logic [3:0]   s,
  input  logic [5:0]   delta_exp,
  input  logic [15:0]  thresh,
  input  logic [7:0]   obs_delay,

  output logic         rd_req,
  output logic [7:0]   rd_window,
  input  logic         rd_valid,
  input  logic [15:0]  rd_i,
  input  logic [15:0]  rd_q,

  output logic         cov0_ren,
  output logic [6:0]   cov0_raddr,
  input  logic [63:0]  cov0_rdata,
  output logic         cov0_wen,
  output logic [6:0]   cov0_waddr,
  output logic [63:0]  cov0_wdata,
  output logic         cov1_ren,
  output logic [6:0]   cov1_raddr,
  input  logic [63:0]  cov1_rdata,
  output logic         cov1_wen,
  output logic [6:0]   cov1_waddr,
  output logic [63:0]  cov1_wdata,

  output logic [215:0] w_next_i,
  output logic [215:0] w_next_q,
  output logic         w_load,
  output logic         busy,
  output logic         reload,
  output logic         update_done,
  output logic         update_skip,
  output logic [8:0]   update_cycles_max
);

  // clock gates
  logic engine_en;
  logic div_en;
  logic engine_clk;
  logic punit0_clk;
  logic punit1_clk;
  logic div_clk;

  sic_clkgate u_gate_engine (.clk(clk), .en(engine_en), .test_en(scan_en), .gclk(engine_clk));
  sic_clkgate u_gate_punit0 (.clk(clk), .en(engine_en), .test_en(scan_en), .gclk(punit0_clk));
  sic_clkgate u_gate_punit1 (.clk(clk), .en(engine_en), .test_en(scan_en), .gclk(punit1_clk));
  sic_clkgate u_gate_div (.clk(clk), .en(div_en), .test_en(scan_en), .gclk(div_clk));

  assign w_load = frame_run && frame_start && frame_index[3:0] == 4'd3;

  // sequencer
  logic        capture;
  logic [6:0]  capture_copy;
  logic        kill;
  logic        init_take;
  logic        init_keep_w;
  logic        uu_issue;
  logic        y_issue;
  logic [3:0]  term;
  logic        shift_take;
  logic        q_take;
  logic        div_start;
  logic        div_gamma;
  logic        c_issue;
  logic        c_take;
  logic        d_take;
  logic        rho_issue;
  logic        w_issue;
  logic        commit;
  logic        a_issue;
  logic        norm_issue;
  logic        q_issue;
  logic        k_issue;
  logic        e_next;
  logic        init_write;
  logic [1:0]  e_phase;
  logic        e_half;
  logic [2:0]  slot_row;
  logic [3:0]  slot_col;
  logic [3:0][7:0] q_pick;
  logic [1:0][11:0] term_pick;
  logic        below_thresh;
  logic        q_nonpositive;
  logic        min_nonpositive;
  logic        d_valid;

  sic_rls_seq u_seq (
    .clk               (clk),
    .gclk              (engine_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_run         (frame_run),
    .frame_start       (frame_start),
    .frame_cycle       (frame_cycle),
    .frame_index       (frame_index),
    .adapt_en          (adapt_en),
    .restart           (restart),
    .obs_delay         (obs_delay),
    .below_thresh      (below_thresh),
    .indefinite        (q_nonpositive || min_nonpositive),
    .d_valid           (d_valid),
    .engine_en         (engine_en),
    .div_en            (div_en),
    .capture           (capture),
    .capture_copy      (capture_copy),
    .kill              (kill),
    .init_take         (init_take),
    .init_keep_w       (init_keep_w),
    .uu_issue          (uu_issue),
    .y_issue           (y_issue),
    .term              (term),
    .shift_take        (shift_take),
    .q_take            (q_take),
    .div_start         (div_start),
    .div_gamma         (div_gamma),
    .c_issue           (c_issue),
    .c_take            (c_take),
    .d_take            (d_take),
    .rho_issue         (rho_issue),
    .w_issue           (w_issue),
    .commit            (commit),
    .a_issue           (a_issue),
    .norm_issue        (norm_issue),
    .q_issue           (q_issue),
    .k_issue           (k_issue),
    .e_next            (e_next),
    .init_write        (init_write),
    .e_phase           (e_phase),
    .e_half            (e_half),
    .slot_row          (slot_row),
    .slot_col          (slot_col),
    .q_pick            (q_pick),
    .term_pick         (term_pick),
    .rd_req            (rd_req),
    .rd_window         (rd_window),
    .busy              (busy),
    .reload            (reload),
    .update_done       (update_done),
    .update_skip       (update_skip),
    .update_cycles_max (update_cycles_max)
  );

  // scalar unit and divider
  logic signed [5:0]  lz;
  logic signed [5:0]  pi_shift;
  logic [3:0][5:0]    norm_shift;
  logic [5:0]         t_shift;
  logic [3:0]         s_copy;
  logic [16:0]        c_mant;
  logic [23:0]        q_mant;
  logic [23:0]        gamma_mant;
  logic signed [11:0] gamma_expo;
  logic [18:0]        quot_mant;
  logic signed [11:0] quot_expo;
  logic [23:0]        g_mant;
  logic [22:0]        cap_limit;
  logic [5:0]         cap_rows0;
  logic [5:0]         cap_rows1;
  logic               above_all0;
  logic               above_all1;
  logic signed [23:0] diag_min0;
  logic signed [23:0] diag_min1;
  logic               all_at_cap;
  logic [47:0]        a_peak0;
  logic [47:0]        a_peak1;
  logic signed [47:0] q_part0;
  logic signed [47:0] q_part1;
  logic [22:0]        y_peak0;
  logic [22:0]        y_peak1;
  logic [287:0]       pi_i;
  logic [287:0]       pi_q;
  logic               pi_valid0;
  logic               pi_valid1;
  logic [47:0]        pi_new0;
  logic [47:0]        pi_new1;
  logic [215:0]       u_ring_i;
  logic [215:0]       u_ring_q;

  assign all_at_cap = above_all0 && above_all1;

  sic_rls_scalar u_scalar (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kill          (kill),
    .capture       (capture),
    .capture_sums  (capture_copy[2]),
    .capture_ring  (capture_copy[6:3]),
    .s_in          (s),
    .thresh_in     (thresh),
    .u_i           (u_i),
    .u_q           (u_q),
    .u_ring_i      (u_ring_i),
    .u_ring_q      (u_ring_q),
    .init_take     (init_take),
    .init_keep_w   (init_keep_w),
    .delta_exp     (delta_exp),
    .cap_check     (capture),
    .uu_issue      (uu_issue),
    .y_issue       (y_issue),
    .term          (term),
    .term_pick     (term_pick),
    .shift_take    (shift_take),
    .q_take        (q_take),
    .c_issue       (c_issue),
    .c_take        (c_take),
    .d_take        (d_take),
    .rho_issue     (rho_issue),
    .w_issue       (w_issue),
    .commit        (commit),
    .a_peak0       (a_peak0),
    .a_peak1       (a_peak1),
    .q_part0       (q_part0),
    .q_part1       (q_part1),
    .y_peak0       (y_peak0),
    .y_peak1       (y_peak1),
    .pi_valid      (pi_valid0),
    .pi_new0       (pi_new0),
    .pi_new1       (pi_new1),
    .pi_i          (pi_i),
    .pi_q          (pi_q),
    .forget_quot   (quot_mant),
    .r_mant        (quot_mant[16:0]),
    .r_expo        (quot_expo),
    .q_mant        (q_mant),
    .gamma_mant    (gamma_mant),
    .gamma_expo    (gamma_expo),
    .g_mant        (g_mant),
    .obs_valid     (rd_valid),
    .obs_i         (rd_i),
    .obs_q         (rd_q),
    .below_thresh  (below_thresh),
    .q_nonpositive (q_nonpositive),
    .d_valid       (d_valid),
    .s             (s_copy),
    .lz            (lz),
    .pi_shift      (pi_shift),
    .norm_shift    (norm_shift),
    .t_shift       (t_shift),
    .cap_limit     (cap_limit),
    .all_at_cap    (all_at_cap),
    .c_mant        (c_mant),
    .w_i           (w_next_i),
    .w_q           (w_next_q)
  );

  sic_rls_div u_div (
    .clk       (div_clk),
    .rst_n     (rst_n),
    .kill      (kill),
    .start     (div_start),
    .normalise (div_gamma),
    .dividend  (div_gamma ? 24'd8388608 : g_mant),
    .mant      (div_gamma ? gamma_mant : q_mant),
    .expo      (gamma_expo),
    .quot_mant (quot_mant),
    .quot_expo (quot_expo)
  );

  // p-units, one beside each bank
  logic [47:0] y_word0;
  logic [47:0] y_word1;

  sic_rls_punit #(.BANK(0)) u_punit0 (
    .clk            (punit0_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .kill           (kill),
    .capture        (capture_copy[0]),
    .u_ring_i       (u_ring_i),
    .u_ring_q       (u_ring_q),
    .a_issue        (a_issue),
    .norm_issue     (norm_issue),
    .q_issue        (q_issue),
    .k_issue        (k_issue),
    .e_next         (e_next),
    .init_write     (init_write),
    .e_phase        (e_phase),
    .e_half         (e_half),
    .slot_row       (slot_row),
    .slot_col       (slot_col),
    .q_pick         (q_pick[1:0]),
    .lz             (lz),
    .norm_shift     (norm_shift[1:0]),
    .t_shift        (t_shift),
    .s              (s_copy),
    .cap_limit       (cap_limit),
    .above_all       (above_all0),
    .diag_min        (diag_min0),
    .other_diag_min  (diag_min1),
    .other_above_all (above_all1),
    .other_cap_rows  (cap_rows1),
    .cap_rows        (cap_rows0),
    .min_nonpositive (min_nonpositive),
    .c_mant         (c_mant),
    .pi_i           (pi_i),
    .pi_q           (pi_q),
    .other_y        (y_word1),
    .pi_valid       (pi_valid0),
    .pi_new         (pi_new0),
    .y_word         (y_word0),
    .a_peak         (a_peak0),
    .q_part         (q_part0),
    .y_peak         (y_peak0),
    .ren            (cov0_ren),
    .raddr          (cov0_raddr),
    .rdata          (cov0_rdata),
    .wen            (cov0_wen),
    .waddr          (cov0_waddr),
    .wdata          (cov0_wdata)
  );

  sic_rls_punit #(.BANK(1)) u_punit1 (
    .clk            (punit1_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .kill           (kill),
    .capture        (capture_copy[1]),
    .u_ring_i       (u_ring_i),
    .u_ring_q       (u_ring_q),
    .a_issue        (a_issue),
    .norm_issue     (norm_issue),
    .q_issue        (q_issue),
    .k_issue        (k_issue),
    .e_next         (e_next),
    .init_write     (init_write),
    .e_phase        (e_phase),
    .e_half         (e_half),
    .slot_row       (slot_row),
    .slot_col       (slot_col),
    .q_pick         (q_pick[3:2]),
    .lz             (lz),
    .norm_shift     (norm_shift[3:2]),
    .t_shift        (t_shift),
    .s              (s_copy),
    .cap_limit       (cap_limit),
    .above_all       (above_all1),
    .diag_min        (diag_min1),
    .other_diag_min  (diag_min0),
    .other_above_all (above_all0),
    .other_cap_rows  (cap_rows0),
    .cap_rows        (cap_rows1),
    .min_nonpositive (),
    .c_mant         (c_mant),
    .pi_i           (pi_i),
    .pi_q           (pi_q),
    .other_y        (y_word0),
    .pi_valid       (pi_valid1),
    .pi_new         (pi_new1),
    .y_word         (y_word1),
    .a_peak         (a_peak1),
    .q_part         (q_part1),
    .y_peak         (y_peak1),
    .ren            (cov1_ren),
    .raddr          (cov1_raddr),
    .rdata          (cov1_rdata),
    .wen            (cov1_wen),
    .waddr          (cov1_waddr),
    .wdata          (cov1_wdata)
  );

endmodule
