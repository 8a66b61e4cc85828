module sic_rls_punit #(
  parameter int BANK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                kill,

  input  logic                capture,
  input  logic [215:0]        u_ring_i,
  input  logic [215:0]        u_ring_q,

  input  logic                a_issue,
  input  logic                norm_issue,
  input  logic                q_issue,
  input  logic                k_issue,
  input  logic                e_next,
  input  logic                init_write,
  input  logic [1:0]          e_phase,
  input  logic                e_half,
  input  logic [2:0]          slot_row,
  input  logic [3:0]          slot_col,
  input  logic [1:0][7:0]     q_pick,

  input  logic signed [5:0]   lz,
  input  logic [1:0][5:0]     norm_shift,
  input  logic [5:0]          t_shift,
  input  logic [3:0]          s,
  input  logic [22:0]         cap_limit,
  output logic                above_all,
  output logic signed [23:0]  diag_min,
  input  logic signed [23:0]  other_diag_min,
  input  logic                other_above_all,
  input  logic [5:0]          other_cap_rows,
  output logic [5:0]          cap_rows,
  output logic                min_nonpositive,
  input  logic [16:0]         c_mant,

  input  logic [287:0]        pi_i,
  input  logic [287:0]        pi_q,
  input  logic [47:0]         other_y,
  output logic                pi_valid,
  output logic [47:0]         pi_new,
  output logic [47:0]         y_word,

  output logic [47:0]         a_peak,
  output logic signed [47:0]  q_part,
  output logic [22:0]         y_peak,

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

  function automatic logic signed [23:0] satsym24(input logic signed [29:0] value);
    if (value > 30'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -30'sd8388607) begin
      return -24'sd8388607;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [17:0] satsym18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end
    if (value < -21'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic [45:0] magnitude(input logic signed [45:0] value);
    return value[45] ? 46'(-value) : 46'(value);
  endfunction

  // gain rows and rows of A
  logic signed [17:0] k_re [6];
  logic signed [17:0] k_im [6];
  logic signed [45:0] a_re [6];
  logic signed [45:0] a_im [6];

  // basis terms from the ring, entry 9 for pass a and entry q_row + BANK for q
  logic signed [17:0] u_pass_re;
  logic signed [17:0] u_pass_im;
  logic signed [17:0] u_q_re;
  logic signed [17:0] u_q_im;

  assign u_pass_re = u_ring_i[18*9 +: 18];
  assign u_pass_im = u_ring_q[18*9 +: 18];

  always_comb begin
    u_q_re = '0;
    u_q_im = '0;
    for (int n = 0; n < 8; n++) begin
      u_q_re = u_q_re | (q_pick[0][n] ? u_ring_i[18*(n+BANK) +: 18] : 18'sd0);
      u_q_im = u_q_im | (q_pick[1][n] ? u_ring_q[18*(n+BANK) +: 18] : 18'sd0);
    end
  end

  logic signed [23:0] pi_re [12];
  logic signed [23:0] pi_im [12];

  for (genvar j = 0; j < 12; j++) begin : g_pi
    assign pi_re[j] = pi_i[24*j +: 24];
    assign pi_im[j] = pi_q[24*j +: 24];
  end

  // rows at the cap, this bank's and a copy of the other's, in row order
  // with every row at the cap no slot is scaled
  logic [5:0] other_rows;
  logic       other_above;
  logic       every_row;

  function automatic logic row_flag(input logic [5:0] rows, input logic [3:0] row);
    return row < 4'd6 && rows[3'(row)];
  endfunction

  // pass e slot decode
  logic       slot_active;
  logic [2:0] slot_k_row;
  logic [3:0] slot_pi_col;
  logic [6:0] slot_addr;
  logic [1:0] slot_write;
  logic       slot_diag;
  logic       slot_pi_cap;

  always_comb begin
    slot_active = 1'b0;
    slot_k_row = slot_row;
    slot_pi_col = 4'(2 * slot_col + BANK);
    slot_addr = 7'(slot_row * 12 + 2 * slot_col + BANK);
    slot_write = WRITE_NONE;
    slot_diag = 1'b0;
    slot_pi_cap = row_flag(cap_rows, slot_col);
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
        slot_pi_cap = row_flag(cap_rows, 4'(slot_row));
      end
      default: begin
        if (BANK == 0) begin
          slot_active = slot_row <= 3'(slot_col);
          slot_pi_col = 4'(2 * slot_col + 1);
          slot_addr = 7'(slot_row * 12 + 2 * slot_col + 1);
          slot_pi_cap = row_flag(other_rows, slot_col);
        end else begin
          slot_active = slot_row > 3'(slot_col);
          slot_k_row = 3'(slot_col);
          slot_pi_col = 4'(2 * slot_row);
          slot_addr = 7'(slot_col * 12 + 2 * slot_row);
          slot_pi_cap = row_flag(other_rows, 4'(slot_row));
        end
        slot_write = slot_active ? WRITE_OWN : WRITE_CONJ_OTHER;
      end
    endcase
  end

  // the sequencer presents each slot a cycle ahead of its issue, so the decode and the
  // operand picks come from registers
  logic        e_issue;
  logic        issue_active;
  logic [6:0]  issue_addr;
  logic [1:0]  issue_write;
  logic        issue_diag;
  logic [5:0]  issue_k;
  logic [1:0]  issue_cap;
  logic [11:0] pi_pick;
  logic        slot_k_cap;

  assign slot_k_cap = row_flag(cap_rows, 4'(slot_k_row));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_issue <= 1'b0;
    end else begin
      e_issue <= e_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_active <= slot_active;
    issue_addr <= slot_addr;
    issue_write <= slot_write;
    issue_diag <= slot_diag;
    issue_k <= 6'd1 << (3'd5 - slot_k_row);
    issue_cap <= every_row ? 2'd0 : {slot_k_cap & slot_pi_cap, slot_k_cap ^ slot_pi_cap};
  end

  // pi chain entry of each operand, row 0 of the gains first
  always_ff @(posedge clk) begin
    if (e_next) begin
      pi_pick <= 12'd1 << (4'd10 - {slot_pi_col[3:1], 1'b0} + 4'(slot_pi_col[0]));
    end else if (q_issue) begin
      pi_pick <= 12'd1 << (10 + BANK);
    end else if (k_issue) begin
      pi_pick <= pi_pick >> 2;
    end
  end

  // pass e tags
  // e_cap holds the slot's rows at the cap, bit 0 for one row and bit 1 for both
  logic       e_valid [E_DEPTH];
  logic       e_active [E_DEPTH];
  logic [6:0] e_addr [E_DEPTH];
  logic [1:0] e_write [E_DEPTH];
  logic       e_diag [E_DEPTH];
  logic [1:0] e_cap [9];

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
    e_active[0] <= issue_active;
    e_addr[0] <= issue_addr;
    e_write[0] <= issue_write;
    e_diag[0] <= issue_diag;
    for (int n = 1; n < E_DEPTH; n++) begin
      e_active[n] <= e_active[n-1];
      e_addr[n] <= e_addr[n-1];
      e_write[n] <= e_write[n-1];
      e_diag[n] <= e_diag[n-1];
    end
  end

  always_ff @(posedge clk) begin
    e_cap[0] <= issue_cap;
    for (int n = 1; n < 9; n++) begin
      e_cap[n] <= e_cap[n-1];
    end
  end

  // bank read
  logic        a_valid [3];
  logic [3:0]  a_col [3];
  logic        a_diag [3];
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
    a_col[0] <= slot_col;
    a_diag[0] <= slot_col == 4'(2 * slot_row + BANK);
    for (int n = 1; n < 3; n++) begin
      a_col[n] <= a_col[n-1];
      a_diag[n] <= a_diag[n-1];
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

  // diagonal of each row as pass a reads it, kept for the cap test that waits for L
  // rows arrive in order, so row r ends at entry 5 - r
  logic               diag_take;
  logic               diag_clk;
  logic signed [23:0] diag [6];

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      diag_take <= 1'b0;
    end else begin
      diag_take <= a_valid[2] && a_diag[2];
    end
  end

  sic_clkgate u_gate_diag (.clk(clk), .en(diag_take), .test_en(scan_en), .gclk(diag_clk));

  always_ff @(posedge diag_clk) begin
    diag[0] <= p_re;
    for (int n = 1; n < 6; n++) begin
      diag[n] <= diag[n-1];
    end
  end

  // every row is at the cap when each diagonal exceeds the limit; otherwise a row is at the cap
  // when its diagonal lies 2^14 or more above the smallest of the twelve. The limit, the other
  // unit's smallest diagonal and its flags are copied here first, so that no comparator waits
  // for a wire from another unit. The flags settle long before pass e.
  localparam int SPREAD = 14;

  logic [22:0]        limit;
  logic [5:0]         above;
  logic signed [23:0] other_min;
  logic signed [23:0] row_min;

  function automatic logic above_limit(input logic signed [23:0] value, input logic [22:0] bound);
    return !value[23] && value[22:0] > bound;
  endfunction

  function automatic logic signed [23:0] smaller(input logic signed [23:0] a, input logic signed [23:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic spread_above(input logic signed [23:0] value, input logic signed [23:0] bound);
    return (value >>> SPREAD) > bound;
  endfunction

  always_ff @(posedge clk) begin
    limit <= cap_limit;
    for (int r = 0; r < 6; r++) begin
      above[r] <= above_limit(diag[5-r], limit);
    end
    other_rows <= other_cap_rows;
    other_above <= other_above_all;
    every_row <= above_all && other_above;
  end

  // smallest diagonal, kept as the rows arrive, then with the other unit's
  logic min_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || capture) begin
      min_fresh <= 1'b1;
    end else if (diag_take) begin
      min_fresh <= 1'b0;
    end
  end

  always_ff @(posedge diag_clk) begin
    diag_min <= min_fresh ? p_re : smaller(diag_min, p_re);
  end

  assign row_min = smaller(diag_min, other_min);

  always_ff @(posedge clk) begin
    other_min <= other_diag_min;
    for (int r = 0; r < 6; r++) begin
      cap_rows[r] <= spread_above(diag[5-r], row_min);
    end
    min_nonpositive <= row_min <= 0;
  end

  assign above_all = &above;

  // assertions only in functional operation, from a core reset with scan_en low until scan_en rises
  logic functional;

  always_ff @(posedge clk) begin
    functional <= !scan_en && (functional || !rst_n);
  end

  always_ff @(posedge clk) begin
    if (functional && !scan_en && rst_n && e_issue) begin
      for (int r = 0; r < 6; r++) begin
        assert (above[r] == above_limit(diag[5-r], cap_limit));
        assert (cap_rows[r] == spread_above(diag[5-r], smaller(diag_min, other_diag_min)));
      end
      assert (diag_min == smaller(smaller(smaller(diag[0], diag[1]), smaller(diag[2], diag[3])),
                                  smaller(diag[4], diag[5])));
      assert (min_nonpositive == (smaller(diag_min, other_diag_min) <= 0));
      assert (other_rows == other_cap_rows);
      assert (other_above == other_above_all);
      assert (every_row == (above_all && other_above));
    end
  end

  // multiplier operands, registered in the multipliers
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic [2:0]         m_op [4];
  logic               m_first [3];
  logic               m_last [3];

  // the pi bus is in chain order, and q reads each row as it leaves the normaliser
  // q and pass e need conj(pi), so they swap the parts of the other operand instead: the
  // imaginary part of the product is then Re(conj(u) pi) for q, and pass e reads k conj(pi)
  // with its parts exchanged
  logic signed [23:0] pi_sel_re;
  logic signed [23:0] pi_sel_im;
  logic signed [17:0] k_sel_re;
  logic signed [17:0] k_sel_im;

  always_comb begin
    pi_sel_re = '0;
    pi_sel_im = '0;
    for (int j = 0; j < 12; j++) begin
      pi_sel_re = pi_sel_re | (pi_pick[j] ? pi_re[j] : 24'sd0);
      pi_sel_im = pi_sel_im | (pi_pick[j] ? pi_im[j] : 24'sd0);
    end
    k_sel_re = '0;
    k_sel_im = '0;
    for (int r = 0; r < 6; r++) begin
      k_sel_re = k_sel_re | (issue_k[r] ? k_re[r] : 18'sd0);
      k_sel_im = k_sel_im | (issue_k[r] ? k_im[r] : 18'sd0);
    end
  end

  always_comb begin
    if (a_valid[2]) begin
      y_re = shifted_re;
      y_im = shifted_im;
      x_re = u_pass_re;
      x_im = u_pass_im;
    end else if (e_issue) begin
      y_re = pi_sel_re;
      y_im = pi_sel_im;
      x_re = k_sel_im;
      x_im = k_sel_re;
    end else if (q_issue) begin
      y_re = pi_new[23:0];
      y_im = pi_new[47:24];
      x_re = u_q_im;
      x_im = u_q_re;
    end else begin
      y_re = pi_sel_re;
      y_im = pi_sel_im;
      x_re = 18'(c_mant);
      x_im = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      for (int n = 0; n < 4; n++) begin
        m_op[n] <= OP_NONE;
      end
    end else begin
      if (a_valid[2]) begin
        m_op[0] <= OP_A;
      end else if (e_issue) begin
        m_op[0] <= issue_active ? OP_E : OP_NONE;
      end else if (q_issue) begin
        m_op[0] <= OP_Q;
      end else if (k_issue) begin
        m_op[0] <= OP_K;
      end else begin
        m_op[0] <= OP_NONE;
      end
      m_op[1] <= m_op[0];
      m_op[2] <= m_op[1];
      m_op[3] <= m_op[2];
    end
  end

  always_ff @(posedge clk) begin
    m_first[0] <= a_col[2] == 4'd0;
    m_last[0] <= a_col[2] == 4'd11;
    for (int n = 1; n < 3; n++) begin
      m_first[n] <= m_first[n-1];
      m_last[n] <= m_last[n-1];
    end
  end

  logic [45:0]        pair_sum_re;
  logic [45:0]        pair_carry_re;
  logic [45:0]        pair_sum_im;
  logic [45:0]        pair_carry_im;
  logic signed [42:0] sum_re;
  logic signed [42:0] sum_im;

  sic_cmul24x18 u_cmul (
    .clk           (clk),
    .y_re          (y_re),
    .y_im          (y_im),
    .x_re          (x_re),
    .x_im          (x_im),
    .pair_sum_re   (pair_sum_re),
    .pair_carry_re (pair_carry_re),
    .pair_sum_im   (pair_sum_im),
    .pair_carry_im (pair_carry_im),
    .sum_re        (sum_re),
    .sum_im        (sum_im)
  );

  function automatic logic [91:0] compress(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // pass a accumulates in carry-save form, and each row is added up the cycle after its last product
  logic [45:0]        acc_sum_re;
  logic [45:0]        acc_carry_re;
  logic [45:0]        acc_sum_im;
  logic [45:0]        acc_carry_im;
  logic [91:0]        acc_first_re;
  logic [91:0]        acc_first_im;
  logic [91:0]        acc_next_re;
  logic [91:0]        acc_next_im;
  logic signed [45:0] acc_re;
  logic signed [45:0] acc_im;
  logic               acc_last;
  logic               acc_done;
  logic               acc_clk;

  sic_clkgate u_gate_acc (.clk(clk), .en(m_op[2] == OP_A), .test_en(scan_en), .gclk(acc_clk));

  assign acc_first_re = compress(acc_sum_re, acc_carry_re, pair_sum_re);
  assign acc_next_re = compress(acc_first_re[45:0], acc_first_re[91:46], pair_carry_re);
  assign acc_first_im = compress(acc_sum_im, acc_carry_im, pair_sum_im);
  assign acc_next_im = compress(acc_first_im[45:0], acc_first_im[91:46], pair_carry_im);

  always_ff @(posedge acc_clk) begin
    if (m_first[2]) begin
      acc_sum_re <= pair_sum_re;
      acc_carry_re <= pair_carry_re;
      acc_sum_im <= pair_sum_im;
      acc_carry_im <= pair_carry_im;
    end else begin
      acc_sum_re <= acc_next_re[45:0];
      acc_carry_re <= acc_next_re[91:46];
      acc_sum_im <= acc_next_im[45:0];
      acc_carry_im <= acc_next_im[91:46];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      acc_last <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_last <= m_op[2] == OP_A && m_last[2];
      acc_done <= acc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_last) begin
      acc_re <= 46'(acc_sum_re + acc_carry_re);
      acc_im <= 46'(acc_sum_im + acc_carry_im);
    end
  end

  // rows of A leave in the order they arrive, so they queue in a chain read at its end
  logic chain_clk;

  sic_clkgate u_gate_chain (.clk(clk), .en(acc_done || norm_issue), .test_en(scan_en), .gclk(chain_clk));

  always_ff @(posedge chain_clk) begin
    a_re[0] <= acc_re;
    a_im[0] <= acc_im;
    for (int n = 1; n < 6; n++) begin
      a_re[n] <= a_re[n-1];
      a_im[n] <= a_im[n-1];
    end
  end

  // row magnitudes, the lower half negated in one cycle and the upper half with the
  // running peak in the next
  logic [23:0] low_re;
  logic [23:0] low_im;
  logic [22:0] high_re;
  logic [22:0] high_im;
  logic [45:0] row_peak;
  logic        row_peak_valid;

  always_ff @(posedge clk) begin
    low_re <= 24'(acc_re[22:0] ^ {23{acc_re[45]}}) + 24'(acc_re[45]);
    low_im <= 24'(acc_im[22:0] ^ {23{acc_im[45]}}) + 24'(acc_im[45]);
    high_re <= acc_re[45:23] ^ {23{acc_re[45]}};
    high_im <= acc_im[45:23] ^ {23{acc_im[45]}};
  end

  assign row_peak = {high_re + 23'(low_re[23]), low_re[22:0]} | {high_im + 23'(low_im[23]), low_im[22:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      row_peak_valid <= 1'b0;
    end else begin
      row_peak_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      a_peak <= '0;
    end else if (row_peak_valid) begin
      a_peak <= a_peak | 48'(row_peak);
    end
  end

  // q partial sum, carry-save, added up every cycle
  logic [45:0] q_sum_part;
  logic [45:0] q_carry_part;
  logic [91:0] q_first;
  logic [91:0] q_next;

  assign q_first = compress(q_sum_part, q_carry_part, pair_sum_im);
  assign q_next = compress(q_first[45:0], q_first[91:46], pair_carry_im);

  always_ff @(posedge clk) begin
    if (capture) begin
      q_sum_part <= '0;
      q_carry_part <= '0;
    end else if (m_op[2] == OP_Q) begin
      q_sum_part <= q_next[45:0];
      q_carry_part <= q_next[91:46];
    end
  end

  always_ff @(posedge clk) begin
    q_part <= 48'($signed(46'(q_sum_part + q_carry_part)));
  end

  // gain rows
  logic signed [20:0] k_round_re;
  logic signed [20:0] k_round_im;

  assign k_round_re = 21'(sum_re >>> 23) + 21'(sum_re[22] & ((|sum_re[21:0]) | sum_re[23]));
  assign k_round_im = 21'(sum_im >>> 23) + 21'(sum_im[22] & ((|sum_im[21:0]) | sum_im[23]));

  // rows arrive in order, so row r ends at entry 5 - r
  logic gain_clk;

  sic_clkgate u_gate_gain (.clk(clk), .en(m_op[3] == OP_K), .test_en(scan_en), .gclk(gain_clk));

  always_ff @(posedge gain_clk) begin
    k_re[0] <= satsym18(k_round_re);
    k_im[0] <= satsym18(k_round_im);
    for (int n = 1; n < 6; n++) begin
      k_re[n] <= k_re[n-1];
      k_im[n] <= k_im[n-1];
    end
  end

  // normalise pi
  logic signed [69:0] norm_in_re;
  logic signed [69:0] norm_in_im;
  logic signed [25:0] norm_keep_re;
  logic signed [25:0] norm_keep_im;
  logic               norm_sticky_re;
  logic               norm_sticky_im;
  logic               norm_valid;
  logic [45:0]        norm_mask_re;
  logic [45:0]        norm_mask_im;

  assign norm_in_re = {a_re[5], 24'd0};
  assign norm_in_im = {a_im[5], 24'd0};
  assign norm_mask_re = ~({46{1'b1}} << (norm_shift[0] - 6'd24));
  assign norm_mask_im = ~({46{1'b1}} << (norm_shift[1] - 6'd24));

  always_ff @(posedge clk) begin
    norm_keep_re <= 26'(norm_in_re >>> norm_shift[0]);
    norm_keep_im <= 26'(norm_in_im >>> norm_shift[1]);
    norm_sticky_re <= norm_shift[0] > 6'd24 && |(a_re[5] & norm_mask_re);
    norm_sticky_im <= norm_shift[1] > 6'd24 && |(a_im[5] & norm_mask_im);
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

  logic signed [29:0] norm_round_re;
  logic signed [29:0] norm_round_im;

  assign norm_round_re = 30'(norm_keep_re >>> 1) + 30'(norm_keep_re[0] & (norm_sticky_re | norm_keep_re[1]));
  assign norm_round_im = 30'(norm_keep_im >>> 1) + 30'(norm_keep_im[0] & (norm_sticky_im | norm_keep_im[1]));

  always_ff @(posedge clk) begin
    pi_new <= {satsym24(norm_round_im), satsym24(norm_round_re)};
  end

  // align k pi^H to the grid of P
  logic [4:0]         t_fine;
  logic signed [27:0] t_high_re;
  logic signed [27:0] t_high_im;
  logic [27:0]        t_mask;
  logic signed [27:0] t_keep_re;
  logic signed [27:0] t_keep_im;
  logic               t_sticky_re;
  logic               t_sticky_im;

  assign t_fine = 5'(t_shift - 6'd16);
  assign t_high_re = sum_im[42:15];
  assign t_high_im = sum_re[42:15];
  assign t_mask = ~({28{1'b1}} << t_fine);

  always_ff @(posedge clk) begin
    t_keep_re <= t_high_re >>> t_fine;
    t_keep_im <= t_high_im >>> t_fine;
    t_sticky_re <= |sum_im[14:0] || |(t_high_re & t_mask);
    t_sticky_im <= |sum_re[14:0] || |(t_high_im & t_mask);
  end

  logic signed [26:0] tg_re [1];
  logic signed [26:0] tg_im [1];
  logic               tg_up_re [1];
  logic               tg_up_im [1];

  always_ff @(posedge clk) begin
    tg_re[0] <= 27'(t_keep_re >>> 1);
    tg_im[0] <= 27'(t_keep_im >>> 1);
    tg_up_re[0] <= t_keep_re[0] & (t_sticky_re | t_keep_re[1]);
    tg_up_im[0] <= t_keep_im[0] & (t_sticky_im | t_keep_im[1]);
  end

  // subtract, rounding carried in
  logic signed [27:0] x_diff_re;
  logic signed [27:0] x_diff_im;

  always_ff @(posedge clk) begin
    x_diff_re <= 28'(p_re) + 28'(~tg_re[0]) + 28'(!tg_up_re[0]);
    x_diff_im <= 28'(p_im) + 28'(~tg_im[0]) + 28'(!tg_up_im[0]);
  end

  // forgetting by the rows at the cap: Y = X - rne(z X) with z = 0 for no row, 2^-s for both
  // and 2^-(s+1) + 2^-(2s+3) + 2^-(3s+4) for one, formed as v0 = X + X/2^(s+1),
  // v1 = X + v0/2^(s+2) and z X = v1/2^(s+1); each step keeps only the half and sticky bits
  // of the fraction, because the shifts move every dropped bit further down
  // the last step forms X - 1 - floor(z X), so the rounding only adds 1 or nothing
  logic signed [27:0] x_keep_re [2];
  logic signed [27:0] x_keep_im [2];
  logic signed [28:0] w_re [3];
  logic signed [28:0] w_im [3];
  logic               w_half_re [3];
  logic               w_half_im [3];
  logic               w_sticky_re [3];
  logic               w_sticky_im [3];
  logic               w_odd_re;
  logic               w_odd_im;

  // one-hot s - 4, for s from 4 to 12
  // s changes only at a capture, which finds the engine idle, and pass E reads it more than
  // 80 cycles later
  logic [8:0] s_decode;

  always_ff @(posedge clk) begin
    s_decode <= 9'd1 << (s - 4'd4);
  end

  // Pick v of a step shifts by v + 5, v + 6 and v + 4 in steps 0, 1 and 2, and a clear pick
  // adds nothing. Each pick loads from the slot's tag in the cycle before its step, so that
  // no class decode sits in front of the adders. Each step, part and half word has picks of
  // its own, because one s fanned out over both P-units missed the clock.
  function automatic logic [9:0] step_pick(input int step, input logic [1:0] cap, input logic [8:0] decode);
    if (step < 2) begin
      return cap[0] ? {1'b0, decode} : 10'd0;
    end
    return cap[0] ? {decode, 1'b0} : (cap[1] ? {1'b0, decode} : 10'd0);
  endfunction

  logic [9:0] s_pick [3][2][2];

  for (genvar step = 0; step < 3; step++) begin : g_replica
    for (genvar part = 0; part < 2; part++) begin : g_part
      for (genvar group = 0; group < 2; group++) begin : g_group
        logic [9:0] pick;

        always_ff @(posedge clk) begin
          pick <= step_pick(step, e_cap[5+step], s_decode);
        end

        always_ff @(posedge clk) begin
          if (functional && !scan_en && rst_n && e_valid[6+step]) begin
            assert (pick == step_pick(step, e_cap[6+step], 9'd1 << (s - 4'd4)));
          end
        end

        assign s_pick[step][part][group] = pick;
      end
    end
  end

  // bits 14:0 and the rounding bits take the low picks, bits 28:15 the high ones
  function automatic logic signed [28:0] scaled(input logic signed [28:0] value, input logic [9:0] low,
                                                input logic [9:0] high, input int first);
    logic signed [28:0] result;
    logic signed [28:0] shifted;
    result = '0;
    for (int v = 0; v < 10; v++) begin
      shifted = value >>> (v + first);
      result = result | (shifted & {{14{high[v]}}, {15{low[v]}}});
    end
    return result;
  endfunction

  function automatic logic picked_bit(input logic [28:0] value, input logic [9:0] pick, input int first);
    logic result;
    result = 1'b0;
    for (int v = 0; v < 10; v++) begin
      result = result | (value[v + first] & pick[v]);
    end
    return result;
  endfunction

  function automatic logic dropped(input logic [28:0] value, input logic [9:0] pick, input int first);
    logic [15:0] below;
    logic        result;
    below[0] = value[0];
    for (int k = 1; k < 16; k++) begin
      below[k] = below[k-1] | value[k];
    end
    result = 1'b0;
    for (int v = 0; v < 10; v++) begin
      result = result | (below[v + first - 2] & pick[v]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    x_keep_re[0] <= x_diff_re;
    x_keep_im[0] <= x_diff_im;
    x_keep_re[1] <= x_keep_re[0];
    x_keep_im[1] <= x_keep_im[0];

    w_re[0] <= 29'(x_diff_re) + scaled(29'(x_diff_re), s_pick[0][0][0], s_pick[0][0][1], 5);
    w_im[0] <= 29'(x_diff_im) + scaled(29'(x_diff_im), s_pick[0][1][0], s_pick[0][1][1], 5);
    w_half_re[0] <= picked_bit(29'(x_diff_re), s_pick[0][0][0], 4);
    w_half_im[0] <= picked_bit(29'(x_diff_im), s_pick[0][1][0], 4);
    w_sticky_re[0] <= dropped(29'(x_diff_re), s_pick[0][0][0], 5);
    w_sticky_im[0] <= dropped(29'(x_diff_im), s_pick[0][1][0], 5);

    w_re[1] <= 29'(x_keep_re[0]) + scaled(w_re[0], s_pick[1][0][0], s_pick[1][0][1], 6);
    w_im[1] <= 29'(x_keep_im[0]) + scaled(w_im[0], s_pick[1][1][0], s_pick[1][1][1], 6);
    w_half_re[1] <= picked_bit(w_re[0], s_pick[1][0][0], 5);
    w_half_im[1] <= picked_bit(w_im[0], s_pick[1][1][0], 5);
    w_sticky_re[1] <= dropped(w_re[0], s_pick[1][0][0], 6) || w_half_re[0] || w_sticky_re[0];
    w_sticky_im[1] <= dropped(w_im[0], s_pick[1][1][0], 6) || w_half_im[0] || w_sticky_im[0];

    w_re[2] <= 29'(x_keep_re[1]) + ~scaled(w_re[1], s_pick[2][0][0], s_pick[2][0][1], 4);
    w_im[2] <= 29'(x_keep_im[1]) + ~scaled(w_im[1], s_pick[2][1][0], s_pick[2][1][1], 4);
    w_half_re[2] <= picked_bit(w_re[1], s_pick[2][0][0], 3);
    w_half_im[2] <= picked_bit(w_im[1], s_pick[2][1][0], 3);
    w_sticky_re[2] <= dropped(w_re[1], s_pick[2][0][0], 4) || w_half_re[1] || w_sticky_re[1];
    w_sticky_im[2] <= dropped(w_im[1], s_pick[2][1][0], 4) || w_half_im[1] || w_sticky_im[1];
    w_odd_re <= picked_bit(w_re[1], s_pick[2][0][0], 4);
    w_odd_im <= picked_bit(w_im[1], s_pick[2][1][0], 4);
  end

  logic               y_add_re;
  logic               y_add_im;
  logic               y_high_re;
  logic               y_high_im;
  logic               y_low_re;
  logic               y_low_im;
  logic signed [23:0] y_re_word;
  logic signed [23:0] y_im_word;
  logic signed [23:0] y_conj_word;

  // rounding, with the saturation limits tested on the unrounded sum
  // Y = w + 1 - up, where up rounds z X half to even
  assign y_add_re = !(w_half_re[2] & (w_sticky_re[2] | w_odd_re));
  assign y_add_im = !(w_half_im[2] & (w_sticky_im[2] | w_odd_im));
  assign y_high_re = !w_re[2][28] && (|w_re[2][27:23] || (y_add_re && &w_re[2][22:0]));
  assign y_high_im = !w_im[2][28] && (|w_im[2][27:23] || (y_add_im && &w_im[2][22:0]));
  assign y_low_re = w_re[2][28] && (!(&w_re[2][27:23]) || (!y_add_re && w_re[2][22:0] == '0));
  assign y_low_im = w_im[2][28] && (!(&w_im[2][27:23]) || (!y_add_im && w_im[2][22:0] == '0));

  // held through the second slot of a pair, which writes the conjugate
  logic word_clk;

  sic_clkgate u_gate_word (.clk(clk), .en(e_valid[9] && e_active[9]), .test_en(scan_en), .gclk(word_clk));

  // the negated imaginary part is rounded beside the word, so that no write negates
  // and the other unit takes the conjugate straight from its register
  always_ff @(posedge word_clk) begin
    if (y_high_re) begin
      y_re_word <= 24'sd8388607;
    end else if (y_low_re) begin
      y_re_word <= -24'sd8388607;
    end else begin
      y_re_word <= 24'(w_re[2]) + 24'(y_add_re);
    end
    if (e_diag[9]) begin
      y_im_word <= '0;
      y_conj_word <= '0;
    end else if (y_high_im) begin
      y_im_word <= 24'sd8388607;
      y_conj_word <= -24'sd8388607;
    end else if (y_low_im) begin
      y_im_word <= -24'sd8388607;
      y_conj_word <= 24'sd8388607;
    end else begin
      y_im_word <= 24'(w_im[2]) + 24'(y_add_im);
      y_conj_word <= 24'(~w_im[2]) + 24'(!y_add_im);
    end
  end

  assign y_word = {y_conj_word, y_re_word};

  always_ff @(posedge clk) begin
    if (capture) begin
      y_peak <= '0;
    end else if (e_valid[10] && e_active[10]) begin
      y_peak <= y_peak | 23'(magnitude(46'(y_re_word))) | 23'(magnitude(46'(y_im_word)));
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
        WRITE_CONJ_OWN: wdata <= {16'd0, y_conj_word, y_re_word};
        WRITE_CONJ_OTHER: wdata <= {16'd0, other_y};
        default: wdata <= {16'd0, y_im_word, y_re_word};
      endcase
    end
  end

endmodule
