module sic_rls_scalar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                kill,

  input  logic                capture,
  input  logic                capture_sums,
  input  logic [3:0]          capture_ring,
  input  logic [3:0]          s_in,
  input  logic [15:0]         thresh_in,
  input  logic [215:0]        u_i,
  input  logic [215:0]        u_q,
  output logic [215:0]        u_ring_i,
  output logic [215:0]        u_ring_q,

  input  logic                init_take,
  input  logic                init_keep_w,
  input  logic [5:0]          delta_exp,
  input  logic                cap_check,
  input  logic                uu_issue,
  input  logic                y_issue,
  input  logic [3:0]          term,
  input  logic [1:0][11:0]    term_pick,
  input  logic                shift_take,
  input  logic                q_take,
  input  logic                c_issue,
  input  logic                c_take,
  input  logic                d_take,
  input  logic                rho_issue,
  input  logic                w_issue,
  input  logic                commit,

  input  logic [47:0]         a_peak0,
  input  logic [47:0]         a_peak1,
  input  logic signed [47:0]  q_part0,
  input  logic signed [47:0]  q_part1,
  input  logic [22:0]         y_peak0,
  input  logic [22:0]         y_peak1,
  input  logic                pi_valid,
  input  logic [47:0]         pi_new0,
  input  logic [47:0]         pi_new1,
  output logic [287:0]        pi_i,
  output logic [287:0]        pi_q,

  input  logic [18:0]         forget_quot,
  input  logic [16:0]         r_mant,
  input  logic signed [11:0]  r_expo,
  output logic [23:0]         q_mant,
  output logic [23:0]         gamma_mant,
  output logic signed [11:0]  gamma_expo,
  output logic [23:0]         g_mant,

  input  logic                obs_valid,
  input  logic [15:0]         obs_i,
  input  logic [15:0]         obs_q,

  output logic                below_thresh,
  output logic                q_nonpositive,
  output logic                d_valid,
  output logic [3:0]          s,
  output logic signed [5:0]   lz,
  output logic signed [5:0]   pi_shift,
  output logic [3:0][5:0]     norm_shift,
  output logic [5:0]          t_shift,
  output logic [22:0]         cap_limit,
  input  logic                all_at_cap,
  output logic [16:0]         c_mant,
  output logic [215:0]        w_i,
  output logic [215:0]        w_q
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_UU = 3'd1;
  localparam logic [2:0] OP_Y = 3'd2;
  localparam logic [2:0] OP_C = 3'd3;
  localparam logic [2:0] OP_RHO = 3'd4;
  localparam logic [2:0] OP_W = 3'd5;

  function automatic logic [6:0] bit_length(input logic [45:0] value);
    logic [63:0] rest;
    logic [6:0]  length;
    rest = 64'(value);
    length = '0;
    for (int step = 32; step > 0; step = step / 2) begin
      if (|(rest >> step)) begin
        length = length + 7'(step);
        rest = rest >> step;
      end
    end
    return length + 7'(rest[0]);
  endfunction

  function automatic logic signed [17:0] satsym18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'sd131071;
    end
    if (value < -27'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sd524287;
    end
    if (value < -22'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end
    if (value < -21'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [11:0] clamp12(input logic signed [11:0] value,
                                                 input logic signed [11:0] low,
                                                 input logic signed [11:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // for the assertion only: L_m straight from its definition
  function automatic logic [35:0] rne36(input logic [35:0] value, input logic [3:0] shift);
    logic [35:0] kept;
    logic        rest;
    kept = value >> shift;
    rest = |(value & ~({36{1'b1}} << (shift - 4'd1)));
    return kept + 36'(value[shift - 4'd1] & (rest | kept[0]));
  endfunction

  function automatic logic [23:0] scaled_lambda(input logic [23:0] g, input logic [3:0] shift);
    logic [35:0] product;
    logic [23:0] high;
    product = (36'(g) << shift) - 36'(g);
    high = 24'(rne36(product, shift));
    return high[23] ? high : 24'(rne36(product, shift - 4'd1));
  endfunction

  // a shift distance held at 27, the width of the aligned operand
  function automatic logic [4:0] clamp27(input logic [11:0] distance);
    return distance > 12'd27 ? 5'd27 : 5'(distance);
  endfunction

  // settings copied at capture
  logic [15:0] thresh;

  always_ff @(posedge clk) begin
    if (capture) begin
      s <= s_in;
      thresh <= thresh_in;
    end
  end

  // exponent state
  logic [5:0]         delta_latched;
  logic signed [11:0] p_expo;
  logic signed [11:0] cap_expo;
  logic signed [11:0] a_expo;
  logic signed [11:0] pi_expo;
  logic signed [11:0] c_expo;
  logic signed [6:0]  w_shift;

  assign cap_expo = 12'(delta_latched) - 12'sd21;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_latched <= '0;
    end else if (init_take && !init_keep_w) begin
      delta_latched <= delta_exp;
    end
  end

  logic [6:0]         y_length;
  logic signed [5:0]  lz_natural;
  logic signed [11:0] a_over_cap;
  logic signed [11:0] a_expo_next;
  logic               renorm;
  logic [23:0]        l_mant;
  logic signed [11:0] l_expo;

  assign y_length = bit_length(46'(y_peak0 | y_peak1));
  assign lz_natural = 6'sd22 - $signed(6'(y_length));

  // both differences are formed every cycle, well ahead of the capture and the cap test that use them
  always_ff @(posedge clk) begin
    a_over_cap <= a_expo - cap_expo;
    a_expo_next <= p_expo - 12'(lz);
  end

  // P = M 2^e_P / g, initialised with g = 1/2
  // with every row at the cap nothing is divided by lambda, so g and the scale of P stay
  logic every_row;

  always_ff @(posedge clk) begin
    every_row <= all_at_cap;
  end

  always_ff @(posedge clk) begin
    if (init_take) begin
      p_expo <= (init_keep_w ? cap_expo : 12'(delta_exp) - 12'sd21) - 12'sd1;
      lz <= '0;
      g_mant <= 24'd8388608;
    end else if (commit) begin
      p_expo <= a_expo + 12'(renorm && !every_row);
      lz <= lz_natural;
      if (!every_row) begin
        g_mant <= l_mant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_check) begin
      a_expo <= a_expo_next;
    end
  end

  // L = lambda g, renormalised to [1/2, 1) when it falls below 1/2
  // rne(g (2^s - 1), s) is formed as g - rne(g, s) and rne(g (2^s - 1), s - 1) as
  // 2g - rne(g, s - 1). Both hold for half to even, because a tie needs g even.
  logic [21:0] scale_top;
  logic        scale_sticky;
  logic        scale_up;
  logic        scale_up_low;
  logic [23:0] l_high;
  logic [23:0] l_low;

  always_ff @(posedge clk) begin
    scale_top <= 22'(g_mant >> (s - 4'd2));
    scale_sticky <= |(g_mant & ~({24{1'b1}} << (s - 4'd2)));
  end

  assign scale_up = scale_top[1] & (scale_top[0] | scale_sticky | scale_top[2]);
  assign scale_up_low = scale_top[0] & (scale_sticky | scale_top[1]);
  assign l_high = g_mant + ~24'(scale_top >> 2) + 24'(!scale_up);
  assign l_low = {g_mant[22:0], 1'b0} + ~24'(scale_top >> 1) + 24'(!scale_up_low);

  always_ff @(posedge clk) begin
    renorm <= !l_high[23];
    l_mant <= l_high[23] ? l_high : l_low;
    l_expo <= l_high[23] ? -12'sd24 : -12'sd25;
  end

  // row limit of the cap: D_i > L_m / 2^(e_A - e_cap + 4 + renorm), none below a distance of 1
  // the limit is all ones when no row can be at the cap, which no diagonal exceeds
  logic               cap_none;
  logic [4:0]         cap_distance;
  logic signed [11:0] cap_shift;

  assign cap_shift = a_over_cap + 12'sd4 + 12'(renorm);

  always_ff @(posedge clk) begin
    cap_none <= cap_shift < 12'sd1;
    cap_distance <= cap_shift > 12'sd24 ? 5'd24 : 5'(cap_shift);
  end

  always_ff @(posedge clk) begin
    cap_limit <= cap_none ? '1 : 23'(l_mant >> cap_distance);
  end

  // assertions only in functional operation, from a core reset with scan_en low until scan_en rises
  logic functional;

  always_ff @(posedge clk) begin
    functional <= !scan_en && (functional || !rst_n);
  end

  always_ff @(posedge clk) begin
    if (functional && !scan_en && rst_n && (c_issue || commit)) begin
      assert (g_mant[23]);
      assert (l_mant == scaled_lambda(g_mant, s));
      assert (cap_limit == (cap_none ? '1 : 23'(l_mant >> cap_distance)));
    end
  end

  // pi is held once for both p-units, as one chain per bank
  // the p-units deliver their rows together and in order, so entry 2n + b ends as row 5 - n of bank b
  logic signed [23:0] pi_re [12];
  logic signed [23:0] pi_im [12];
  logic               pi_clk;

  sic_clkgate u_gate_pi (.clk(clk), .en(pi_valid), .test_en(scan_en), .gclk(pi_clk));

  always_ff @(posedge pi_clk) begin
    pi_re[0] <= pi_new0[23:0];
    pi_im[0] <= pi_new0[47:24];
    pi_re[1] <= pi_new1[23:0];
    pi_im[1] <= pi_new1[47:24];
    for (int n = 2; n < 12; n++) begin
      pi_re[n] <= pi_re[n-2];
      pi_im[n] <= pi_im[n-2];
    end
  end

  for (genvar j = 0; j < 12; j++) begin : g_pi_out
    assign pi_i[24*j +: 24] = pi_re[j];
    assign pi_q[24*j +: 24] = pi_im[j];
  end

  // basis ring, loaded at capture and turned by one term every cycle, so that a fixed
  // entry presents the terms in order to each pass
  logic signed [17:0] ring_re [12];
  logic signed [17:0] ring_im [12];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 12; j++) begin
      if (capture_ring[j/3]) begin
        ring_re[j] <= u_i[18*j +: 18];
        ring_im[j] <= u_q[18*j +: 18];
      end else begin
        ring_re[j] <= ring_re[(j+1)%12];
        ring_im[j] <= ring_im[(j+1)%12];
      end
    end
  end

  for (genvar j = 0; j < 12; j++) begin : g_ring_out
    assign u_ring_i[18*j +: 18] = ring_re[j];
    assign u_ring_q[18*j +: 18] = ring_im[j];
  end

  // multiplier operands, registered in the multipliers
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic [2:0]         m_op [3];
  logic [3:0]         m_term [3];
  logic signed [17:0] u_re;
  logic signed [17:0] u_im;
  logic signed [17:0] w_re [12];
  logic signed [17:0] w_im [12];
  logic signed [17:0] e_re;
  logic signed [17:0] e_im;
  logic signed [17:0] rho_re;
  logic signed [17:0] rho_im;
  logic [18:0]        alpha;
  logic               step_valid;
  logic [3:0]         step_term;
  logic               w_step_valid;
  logic [3:0]         w_step_term;
  logic               y_go;
  logic [11:0]        w_pick;
  logic signed [17:0] w_sel_re;
  logic signed [17:0] w_sel_im;

  assign u_re = ring_re[11];
  assign u_im = ring_im[11];

  // w is read through a registered one-hot pick, so y runs one cycle behind its issue
  // and takes u from the next entry of the ring
  always_ff @(posedge clk) begin
    w_pick <= 12'd1 << (w_step_valid ? w_step_term : term);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      y_go <= 1'b0;
    end else begin
      y_go <= y_issue;
    end
  end

  always_comb begin
    w_sel_re = '0;
    w_sel_im = '0;
    for (int j = 0; j < 12; j++) begin
      w_sel_re = w_sel_re | (w_pick[j] ? w_re[j] : 18'sd0);
      w_sel_im = w_sel_im | (w_pick[j] ? w_im[j] : 18'sd0);
    end
  end

  // pi entry of the w step, from a one-hot copy of term
  logic signed [23:0] pi_sel_re;
  logic signed [23:0] pi_sel_im;

  always_comb begin
    pi_sel_re = '0;
    pi_sel_im = '0;
    for (int j = 0; j < 12; j++) begin
      pi_sel_re = pi_sel_re | (term_pick[0][j] ? pi_re[j] : 24'sd0);
      pi_sel_im = pi_sel_im | (term_pick[1][j] ? pi_im[j] : 24'sd0);
    end
  end

  always_comb begin
    if (uu_issue) begin
      y_re = 24'(u_re);
      y_im = -24'(u_im);
      x_re = u_re;
      x_im = u_im;
    end else if (y_go) begin
      y_re = 24'(ring_re[10]);
      y_im = -24'(ring_im[10]);
      x_re = w_sel_re;
      x_im = w_sel_im;
    end else if (c_issue) begin
      y_re = 24'(alpha);
      y_im = '0;
      x_re = 18'(r_mant);
      x_im = '0;
    end else if (rho_issue) begin
      y_re = 24'(e_re);
      y_im = 24'(-e_im);
      x_re = 18'(r_mant);
      x_im = '0;
    end else begin
      y_re = pi_sel_re;
      y_im = pi_sel_im;
      x_re = rho_re;
      x_im = rho_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      for (int n = 0; n < 3; n++) begin
        m_op[n] <= OP_NONE;
      end
    end else begin
      if (uu_issue) begin
        m_op[0] <= OP_UU;
      end else if (y_go) begin
        m_op[0] <= OP_Y;
      end else if (c_issue) begin
        m_op[0] <= OP_C;
      end else if (rho_issue) begin
        m_op[0] <= OP_RHO;
      end else if (w_issue) begin
        m_op[0] <= OP_W;
      end else begin
        m_op[0] <= OP_NONE;
      end
      m_op[1] <= m_op[0];
      m_op[2] <= m_op[1];
    end
  end

  always_ff @(posedge clk) begin
    m_term[0] <= term;
    m_term[1] <= m_term[0];
    m_term[2] <= m_term[1];
  end

  logic [45:0]        pair_sum_re;
  logic [45:0]        pair_carry_re;
  logic [45:0]        pair_sum_im;
  logic [45:0]        pair_carry_im;
  logic signed [42:0] prod_re;
  logic signed [42:0] prod_im;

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
    .sum_re        (prod_re),
    .sum_im        (prod_im)
  );

  logic [45:0]        uu;
  logic [45:0]        uu_sum;
  logic [45:0]        uu_carry;
  logic [91:0]        uu_first;
  logic [91:0]        uu_next;
  logic [45:0]        pa_sum_re;
  logic [45:0]        pa_carry_re;
  logic [45:0]        pa_sum_im;
  logic [45:0]        pa_carry_im;
  logic [91:0]        pa_first_re;
  logic [91:0]        pa_next_re;
  logic [91:0]        pa_first_im;
  logic [91:0]        pa_next_im;
  logic [45:0]        pa_neg_re;
  logic [45:0]        pa_neg_im;

  // the sums load conj(u), so they collect conj(conj(w) u), whose conjugate is y
  logic uu_clk;
  logic pa_clk;

  sic_clkgate u_gate_uu (.clk(clk), .en(capture || m_op[2] == OP_UU), .test_en(scan_en), .gclk(uu_clk));
  sic_clkgate u_gate_pa (.clk(clk), .en(capture || m_op[2] == OP_Y), .test_en(scan_en), .gclk(pa_clk));

  // both sums are kept in carry-save form and added up every cycle
  // the pa sums hold -y, so that e only adds d to their upper bits, and the free carry
  // bits add the ones that complete the negation of the real part
  function automatic logic [91:0] compress(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  assign uu_first = compress(uu_sum, uu_carry, pair_sum_re);
  assign uu_next = compress(uu_first[45:0], uu_first[91:46], pair_carry_re);
  assign pa_first_re = compress(pa_sum_re, pa_carry_re, ~pair_sum_re);
  assign pa_next_re = compress(pa_first_re[45:0], pa_first_re[91:46] | 46'd1, ~pair_carry_re);
  assign pa_first_im = compress(pa_sum_im, pa_carry_im, pair_sum_im);
  assign pa_next_im = compress(pa_first_im[45:0], pa_first_im[91:46], pair_carry_im);

  always_ff @(posedge uu_clk) begin
    if (capture_sums) begin
      uu_sum <= '0;
      uu_carry <= '0;
    end else begin
      uu_sum <= uu_next[45:0];
      uu_carry <= uu_next[91:46];
    end
  end

  always_ff @(posedge pa_clk) begin
    if (capture_sums) begin
      pa_sum_re <= '0;
      pa_carry_re <= '0;
      pa_sum_im <= '0;
      pa_carry_im <= '0;
    end else begin
      pa_sum_re <= pa_next_re[45:0];
      pa_carry_re <= pa_next_re[91:46] | 46'd1;
      pa_sum_im <= pa_next_im[45:0];
      pa_carry_im <= pa_next_im[91:46];
    end
  end

  always_ff @(posedge clk) begin
    uu <= uu_sum + uu_carry;
    pa_neg_re <= pa_sum_re + pa_carry_re;
    pa_neg_im <= pa_sum_im + pa_carry_im;
  end

  always_ff @(posedge clk) begin
    w_step_term <= m_term[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      w_step_valid <= 1'b0;
    end else begin
      w_step_valid <= m_op[2] == OP_W;
    end
  end

  // threshold
  always_ff @(posedge clk) begin
    below_thresh <= uu[45:18] < 28'(thresh);
  end

  // block exponent of pi
  logic expo_take;

  always_ff @(posedge clk) begin
    expo_take <= shift_take;
    if (shift_take) begin
      pi_shift <= 6'(bit_length(46'(a_peak0 | a_peak1))) - 6'sd23;
    end
    if (expo_take) begin
      pi_expo <= a_expo - 12'sd17 + 12'(pi_shift);
    end
  end

  // normaliser shift for the p-units, pi_shift + 23, one register for each part of each
  // unit, because one pi_shift fanned out over both P-units missed the clock
  // the copies load in every cycle, because synthesis keeps apart only flops without an
  // enable, and the peaks hold from cycle 82 to the next capture, so every copy equals
  // pi_shift + 23 while the normaliser reads it
  for (genvar copy = 0; copy < 4; copy++) begin : g_replica
    logic [5:0] shift;

    always_ff @(posedge clk) begin
      shift <= 6'(bit_length(46'(a_peak0 | a_peak1)));
    end

    always_ff @(posedge clk) begin
      if (functional && !scan_en && rst_n && (expo_take || pi_valid)) begin
        assert (shift == 6'(pi_shift + 6'sd23));
      end
    end

    assign norm_shift[copy] = shift;
  end

  // q and its 24-bit float
  logic signed [47:0] q_sum;
  logic [6:0]         q_length;
  logic [45:0]        q_aligned;
  logic signed [11:0] q_base;
  logic signed [11:0] offset_base;

  // offset_base is q_base less the exponent of L, so the offset of q against L is formed like its exponent
  always_ff @(posedge clk) begin
    q_base <= pi_expo - 12'sd41;
    offset_base <= pi_expo - 12'sd17 + 12'(renorm);
  end

  always_ff @(posedge clk) begin
    if (q_take) begin
      q_sum <= q_part0 + q_part1;
    end
  end

  // q_sum holds from the take, so the sticky bit and the exponents are formed beside the
  // alignment and the rounding only adds and picks
  logic               q_sticky;
  logic signed [11:0] q_expo_low;
  logic signed [11:0] q_expo_up;
  logic signed [11:0] q_offset_low;
  logic signed [11:0] q_offset_up;

  always_ff @(posedge clk) begin
    q_length <= bit_length(46'(q_sum));
    q_nonpositive <= q_sum[47] || q_sum == '0;
    q_aligned <= 46'(q_sum) << (7'd46 - q_length);
    q_sticky <= q_length > 7'd25 && |(46'(q_sum) & ~({46{1'b1}} << (q_length - 7'd25)));
    q_expo_low <= q_base + 12'(q_length);
    q_expo_up <= q_base + 12'(q_length) + 12'sd1;
    q_offset_low <= offset_base + 12'(q_length);
    q_offset_up <= offset_base + 12'(q_length) + 12'sd1;
  end

  // the alignment of gamma = L + q is decided here for both roundings of q, so that
  // the rounding stage only picks a swap flag and a shift amount: taken from q_offset
  // after the rounding, its sign and magnitude missed the clock through the shifter
  logic               swap_low;
  logic               swap_up;
  logic [4:0]         align_low;
  logic [4:0]         align_up;
  logic signed [11:0] up_low;
  logic signed [11:0] up_up;
  logic signed [11:0] down_low;
  logic signed [11:0] down_up;

  assign up_low = offset_base + 12'(q_length);
  assign up_up = offset_base + 12'(q_length) + 12'sd1;
  assign down_low = -offset_base - 12'(q_length);
  assign down_up = -12'sd1 - offset_base - 12'(q_length);

  always_ff @(posedge clk) begin
    swap_low <= up_low[11];
    swap_up <= up_up[11];
    align_low <= clamp27(up_low[11] ? 12'(down_low) : 12'(up_low));
    align_up <= clamp27(up_up[11] ? 12'(down_up) : 12'(up_up));
  end

  // the rounding carries out only from a mantissa of all ones
  logic               q_up;
  logic               q_carry;
  logic signed [11:0] q_expo;
  logic signed [11:0] q_offset;

  assign q_up = q_aligned[21] & (q_sticky | q_aligned[22]);
  assign q_carry = q_up && &q_aligned[45:22];

  always_ff @(posedge clk) begin
    if (q_carry) begin
      q_mant <= 24'd8388608;
      q_expo <= q_expo_up;
      q_offset <= q_offset_up;
    end else begin
      q_mant <= q_aligned[45:22] + 24'(q_up);
      q_expo <= q_expo_low;
      q_offset <= q_offset_low;
    end
  end

  // the swap flag and the shift amount, one copy for each half of the loads: copy 0
  // drives the greater operand and the shifter, copy 1 the lesser operand and the sticky
  // mask; every copy loads in every cycle from the same pick as q_offset, so it equals
  // q_offset's sign or its magnitude held at 27
  logic [1:0] swap;
  logic [4:0] align [2];
  logic [3:0] q_track;

  // for the assertion only: the copies hold a take's values four cycles after it
  always_ff @(posedge clk) begin
    q_track <= {q_track[2:0], q_take};
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_replica_align
    logic       swap_copy;
    logic [4:0] align_copy;

    always_ff @(posedge clk) begin
      swap_copy <= q_carry ? swap_up : swap_low;
      align_copy <= q_carry ? align_up : align_low;
    end

    always_ff @(posedge clk) begin
      if (functional && !scan_en && rst_n && q_track[3]) begin
        assert (swap_copy == q_offset[11]);
        assert (align_copy == clamp27(q_offset[11] ? 12'(-q_offset) : 12'(q_offset)));
      end
    end

    assign swap[copy] = swap_copy;
    assign align[copy] = align_copy;
  end

  // gamma = L + q, rounded to 24 bits
  logic [23:0]        greater;
  logic [26:0]        lesser_aligned;
  logic               lesser_sticky;
  logic signed [11:0] greater_expo;
  logic [23:0]        lesser;
  logic [26:0]        lesser_wide;

  assign lesser = swap[1] ? q_mant : l_mant;
  assign lesser_wide = {lesser, 3'd0};

  always_ff @(posedge clk) begin
    greater <= swap[0] ? l_mant : q_mant;
    greater_expo <= swap[0] ? l_expo : q_expo;
    lesser_aligned <= lesser_wide >> align[0];
    lesser_sticky <= |(lesser_wide & ~({27{1'b1}} << align[1]));
  end

  logic [27:0]        g_sum;
  logic               g_sticky;
  logic signed [11:0] g_expo;

  always_ff @(posedge clk) begin
    g_sum <= {1'b0, greater, 3'd0} + 28'(lesser_aligned);
    g_sticky <= lesser_sticky;
    g_expo <= greater_expo;
  end

  logic [23:0] g_top;
  logic        g_guard;
  logic        g_rest;
  logic        g_up;
  logic        g_over;
  logic [23:0] g_rounded;

  // the rounding carries out only from a mantissa of all ones
  always_comb begin
    if (g_sum[27]) begin
      g_top = g_sum[27:4];
      g_guard = g_sum[3];
      g_rest = |g_sum[2:0] || g_sticky;
    end else begin
      g_top = g_sum[26:3];
      g_guard = g_sum[2];
      g_rest = |g_sum[1:0] || g_sticky;
    end
    g_up = g_guard & (g_rest | g_top[0]);
    g_over = g_up && &g_top;
    g_rounded = g_top + 24'(g_up);
  end

  // the exponent follows the mantissa by one cycle, because the divider takes it
  // one cycle after its start
  logic               g_wide;
  logic               g_carry;
  logic signed [11:0] g_expo_held;

  always_ff @(posedge clk) begin
    gamma_mant <= g_over ? 24'd8388608 : g_rounded;
    g_wide <= g_sum[27];
    g_carry <= g_over;
    g_expo_held <= g_expo;
  end

  always_ff @(posedge clk) begin
    gamma_expo <= g_expo_held + 12'(g_wide) + 12'(g_carry);
  end

  // alpha = max(0, 1 - 2^-s / q) while every row is at the cap, else 1, 18 fraction bits,
  // from the quotient g_m 2^17 / q_m
  // the quotient holds from cycle 119 to 138, so the shift and the rounding take a cycle each
  logic signed [11:0] a_shift;
  logic [19:0]        a_wide;
  logic [21:0]        a_keep;
  logic               a_sticky;
  logic [20:0]        a_value;

  always_ff @(posedge clk) begin
    a_shift <= clamp12(q_expo + 12'sd23 + 12'(s), -12'sd2, 12'sd19);
  end

  assign a_wide = {forget_quot, 1'b0};

  always_ff @(posedge clk) begin
    if (a_shift[11]) begin
      a_keep <= 22'(a_wide) << 5'(-a_shift);
      a_sticky <= 1'b0;
    end else begin
      a_keep <= 22'(a_wide >> 5'(a_shift));
      a_sticky <= |(a_wide & ~({20{1'b1}} << 5'(a_shift)));
    end
  end

  always_ff @(posedge clk) begin
    a_value <= every_row ? 21'(a_keep >> 1) + 21'(a_keep[0] & (a_sticky | a_keep[1])) : 21'd0;
  end

  always_ff @(posedge clk) begin
    alpha <= a_value >= 21'd262144 ? 19'd0 : 19'(21'd262144 - a_value);
  end

  // c = r alpha, normalised to 17 bits
  // a product of operands m and n bits long is m + n - 1 or m + n bits long, so the shift
  // is prepared from the operand lengths while the product is in the multiplier, and
  // only bit m + n - 1 of the product is tested when it arrives
  logic [4:0]         alpha_length;
  logic [4:0]         r_length;
  logic               c_zero;
  logic [5:0]         c_base;
  logic [35:0]        c_top;
  logic [4:0]         c_drop;
  logic               c_wide;
  logic [6:0]         c_length;
  logic [35:0]        c_product;
  logic               c_long;
  logic [19:0]        c_shifted;
  logic               c_below;
  logic [18:0]        c_keep;
  logic               c_sticky;
  logic [17:0]        c_rounded;

  // r is held in the divider until the next update, so its length needs no enable, and
  // its exponent is copied for the step shift and the exponent of c, which read it at
  // least five cycles after it is formed
  logic signed [11:0] r_expo_held;

  always_ff @(posedge clk) begin
    r_expo_held <= r_expo;
  end

  always_ff @(posedge clk) begin
    if (c_issue) begin
      alpha_length <= 5'(bit_length(46'(alpha)));
    end
    r_length <= 5'(bit_length(46'(r_mant)));
  end

  always_ff @(posedge clk) begin
    c_zero <= alpha_length == 5'd0 || r_length == 5'd0;
    c_base <= 6'(alpha_length) + 6'(r_length) - 6'd1;
    c_top <= 36'd1 << (6'(alpha_length) + 6'(r_length) - 6'd1);
    c_drop <= 6'(alpha_length) + 6'(r_length) > 6'd19 ? 5'(alpha_length + r_length - 5'd19) : 5'd0;
    c_wide <= 6'(alpha_length) + 6'(r_length) > 6'd18;
  end

  assign c_product = 36'(prod_re);
  assign c_long = |(c_product & c_top);
  assign c_shifted = 20'(c_product >> c_drop);
  assign c_below = |(c_product & ~({36{1'b1}} << c_drop));

  always_ff @(posedge clk) begin
    c_length <= c_zero ? 7'd0 : 7'(c_base) + 7'(c_long);
    c_keep <= c_long && c_wide ? c_shifted[19:1] : c_shifted[18:0];
    c_sticky <= c_below || (c_long && c_wide && c_shifted[0]);
  end

  // a product of 17 bits is already normalised and is kept as it is
  // c_keep is at most 18 bits long, so the rounding carries out only from c_keep[17:1] all ones
  logic               c_up;
  logic               c_carry;

  assign c_up = c_length > 7'd17 && c_keep[0] && (c_sticky || c_keep[1]);
  assign c_carry = c_up && &c_keep[17:1];
  assign c_rounded = c_length > 7'd17 ? 18'(c_keep >> 1) + 18'(c_up) : 18'(c_keep);

  always_ff @(posedge clk) begin
    if (c_take) begin
      if (c_length == 7'd0) begin
        c_mant <= '0;
        c_expo <= r_expo;
      end else if (c_carry) begin
        c_mant <= 17'd65536;
        c_expo <= r_expo_held - 12'sd18 + 12'(c_length) - 12'sd17 + 12'sd1;
      end else begin
        c_mant <= c_rounded[16:0];
        c_expo <= r_expo_held - 12'sd18 + 12'(c_length) - 12'sd17;
      end
    end
  end

  // shifts for pass e and the coefficient step
  always_ff @(posedge clk) begin
    t_shift <= 6'(clamp12(a_expo - (pi_expo + c_expo + 12'sd23 + pi_expo), 12'sd16, 12'sd44));
    w_shift <= 7'(clamp12(-(pi_expo + r_expo_held + 12'sd16), -12'sd20, 12'sd44));
  end

  // error against the observation
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic signed [41:0] e_diff_re;
  logic signed [41:0] e_diff_im;

  always_ff @(posedge clk) begin
    if (d_take) begin
      d_valid <= obs_valid;
      d_re <= obs_i;
      d_im <= obs_q;
    end
  end

  always_ff @(posedge clk) begin
    e_diff_re <= {25'(d_re) + pa_neg_re[41:17], pa_neg_re[16:0]};
    e_diff_im <= {25'(d_im) + pa_neg_im[41:17], pa_neg_im[16:0]};
  end

  always_ff @(posedge clk) begin
    e_re <= satsym18(27'(e_diff_re >>> 16) + 27'(e_diff_re[15] & ((|e_diff_re[14:0]) | e_diff_re[16])));
    e_im <= satsym18(27'(e_diff_im >>> 16) + 27'(e_diff_im[15] & ((|e_diff_im[14:0]) | e_diff_im[16])));
  end

  // rho = conj(e) / gamma
  logic rho_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      rho_ready <= 1'b0;
    end else begin
      rho_ready <= m_op[2] == OP_RHO;
    end
  end

  always_ff @(posedge clk) begin
    if (rho_ready) begin
      rho_re <= 18'((prod_re >>> 17) + $signed(43'(prod_re[16] & ((|prod_re[15:0]) | prod_re[17]))));
      rho_im <= 18'((prod_im >>> 17) + $signed(43'(prod_im[16] & ((|prod_im[15:0]) | prod_im[17]))));
    end
  end

  // coefficient step as one right shift of the product placed 20 bits up
  // the step saturates when the product is wider than the shift allows
  logic [5:0]         step_shift;
  logic [42:0]        step_width_re;
  logic [42:0]        step_width_im;
  logic [42:0]        step_mask;
  logic [42:0]        over_mask;
  logic signed [20:0] step_keep_re;
  logic signed [20:0] step_keep_im;
  logic               step_sticky_re;
  logic               step_sticky_im;
  logic               step_over_re;
  logic               step_over_im;
  logic               step_sign_re;
  logic               step_sign_im;

  assign step_shift = w_shift > 7'sd43 ? 6'd63 : 6'(w_shift + 7'sd20);
  // a bit above the shift in the sign changes marks a step too wide for the shift
  assign step_width_re = {prod_re[42:1] ^ prod_re[41:0], prod_re[0]};
  assign step_width_im = {prod_im[42:1] ^ prod_im[41:0], prod_im[0]};

  // the masks follow w_shift a cycle late, which is settled long before the first step
  always_ff @(posedge clk) begin
    step_mask <= step_shift > 6'd21 ? ~({43{1'b1}} << (step_shift - 6'd21)) : 43'd0;
    over_mask <= {43{1'b1}} << step_shift;
  end

  always_ff @(posedge clk) begin
    step_keep_re <= 21'($signed({prod_re, 21'd0}) >>> step_shift);
    step_keep_im <= 21'($signed({prod_im, 21'd0}) >>> step_shift);
    step_sticky_re <= |(prod_re & step_mask);
    step_sticky_im <= |(prod_im & step_mask);
    step_over_re <= |(step_width_re & over_mask);
    step_over_im <= |(step_width_im & over_mask);
    step_sign_re <= prod_re[42];
    step_sign_im <= prod_im[42];
    step_term <= w_step_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= w_step_valid;
    end
  end

  logic signed [19:0] step_re;
  logic signed [19:0] step_im;
  logic signed [19:0] step_hold_re;
  logic signed [19:0] step_hold_im;
  logic signed [17:0] w_old_re;
  logic signed [17:0] w_old_im;
  logic               write_valid;
  logic [3:0]         write_term;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;
  logic               result_valid;
  logic [3:0]         result_term;

  always_comb begin
    if (step_over_re) begin
      step_re = step_sign_re ? -20'sd524288 : 20'sd524287;
    end else begin
      step_re = sat20(22'(step_keep_re >>> 1) + 22'(step_keep_re[0] & (step_sticky_re | step_keep_re[1])));
    end
    if (step_over_im) begin
      step_im = step_sign_im ? -20'sd524288 : 20'sd524287;
    end else begin
      step_im = sat20(22'(step_keep_im >>> 1) + 22'(step_keep_im[0] & (step_sticky_im | step_keep_im[1])));
    end
  end

  always_ff @(posedge clk) begin
    step_hold_re <= step_re;
    step_hold_im <= step_im;
    w_old_re <= w_sel_re;
    w_old_im <= w_sel_im;
    write_term <= step_term;
  end

  always_ff @(posedge clk) begin
    result_re <= sat18(21'(w_old_re) + 21'(step_hold_re));
    result_im <= sat18(21'(w_old_im) + 21'(step_hold_im));
    result_term <= write_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      write_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      write_valid <= step_valid;
      result_valid <= write_valid;
    end
  end

  // clear w one cycle after the take, so that a step still in flight cannot land after it
  logic clear_w;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_w <= 1'b1;
    end else begin
      clear_w <= init_take && !init_keep_w;
    end
  end

  logic signed [17:0] w_new_re;
  logic signed [17:0] w_new_im;

  assign w_new_re = clear_w ? 18'sd0 : result_re;
  assign w_new_im = clear_w ? 18'sd0 : result_im;

  for (genvar j = 0; j < 12; j++) begin : g_w
    logic               term_clk;
    logic signed [17:0] term_re;
    logic signed [17:0] term_im;

    sic_clkgate u_gate_term (.clk(clk), .en(clear_w || (result_valid && result_term == 4'(j))), .test_en(scan_en), .gclk(term_clk));

    always_ff @(posedge term_clk) begin
      term_re <= w_new_re;
      term_im <= w_new_im;
    end

    assign w_re[j] = term_re;
    assign w_im[j] = term_im;
  end

  for (genvar j = 0; j < 12; j++) begin : g_w_out
    assign w_i[18*j +: 18] = w_re[j];
    assign w_q[18*j +: 18] = w_im[j];
  end

endmodule
