module sic_rls_punit #(
  parameter int BANK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                kill,

  input  logic                capture,
  input  logic [215:0]        u_i,
  input  logic [215:0]        u_q,

  input  logic                a_issue,
  input  logic                norm_issue,
  input  logic                q_issue,
  input  logic                k_issue,
  input  logic                e_issue,
  input  logic                init_write,
  input  logic [1:0]          e_phase,
  input  logic                e_half,
  input  logic [2:0]          slot_row,
  input  logic [3:0]          slot_col,
  input  logic [2:0]          q_row,

  input  logic signed [5:0]   lz,
  input  logic signed [5:0]   pi_shift,
  input  logic [5:0]          t_shift,
  input  logic [3:0]          s,
  input  logic                at_cap,
  input  logic [16:0]         c_mant,

  input  logic                other_pi_valid,
  input  logic [2:0]          other_pi_row,
  input  logic [47:0]         other_pi,
  input  logic [47:0]         other_y,
  output logic                pi_valid,
  output logic [2:0]          pi_row,
  output logic [47:0]         pi_new,
  output logic [47:0]         y_word,

  output logic [47:0]         a_peak,
  output logic signed [47:0]  q_part,
  output logic [22:0]         y_peak,
  input  logic [3:0]          pi_select,
  output logic [47:0]         pi_selected,
  output logic [215:0]        u_held_i,
  output logic [215:0]        u_held_q,

  output logic                ren,
  output logic [6:0]          raddr,
  input  logic [63:0]         rdata,
  output logic                wen,
  output logic [6:0]          waddr,
  output logic [63:0]         wdata
);

  localparam logic [1:0] PHASE_PAIRS = 2'd0;
  localparam logic [1:0] PHASE_DIAG = 2'd1;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_A = 3'd1;
  localparam logic [2:0] OP_Q = 3'd2;
  localparam logic [2:0] OP_K = 3'd3;
  localparam logic [2:0] OP_E = 3'd4;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_OWN = 2'd1;
  localparam logic [1:0] WRITE_CONJ_OWN = 2'd2;
  localparam logic [1:0] WRITE_CONJ_OTHER = 2'd3;

  localparam int E_DEPTH = 11;

  function automatic logic signed [23:0] satsym24(input logic signed [65:0] value);
    if (value > 66'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -66'sd8388607) begin
      return -24'sd8388607;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [17:0] satsym18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'sd131071;
    end
    if (value < -48'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic [47:0] magnitude(input logic signed [47:0] value);
    return value[47] ? 48'(-value) : 48'(value);
  endfunction

  // operand store
  logic signed [17:0] u_re [12];
  logic signed [17:0] u_im [12];
  logic signed [23:0] pi_re [12];
  logic signed [23:0] pi_im [12];
  logic signed [17:0] k_re [6];
  logic signed [17:0] k_im [6];
  logic signed [47:0] a_re [6];
  logic signed [47:0] a_im [6];

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int j = 0; j < 12; j++) begin
        u_re[j] <= u_i[18*j +: 18];
        u_im[j] <= u_q[18*j +: 18];
      end
    end
  end

  for (genvar j = 0; j < 12; j++) begin : g_u_out
    assign u_held_i[18*j +: 18] = u_re[j];
    assign u_held_q[18*j +: 18] = u_im[j];
  end

  assign pi_selected = {pi_im[pi_select], pi_re[pi_select]};

  // pass e slot decode
  logic       slot_active;
  logic [2:0] slot_k_row;
  logic [3:0] slot_pi_col;
  logic [6:0] slot_addr;
  logic [1:0] slot_write;
  logic       slot_diag;

  always_comb begin
    slot_active = 1'b0;
    slot_k_row = slot_row;
    slot_pi_col = 4'(2 * slot_col + BANK);
    slot_addr = 7'(slot_row * 12 + 2 * slot_col + BANK);
    slot_write = WRITE_NONE;
    slot_diag = 1'b0;
    case (e_phase)
      PHASE_PAIRS: begin
        slot_active = !e_half;
        slot_write = e_half ? WRITE_CONJ_OWN : WRITE_OWN;
        if (e_half) begin
          slot_addr = 7'(slot_col * 12 + 2 * slot_row + BANK);
        end
      end
      PHASE_DIAG: begin
        slot_active = 1'b1;
        slot_write = WRITE_OWN;
        slot_diag = 1'b1;
      end
      default: begin
        if (BANK == 0) begin
          slot_active = slot_row <= 3'(slot_col);
          slot_pi_col = 4'(2 * slot_col + 1);
          slot_addr = 7'(slot_row * 12 + 2 * slot_col + 1);
        end else begin
          slot_active = slot_row > 3'(slot_col);
          slot_k_row = 3'(slot_col);
          slot_pi_col = 4'(2 * slot_row);
          slot_addr = 7'(slot_col * 12 + 2 * slot_row);
        end
        slot_write = slot_active ? WRITE_OWN : WRITE_CONJ_OTHER;
      end
    endcase
  end

  // pass e tags
  logic       e_valid [E_DEPTH];
  logic       e_active [E_DEPTH];
  logic [6:0] e_addr [E_DEPTH];
  logic [1:0] e_write [E_DEPTH];
  logic       e_diag [E_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      for (int n = 0; n < E_DEPTH; n++) begin
        e_valid[n] <= 1'b0;
      end
    end else begin
      e_valid[0] <= e_issue;
      for (int n = 1; n < E_DEPTH; n++) begin
        e_valid[n] <= e_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    e_active[0] <= slot_active;
    e_addr[0] <= slot_addr;
    e_write[0] <= slot_write;
    e_diag[0] <= slot_diag;
    for (int n = 1; n < E_DEPTH; n++) begin
      e_active[n] <= e_active[n-1];
      e_addr[n] <= e_addr[n-1];
      e_write[n] <= e_write[n-1];
      e_diag[n] <= e_diag[n-1];
    end
  end

  // bank read
  logic       a_valid [3];
  logic [2:0] a_row [3];
  logic [3:0] a_col [3];
  logic [47:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      ren <= 1'b0;
    end else begin
      ren <= a_issue || (e_valid[1] && e_active[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (a_issue) begin
      raddr <= 7'(slot_row * 12 + slot_col);
    end else begin
      raddr <= e_addr[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      for (int n = 0; n < 3; n++) begin
        a_valid[n] <= 1'b0;
      end
    end else begin
      a_valid[0] <= a_issue;
      a_valid[1] <= a_valid[0];
      a_valid[2] <= a_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    a_row[0] <= slot_row;
    a_col[0] <= slot_col;
    for (int n = 1; n < 3; n++) begin
      a_row[n] <= a_row[n-1];
      a_col[n] <= a_col[n-1];
    end
  end

  always_ff @(posedge clk) begin
    read_word <= rdata[47:0];
  end

  // shift on read
  logic signed [23:0] read_re;
  logic signed [23:0] read_im;
  logic signed [23:0] shifted_re;
  logic signed [23:0] shifted_im;

  assign read_re = read_word[23:0];
  assign read_im = read_word[47:24];

  always_comb begin
    if (lz[5]) begin
      shifted_re = (read_re >>> 1) + $signed(24'(read_re[0] & read_re[1]));
      shifted_im = (read_im >>> 1) + $signed(24'(read_im[0] & read_im[1]));
    end else begin
      shifted_re = read_re <<< lz;
      shifted_im = read_im <<< lz;
    end
  end

  logic signed [23:0] p_re;
  logic signed [23:0] p_im;

  always_ff @(posedge clk) begin
    p_re <= shifted_re;
    p_im <= shifted_im;
  end

  // multiplier operands
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic [2:0]         m_op [3];
  logic               m_first [3];
  logic               m_last [3];
  logic [2:0]         m_row [3];

  always_ff @(posedge clk) begin
    if (a_valid[2]) begin
      y_re <= shifted_re;
      y_im <= shifted_im;
      x_re <= u_re[a_col[2]];
      x_im <= u_im[a_col[2]];
    end else if (e_issue) begin
      y_re <= pi_re[slot_pi_col];
      y_im <= pi_im[slot_pi_col];
      x_re <= k_re[slot_k_row];
      x_im <= k_im[slot_k_row];
    end else if (q_issue) begin
      y_re <= pi_re[2*q_row+BANK];
      y_im <= pi_im[2*q_row+BANK];
      x_re <= u_re[2*q_row+BANK];
      x_im <= u_im[2*q_row+BANK];
    end else begin
      y_re <= pi_re[2*slot_row+BANK];
      y_im <= pi_im[2*slot_row+BANK];
      x_re <= 18'(c_mant);
      x_im <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      for (int n = 0; n < 3; n++) begin
        m_op[n] <= OP_NONE;
      end
    end else begin
      if (a_valid[2]) begin
        m_op[0] <= OP_A;
      end else if (e_issue) begin
        m_op[0] <= slot_active ? OP_E : OP_NONE;
      end else if (q_issue) begin
        m_op[0] <= OP_Q;
      end else if (k_issue) begin
        m_op[0] <= OP_K;
      end else begin
        m_op[0] <= OP_NONE;
      end
      m_op[1] <= m_op[0];
      m_op[2] <= m_op[1];
    end
  end

  always_ff @(posedge clk) begin
    m_first[0] <= a_col[2] == 4'd0;
    m_last[0] <= a_col[2] == 4'd11;
    m_row[0] <= a_valid[2] ? a_row[2] : slot_row;
    for (int n = 1; n < 3; n++) begin
      m_first[n] <= m_first[n-1];
      m_last[n] <= m_last[n-1];
      m_row[n] <= m_row[n-1];
    end
  end

  // complex multiplier
  logic signed [41:0] prod_rr;
  logic signed [41:0] prod_ii;
  logic signed [41:0] prod_ri;
  logic signed [41:0] prod_ir;

  sic_mul24x18 u_mul_rr (.clk(clk), .a(y_re), .b(x_re), .p(prod_rr));
  sic_mul24x18 u_mul_ii (.clk(clk), .a(y_im), .b(x_im), .p(prod_ii));
  sic_mul24x18 u_mul_ri (.clk(clk), .a(y_im), .b(x_re), .p(prod_ri));
  sic_mul24x18 u_mul_ir (.clk(clk), .a(y_re), .b(x_im), .p(prod_ir));

  // x times y for pass a and gain, x times conj(y) for q and pass e
  logic signed [42:0] sum_re;
  logic signed [42:0] sum_im;
  logic signed [42:0] conj_re;
  logic signed [42:0] conj_im;

  assign sum_re = 43'(prod_rr) - 43'(prod_ii);
  assign sum_im = 43'(prod_ri) + 43'(prod_ir);
  assign conj_re = 43'(prod_rr) + 43'(prod_ii);
  assign conj_im = 43'(prod_ir) - 43'(prod_ri);

  // pass a accumulation
  logic signed [47:0] acc_re;
  logic signed [47:0] acc_im;
  logic               acc_done;
  logic [2:0]         acc_row;

  always_ff @(posedge clk) begin
    if (m_op[2] == OP_A) begin
      acc_re <= (m_first[2] ? 48'sd0 : acc_re) + 48'(sum_re);
      acc_im <= (m_first[2] ? 48'sd0 : acc_im) + 48'(sum_im);
    end
    acc_row <= m_row[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= m_op[2] == OP_A && m_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      a_re[acc_row] <= acc_re;
      a_im[acc_row] <= acc_im;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      a_peak <= '0;
    end else if (acc_done) begin
      a_peak <= a_peak | magnitude(acc_re) | magnitude(acc_im);
    end
  end

  // q partial sum
  always_ff @(posedge clk) begin
    if (capture) begin
      q_part <= '0;
    end else if (m_op[2] == OP_Q) begin
      q_part <= q_part + 48'(conj_re);
    end
  end

  // gain rows and pass e products
  logic signed [42:0] t_re;
  logic signed [42:0] t_im;
  logic               k_done;
  logic [2:0]         k_row;

  always_ff @(posedge clk) begin
    if (m_op[2] == OP_K) begin
      t_re <= sum_re;
      t_im <= sum_im;
    end else begin
      t_re <= conj_re;
      t_im <= conj_im;
    end
    k_row <= m_row[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      k_done <= 1'b0;
    end else begin
      k_done <= m_op[2] == OP_K;
    end
  end

  logic signed [47:0] k_round_re;
  logic signed [47:0] k_round_im;

  assign k_round_re = 48'(t_re >>> 23) + 48'(t_re[22] & ((|t_re[21:0]) | t_re[23]));
  assign k_round_im = 48'(t_im >>> 23) + 48'(t_im[22] & ((|t_im[21:0]) | t_im[23]));

  always_ff @(posedge clk) begin
    if (k_done) begin
      k_re[k_row] <= satsym18(k_round_re);
      k_im[k_row] <= satsym18(k_round_im);
    end
  end

  // normalise pi
  logic signed [71:0] norm_in_re;
  logic signed [71:0] norm_in_im;
  logic [5:0]         norm_shift;
  logic signed [25:0] norm_keep_re;
  logic signed [25:0] norm_keep_im;
  logic               norm_sticky_re;
  logic               norm_sticky_im;
  logic               norm_valid;
  logic [2:0]         norm_row;
  logic [71:0]        norm_mask;

  assign norm_in_re = {a_re[slot_row], 24'd0};
  assign norm_in_im = {a_im[slot_row], 24'd0};
  assign norm_shift = 6'(pi_shift + 6'sd23);
  assign norm_mask = ~({72{1'b1}} << norm_shift);

  always_ff @(posedge clk) begin
    norm_keep_re <= 26'(norm_in_re >>> norm_shift);
    norm_keep_im <= 26'(norm_in_im >>> norm_shift);
    norm_sticky_re <= |(norm_in_re & norm_mask);
    norm_sticky_im <= |(norm_in_im & norm_mask);
    norm_row <= slot_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      norm_valid <= 1'b0;
      pi_valid <= 1'b0;
    end else begin
      norm_valid <= norm_issue;
      pi_valid <= norm_valid;
    end
  end

  logic signed [65:0] norm_round_re;
  logic signed [65:0] norm_round_im;

  assign norm_round_re = 66'(norm_keep_re >>> 1) + 66'(norm_keep_re[0] & (norm_sticky_re | norm_keep_re[1]));
  assign norm_round_im = 66'(norm_keep_im >>> 1) + 66'(norm_keep_im[0] & (norm_sticky_im | norm_keep_im[1]));

  always_ff @(posedge clk) begin
    pi_new <= {satsym24(norm_round_im), satsym24(norm_round_re)};
    pi_row <= norm_row;
  end

  always_ff @(posedge clk) begin
    if (pi_valid) begin
      pi_re[2*pi_row+BANK] <= pi_new[23:0];
      pi_im[2*pi_row+BANK] <= pi_new[47:24];
    end
    if (other_pi_valid) begin
      pi_re[2*other_pi_row+1-BANK] <= other_pi[23:0];
      pi_im[2*other_pi_row+1-BANK] <= other_pi[47:24];
    end
  end

  // align k pi^H to the grid of P
  logic [43:0]        t_mask;
  logic signed [43:0] t_keep_re;
  logic signed [43:0] t_keep_im;
  logic               t_sticky_re;
  logic               t_sticky_im;
  logic signed [43:0] t_wide_re;
  logic signed [43:0] t_wide_im;

  assign t_wide_re = {t_re, 1'b0};
  assign t_wide_im = {t_im, 1'b0};
  assign t_mask = ~({44{1'b1}} << t_shift);

  always_ff @(posedge clk) begin
    t_keep_re <= t_wide_re >>> t_shift;
    t_keep_im <= t_wide_im >>> t_shift;
    t_sticky_re <= |(t_wide_re & t_mask);
    t_sticky_im <= |(t_wide_im & t_mask);
  end

  logic signed [27:0] tg_re;
  logic signed [27:0] tg_im;

  always_ff @(posedge clk) begin
    tg_re <= 28'(t_keep_re >>> 1) + 28'(t_keep_re[0] & (t_sticky_re | t_keep_re[1]));
    tg_im <= 28'(t_keep_im >>> 1) + 28'(t_keep_im[0] & (t_sticky_im | t_keep_im[1]));
  end

  // subtract and divide by lambda
  logic signed [27:0] x_diff_re;
  logic signed [27:0] x_diff_im;
  logic [5:0]         s3;

  assign s3 = 6'(3 * s);

  always_ff @(posedge clk) begin
    x_diff_re <= 28'(p_re) - tg_re;
    x_diff_im <= 28'(p_im) - tg_im;
  end

  // x (2^s + 1) (2^2s + 1) is the four-term series of 1/lambda, scaled by 2^3s
  logic signed [65:0] series_low_re;
  logic signed [65:0] series_low_im;
  logic signed [65:0] series_re;
  logic signed [65:0] series_im;
  logic [5:0]         series_shift;

  assign series_shift = at_cap ? s3 : 6'(2 * s);

  always_ff @(posedge clk) begin
    if (at_cap) begin
      series_low_re <= 66'(x_diff_re);
      series_low_im <= 66'(x_diff_im);
    end else begin
      series_low_re <= (66'(x_diff_re) <<< s) + 66'(x_diff_re);
      series_low_im <= (66'(x_diff_im) <<< s) + 66'(x_diff_im);
    end
  end

  always_ff @(posedge clk) begin
    series_re <= (series_low_re <<< series_shift) + (at_cap ? 66'sd0 : series_low_re);
    series_im <= (series_low_im <<< series_shift) + (at_cap ? 66'sd0 : series_low_im);
  end

  logic [65:0]        series_mask;
  logic signed [65:0] series_keep_re;
  logic signed [65:0] series_keep_im;
  logic               series_sticky_re;
  logic               series_sticky_im;

  assign series_mask = ~({66{1'b1}} << (s3 - 6'd1));

  always_ff @(posedge clk) begin
    series_keep_re <= series_re >>> (s3 - 6'd1);
    series_keep_im <= series_im >>> (s3 - 6'd1);
    series_sticky_re <= |(series_re & series_mask);
    series_sticky_im <= |(series_im & series_mask);
  end

  logic signed [23:0] y_re_word;
  logic signed [23:0] y_im_word;

  always_ff @(posedge clk) begin
    if (e_valid[9] && e_active[9]) begin
      y_re_word <= satsym24((series_keep_re >>> 1) + $signed(66'(series_keep_re[0] & (series_sticky_re | series_keep_re[1]))));
      y_im_word <= e_diag[9] ? 24'sd0 : satsym24((series_keep_im >>> 1) + $signed(66'(series_keep_im[0] & (series_sticky_im | series_keep_im[1]))));
    end
  end

  assign y_word = {y_im_word, y_re_word};

  always_ff @(posedge clk) begin
    if (capture) begin
      y_peak <= '0;
    end else if (e_valid[10] && e_active[10]) begin
      y_peak <= y_peak | 23'(magnitude(48'(y_re_word))) | 23'(magnitude(48'(y_im_word)));
    end
  end

  // bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen <= 1'b0;
    end else begin
      wen <= init_write || (e_valid[10] && e_write[10] != WRITE_NONE && !kill);
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      waddr <= 7'(slot_row * 12 + slot_col);
      wdata <= (slot_col == 4'(2 * slot_row + BANK)) ? 64'd2097152 : 64'd0;
    end else begin
      waddr <= e_addr[10];
      case (e_write[10])
        WRITE_CONJ_OWN: wdata <= {16'd0, 24'(-y_im_word), y_re_word};
        WRITE_CONJ_OTHER: wdata <= {16'd0, 24'(-$signed(other_y[47:24])), other_y[23:0]};
        default: wdata <= {16'd0, y_im_word, y_re_word};
      endcase
    end
  end

endmodule
