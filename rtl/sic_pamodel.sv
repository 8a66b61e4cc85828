module sic_pamodel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_run,
  input  logic         frame_start,
  input  logic [3:0]   frame_cycle,
  input  logic [215:0] u_i,
  input  logic [215:0] u_q,
  input  logic [215:0] w_next_i,
  input  logic [215:0] w_next_q,
  input  logic         w_load,
  output logic [17:0]  pa_i,
  output logic [17:0]  pa_q,
  output logic [215:0] coef_i,
  output logic [215:0] coef_q
);

  localparam int TERMS = 12;
  localparam int QUIET_WINDOWS = 2;
  localparam int WIDTH = 40;
  localparam logic [WIDTH-1:0] ROUND = WIDTH'(1 << 14);

  logic                     reset_tail;
  logic                     clear;
  logic                     input_zero;
  logic [1:0]               zero_windows;
  logic                     unit_on;
  logic                     previous_on;
  logic                     load_en;
  logic                     mac_en;
  logic                     sum_en;
  logic                     result_en;
  logic                     output_en;
  logic                     unit_clk;
  logic                     load_clk;
  logic                     mac_clk;
  logic                     sum_clk;
  logic                     result_clk;
  logic                     output_clk;
  logic [3:0]               term;
  logic [7:0]               term_first;
  logic signed [17:0]       u_re;
  logic signed [17:0]       u_im;
  logic signed [17:0]       w_re;
  logic signed [17:0]       w_im;
  logic [WIDTH-1:0]         partial_sum [4];
  logic [WIDTH-1:0]         partial_carry [4];
  logic [WIDTH-1:0]         start_sum_re;
  logic [WIDTH-1:0]         start_sum_im;
  logic [WIDTH-1:0]         start_carry_re;
  logic [WIDTH-1:0]         start_carry_im;
  logic [2*WIDTH-1:0]       add_re [4];
  logic [2*WIDTH-1:0]       add_im [4];
  logic [WIDTH-1:0]         sum_re;
  logic [WIDTH-1:0]         carry_re;
  logic [WIDTH-1:0]         sum_im;
  logic [WIDTH-1:0]         carry_im;
  logic [20:0]              low_re;
  logic [20:0]              low_im;
  logic [5:0]               kept_re;
  logic [5:0]               kept_im;
  logic                     tie_re;
  logic                     tie_im;
  logic [WIDTH-21:0]        upper_sum_re;
  logic [WIDTH-21:0]        upper_carry_re;
  logic [WIDTH-21:0]        upper_sum_im;
  logic [WIDTH-21:0]        upper_carry_im;
  logic signed [17:0]       result_re;
  logic signed [17:0]       result_im;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // radix-4 booth rows of a * b reduced to a carry and a sum word
  // Each row has its sign bit inverted, and the last row holds the negation bits and the constant
  // that restores the sign extensions, so the two words add to a * b modulo 2^40.
  function automatic logic [2*WIDTH-1:0] booth(input logic signed [17:0] a, input logic signed [17:0] b);
    logic [WIDTH-1:0]   rows [10];
    logic [18:0]        b_ext;
    logic [2*WIDTH-1:0] level1 [3];
    logic [2*WIDTH-1:0] level2 [2];
    logic [2*WIDTH-1:0] level3;
    logic [2*WIDTH-1:0] level4;
    b_ext = {b, 1'b0};
    rows[9] = 40'hfaaaac0000;
    for (int k = 0; k < 9; k++) begin
      logic        one;
      logic        two;
      logic        neg;
      logic [18:0] magnitude;
      one = b_ext[2*k+1] ^ b_ext[2*k];
      two = (b_ext[2*k+2] & !b_ext[2*k+1] & !b_ext[2*k]) | (!b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
      neg = b_ext[2*k+2];
      magnitude = (one ? 19'(a) : 19'd0) | (two ? {a, 1'b0} : 19'd0);
      magnitude = neg ? ~magnitude : magnitude;
      rows[k] = WIDTH'({!magnitude[18], magnitude[17:0]}) << (2 * k);
      rows[9][2*k] = neg;
    end
    for (int n = 0; n < 3; n++) begin
      level1[n] = compress(rows[3*n], rows[3*n+1], rows[3*n+2]);
    end
    level2[0] = compress(level1[0][WIDTH-1:0], level1[0][2*WIDTH-1:WIDTH], level1[1][WIDTH-1:0]);
    level2[1] = compress(level1[1][2*WIDTH-1:WIDTH], level1[2][WIDTH-1:0], level1[2][2*WIDTH-1:WIDTH]);
    level3 = compress(level2[0][WIDTH-1:0], level2[0][2*WIDTH-1:WIDTH], rows[9]);
    level4 = compress(level3[WIDTH-1:0], level3[2*WIDTH-1:WIDTH], level2[1][WIDTH-1:0]);
    return compress(level4[WIDTH-1:0], level4[2*WIDTH-1:WIDTH], level2[1][2*WIDTH-1:WIDTH]);
  endfunction

  // The sum was started at 2^14, so rounding half up is a truncation, and a tie then clears the last bit.
  function automatic logic signed [17:0] narrow(input logic [WIDTH-21:0] upper_sum,
                                                input logic [WIDTH-21:0] upper_carry,
                                                input logic [5:0] kept, input logic tie);
    logic [WIDTH-21:0]  upper;
    logic signed [24:0] rounded;
    upper = (WIDTH-20)'(({upper_sum, 1'b1} + {upper_carry, kept[5]}) >> 1);
    rounded = {upper, kept[4:1], kept[0] & !tie};
    if (rounded > 25'sd131071) begin
      return 18'sh1ffff;
    end else if (rounded < -25'sd131072) begin
      return 18'sh20000;
    end
    return rounded[17:0];
  endfunction

  assign input_zero = ~|{u_i, u_q};

  // quiet gating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_windows <= 2'(QUIET_WINDOWS + 1);
    end else if (frame_start) begin
      if (!input_zero) begin
        zero_windows <= '0;
      end else if (zero_windows <= 2'(QUIET_WINDOWS)) begin
        zero_windows <= zero_windows + 2'd1;
      end
    end
  end

  // The gate enables are still open for the first edge after reset, so gated flops clear on it too.
  always_ff @(posedge clk) begin
    reset_tail <= !rst_n;
  end

  assign clear = !rst_n || reset_tail;

  // gate enables, open through reset so that gated flops see it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_on <= 1'b1;
      previous_on <= 1'b0;
      load_en <= 1'b1;
      mac_en <= 1'b1;
      sum_en <= 1'b1;
      result_en <= 1'b1;
      output_en <= 1'b1;
    end else begin
      if (frame_start) begin
        previous_on <= unit_on;
        unit_on <= !input_zero || zero_windows < 2'(QUIET_WINDOWS);
      end else if (!frame_run) begin
        unit_on <= 1'b0;
      end
      load_en <= w_load;
      mac_en <= frame_run && frame_cycle >= 4'd1 && frame_cycle <= 4'd14;
      sum_en <= frame_run && frame_cycle == 4'd15;
      result_en <= frame_run && frame_cycle == 4'd0;
      output_en <= frame_run && frame_cycle == 4'd14;
    end
  end

  sic_clkgate u_gate_unit (
    .clk     (clk),
    .en      (unit_on),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // The coefficient gate hangs off clk, because a new set must load while the unit is quiet.
  sic_clkgate u_gate_load (
    .clk     (clk),
    .en      (load_en),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  sic_clkgate u_gate_mac (
    .clk     (unit_clk),
    .en      (mac_en),
    .test_en (scan_en),
    .gclk    (mac_clk)
  );

  sic_clkgate u_gate_sum (
    .clk     (unit_clk),
    .en      (sum_en),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  sic_clkgate u_gate_result (
    .clk     (unit_clk),
    .en      (result_en),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  sic_clkgate u_gate_output (
    .clk     (unit_clk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // active coefficient set, loaded at the end of cycle 1
  always_ff @(posedge load_clk) begin
    if (clear) begin
      coef_i <= '0;
      coef_q <= '0;
    end else begin
      coef_i <= w_next_i;
      coef_q <= w_next_q;
    end
  end

  // term j issued in cycle 2 + j, select registered a cycle ahead
  always_ff @(posedge unit_clk) begin
    term <= frame_cycle - 4'd1;
  end

  // first-term flags, one per accumulator word and half, since one flag fanned out
  // over all 160 accumulator bits missed the clock
  for (genvar copy = 0; copy < 8; copy++) begin : g_replica
    logic first;

    always_ff @(posedge unit_clk) begin
      first <= frame_cycle == 4'd3;
    end

    assign term_first[copy] = first;
  end

  always_ff @(posedge mac_clk) begin
    if (term < 4'(TERMS)) begin
      u_re <= u_i[18*term +: 18];
      u_im <= u_q[18*term +: 18];
      w_re <= coef_i[18*term +: 18];
      w_im <= coef_q[18*term +: 18];
    end
  end

  // products wr*ur, wi*ui, wr*ui, wi*ur in carry-save form
  always_ff @(posedge mac_clk) begin
    {partial_carry[0], partial_sum[0]} <= booth(w_re, u_re);
    {partial_carry[1], partial_sum[1]} <= booth(w_im, u_im);
    {partial_carry[2], partial_sum[2]} <= booth(w_re, u_im);
    {partial_carry[3], partial_sum[3]} <= booth(w_im, u_re);
  end

  // conj(w) u accumulated in carry-save form, first term at the end of cycle 4, last at the end of cycle 15
  // The negated product wi*ur takes its two ones in the free low bits of two carry words.
  assign start_sum_re[19:0] = term_first[0] ? ROUND[19:0] : sum_re[19:0];
  assign start_sum_re[39:20] = term_first[1] ? ROUND[39:20] : sum_re[39:20];
  assign start_carry_re[19:0] = term_first[2] ? '0 : carry_re[19:0];
  assign start_carry_re[39:20] = term_first[3] ? '0 : carry_re[39:20];
  assign start_sum_im[19:0] = term_first[4] ? ROUND[19:0] : sum_im[19:0];
  assign start_sum_im[39:20] = term_first[5] ? ROUND[39:20] : sum_im[39:20];
  assign start_carry_im[19:0] = term_first[6] ? '0 : carry_im[19:0];
  assign start_carry_im[39:20] = term_first[7] ? '0 : carry_im[39:20];

  always_comb begin
    add_re[0] = compress(start_sum_re, start_carry_re, partial_sum[0]);
    add_re[1] = compress(partial_carry[0], partial_sum[1], partial_carry[1]);
    add_re[2] = compress(add_re[0][WIDTH-1:0], add_re[0][2*WIDTH-1:WIDTH], add_re[1][WIDTH-1:0]);
    add_re[3] = compress(add_re[2][WIDTH-1:0], add_re[2][2*WIDTH-1:WIDTH], add_re[1][2*WIDTH-1:WIDTH]);
    add_im[0] = compress(start_sum_im, start_carry_im, partial_sum[2]);
    add_im[1] = compress(partial_carry[2], ~partial_sum[3], ~partial_carry[3]);
    add_im[2] = compress(add_im[0][WIDTH-1:0], add_im[0][2*WIDTH-1:WIDTH] | WIDTH'(1), add_im[1][WIDTH-1:0]);
    add_im[3] = compress(add_im[2][WIDTH-1:0], add_im[2][2*WIDTH-1:WIDTH], add_im[1][2*WIDTH-1:WIDTH] | WIDTH'(1));
  end

  always_ff @(posedge mac_clk) begin
    {carry_re, sum_re} <= add_re[3];
    {carry_im, sum_im} <= add_im[3];
  end

  // low 20 bits of the final sums at the end of cycle 0
  assign low_re = {1'b0, sum_re[19:0]} + {1'b0, carry_re[19:0]};
  assign low_im = {1'b0, sum_im[19:0]} + {1'b0, carry_im[19:0]};

  always_ff @(posedge sum_clk) begin
    kept_re <= low_re[20:15];
    kept_im <= low_im[20:15];
    tie_re <= low_re[14:0] == 15'd0;
    tie_im <= low_im[14:0] == 15'd0;
    upper_sum_re <= sum_re[WIDTH-1:20];
    upper_carry_re <= carry_re[WIDTH-1:20];
    upper_sum_im <= sum_im[WIDTH-1:20];
    upper_carry_im <= carry_im[WIDTH-1:20];
  end

  // A gated previous window never formed its sums, and its result is zero.
  always_ff @(posedge result_clk) begin
    if (clear) begin
      result_re <= '0;
      result_im <= '0;
    end else if (!previous_on) begin
      result_re <= '0;
      result_im <= '0;
    end else begin
      result_re <= narrow(upper_sum_re, upper_carry_re, kept_re, tie_re);
      result_im <= narrow(upper_sum_im, upper_carry_im, kept_im, tie_im);
    end
  end

  always_ff @(posedge output_clk) begin
    if (clear) begin
      pa_i <= '0;
      pa_q <= '0;
    end else begin
      pa_i <= result_re;
      pa_q <= result_im;
    end
  end

endmodule
