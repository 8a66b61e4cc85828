module sic_leakfir #(
  parameter int LEAK_TAPS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   frame_run,
  input  logic                   frame_start,
  input  logic [3:0]             frame_cycle,
  input  logic [17:0]            pa_i,
  input  logic [17:0]            pa_q,
  input  logic [18*LEAK_TAPS-1:0] tap_i,
  input  logic [18*LEAK_TAPS-1:0] tap_q,
  output logic [15:0]            est_i,
  output logic [15:0]            est_q
);

  localparam int LANES = (LEAK_TAPS + 3) / 4;
  localparam int QUIET_WINDOWS = LEAK_TAPS + 1;
  localparam int WIDTH = 42;
  localparam logic [WIDTH-1:0] ROUND = WIDTH'(1 << 18);

  logic                 reset_tail;
  logic                 clear;
  logic                 input_zero;
  logic [5:0]           zero_windows;
  logic                 unit_on;
  logic                 previous_on;
  logic                 history_en;
  logic                 tree_en;
  logic                 real_en;
  logic                 imag_en;
  logic                 unit_clk;
  logic                 history_clk;
  logic                 tree_clk;
  logic                 real_clk;
  logic                 imag_clk;
  logic signed [17:0]   history_i [LEAK_TAPS];
  logic signed [17:0]   history_q [LEAK_TAPS];
  logic [2*WIDTH-1:0]   lane_total [8];
  logic [2*WIDTH-1:0]   pair [4];
  logic [2*WIDTH-1:0]   quad [2];
  logic [2*WIDTH-1:0]   octet;
  logic [WIDTH-1:0]     tree_sum;
  logic [WIDTH-1:0]     tree_carry;
  logic [21:0]          low;
  logic [2:0]           low_kept;
  logic                 low_tie;
  logic [WIDTH-22:0]    high_sum;
  logic [WIDTH-22:0]    high_carry;
  logic signed [15:0]   result;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // two carry-save pairs added into one
  function automatic logic [2*WIDTH-1:0] merge(input logic [2*WIDTH-1:0] x, input logic [2*WIDTH-1:0] y);
    logic [2*WIDTH-1:0] first;
    first = compress(x[WIDTH-1:0], x[2*WIDTH-1:WIDTH], y[WIDTH-1:0]);
    return compress(first[WIDTH-1:0], first[2*WIDTH-1:WIDTH], y[2*WIDTH-1:WIDTH]);
  endfunction

  // radix-4 booth rows of a * b reduced to a carry and a sum word
  // Each row has its sign bit inverted, and the last row holds the negation bits and the constant
  // that restores the sign extensions, so the two words add to a * b modulo 2^42.
  function automatic logic [2*WIDTH-1:0] booth(input logic signed [17:0] a, input logic signed [17:0] b);
    logic [WIDTH-1:0]   rows [10];
    logic [18:0]        b_ext;
    logic [2*WIDTH-1:0] level1 [3];
    logic [2*WIDTH-1:0] level2 [2];
    logic [2*WIDTH-1:0] level3;
    logic [2*WIDTH-1:0] level4;
    b_ext = {b, 1'b0};
    rows[9] = 42'h3faaaac0000;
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

  // Lane 0 starts its sums at 2^18, so rounding half up is a truncation, and a tie then clears the last bit.
  function automatic logic signed [15:0] narrow(input logic [WIDTH-22:0] upper_sum,
                                                input logic [WIDTH-22:0] upper_carry,
                                                input logic [2:0] kept, input logic tie);
    logic [WIDTH-22:0]  upper;
    logic signed [22:0] rounded;
    upper = (WIDTH-21)'(({upper_sum, 1'b1} + {upper_carry, kept[2]}) >> 1);
    rounded = {upper, kept[1], kept[0] & !tie};
    if (rounded > 23'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -23'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign input_zero = ~|{pa_i, pa_q};

  // quiet gating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_windows <= 6'(QUIET_WINDOWS + 1);
    end else if (frame_start) begin
      if (!input_zero) begin
        zero_windows <= '0;
      end else if (zero_windows <= 6'(QUIET_WINDOWS)) begin
        zero_windows <= zero_windows + 6'd1;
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
      history_en <= 1'b1;
      tree_en <= 1'b1;
      real_en <= 1'b1;
      imag_en <= 1'b1;
    end else begin
      if (frame_start) begin
        previous_on <= unit_on;
        unit_on <= !input_zero || zero_windows < 6'(QUIET_WINDOWS);
      end else if (!frame_run) begin
        unit_on <= 1'b0;
      end
      history_en <= frame_run && frame_cycle == 4'd0;
      tree_en <= frame_run && (frame_cycle[2:0] == 3'd2 || frame_cycle[2:0] == 3'd3);
      real_en <= frame_run && frame_cycle == 4'd14;
      imag_en <= frame_run && frame_cycle == 4'd6;
    end
  end

  sic_clkgate u_gate_unit (
    .clk     (clk),
    .en      (unit_on),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  sic_clkgate u_gate_history (
    .clk     (unit_clk),
    .en      (history_en),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  sic_clkgate u_gate_tree (
    .clk     (unit_clk),
    .en      (tree_en),
    .test_en (scan_en),
    .gclk    (tree_clk)
  );

  sic_clkgate u_gate_real (
    .clk     (unit_clk),
    .en      (real_en),
    .test_en (scan_en),
    .gclk    (real_clk)
  );

  sic_clkgate u_gate_imag (
    .clk     (unit_clk),
    .en      (imag_en),
    .test_en (scan_en),
    .gclk    (imag_clk)
  );

  // delay line, shifted at the end of cycle 1
  always_ff @(posedge history_clk) begin
    if (clear) begin
      for (int t = 0; t < LEAK_TAPS; t++) begin
        history_i[t] <= '0;
        history_q[t] <= '0;
      end
    end else begin
      history_i[0] <= pa_i;
      history_q[0] <= pa_q;
      for (int t = 1; t < LEAK_TAPS; t++) begin
        history_i[t] <= history_i[t-1];
        history_q[t] <= history_q[t-1];
      end
    end
  end

  // Slot s is issued in cycle s + 1, so the last slot falls in cycle 0 of the next window.
  // Slot 0 comes before the delay line shifts and takes its sample one place earlier.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [WIDTH-1:0] START = l == 0 ? ROUND : '0;

    logic [7:0]         slot_tap;
    logic [8:0]         slot_sample;
    logic               slot_first;
    logic               slot_subtract;
    logic signed [17:0] tap_re [4];
    logic signed [17:0] tap_im [4];
    logic signed [17:0] sample_re [4];
    logic signed [17:0] sample_im [4];
    logic signed [17:0] first_re;
    logic signed [17:0] lane_tap;
    logic signed [17:0] lane_sample;
    logic signed [17:0] lane_tap_next;
    logic signed [17:0] lane_sample_next;
    logic [WIDTH-1:0]   partial_sum;
    logic [WIDTH-1:0]   partial_carry;
    logic [WIDTH-1:0]   addend_sum;
    logic [WIDTH-1:0]   addend_carry;
    logic [2*WIDTH-1:0] step_first;
    logic [2*WIDTH-1:0] step_second;
    logic [WIDTH-1:0]   lane_sum;
    logic [WIDTH-1:0]   lane_carry;

    for (genvar k = 0; k < 4; k++) begin : g_tap
      if (4 * l + k < LEAK_TAPS) begin : g_used
        assign tap_re[k] = tap_i[18*(4*l+k) +: 18];
        assign tap_im[k] = tap_q[18*(4*l+k) +: 18];
        assign sample_re[k] = history_i[4*l+k];
        assign sample_im[k] = history_q[4*l+k];
      end else begin : g_unused
        assign tap_re[k] = '0;
        assign tap_im[k] = '0;
        assign sample_re[k] = '0;
        assign sample_im[k] = '0;
      end
    end

    if (l == 0) begin : g_input
      assign first_re = pa_i;
    end else begin : g_delayed
      assign first_re = history_i[4*l-1];
    end

    // lane controls, decoded a cycle ahead and kept per lane
    // The picks follow the frame cycle one edge late. Gated windows end on an edge in cycle 0, so they hold slot 0.
    always_ff @(posedge unit_clk) begin
      slot_tap <= 8'd1 << frame_cycle[2:0];
      slot_sample <= frame_cycle == 4'd0 ? 9'h100 : 9'(8'd1 << {frame_cycle[2:1], frame_cycle[0] ^ frame_cycle[3]});
      slot_first <= frame_cycle == 4'd2 || frame_cycle == 4'd10;
      slot_subtract <= frame_cycle == 4'd3 || frame_cycle == 4'd5 || frame_cycle == 4'd7 || frame_cycle == 4'd9;
    end

    // taps in the order cr0 ci0 cr1 ci1 ..., samples swapped for the imaginary half
    // Pick bit 2k + 1 selects the imaginary tap or sample k, and sample bit 8 the input of slot 0.
    always_comb begin
      lane_tap_next = '0;
      lane_sample_next = slot_sample[8] ? first_re : 18'sd0;
      for (int k = 0; k < 4; k++) begin
        lane_tap_next = lane_tap_next | (slot_tap[2*k] ? tap_re[k] : 18'sd0) | (slot_tap[2*k+1] ? tap_im[k] : 18'sd0);
        lane_sample_next = lane_sample_next | (slot_sample[2*k] ? sample_re[k] : 18'sd0)
                           | (slot_sample[2*k+1] ? sample_im[k] : 18'sd0);
      end
    end

    always_ff @(posedge unit_clk) begin
      lane_tap <= lane_tap_next;
      lane_sample <= lane_sample_next;
    end

    always_ff @(posedge unit_clk) begin
      {partial_carry, partial_sum} <= booth(lane_tap, lane_sample);
    end

    // products reach the lane sums two cycles after issue
    // A subtracted product takes its two ones in the free low bits of two carry words.
    assign addend_sum = partial_sum ^ {WIDTH{slot_subtract}};
    assign addend_carry = partial_carry ^ {WIDTH{slot_subtract}};
    assign step_first = compress(slot_first ? START : lane_sum, slot_first ? '0 : lane_carry, addend_sum);
    assign step_second = compress(step_first[WIDTH-1:0], step_first[2*WIDTH-1:WIDTH] | WIDTH'(slot_subtract), addend_carry);

    always_ff @(posedge unit_clk) begin
      lane_sum <= step_second[WIDTH-1:0];
      lane_carry <= step_second[2*WIDTH-1:WIDTH] | WIDTH'(slot_subtract);
    end

    assign lane_total[l] = {lane_carry, lane_sum};
  end

  for (genvar l = LANES; l < 8; l++) begin : g_spare
    assign lane_total[l] = '0;
  end

  // sum over the lanes, pairs of absent lanes passed around the adders
  for (genvar k = 0; k < 4; k++) begin : g_pair
    if (2 * k + 1 < LANES) begin : g_add
      assign pair[k] = merge(lane_total[2*k], lane_total[2*k+1]);
    end else begin : g_pass
      assign pair[k] = lane_total[2*k];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_quad
    if (4 * k + 2 < LANES) begin : g_add
      assign quad[k] = merge(pair[2*k], pair[2*k+1]);
    end else begin : g_pass
      assign quad[k] = pair[2*k];
    end
  end

  if (LANES > 4) begin : g_octet_add
    assign octet = merge(quad[0], quad[1]);
  end else begin : g_octet_pass
    assign octet = quad[0];
  end

  // The real sums are taken at the end of cycle 11 and the imaginary ones at the end of cycle 3.
  // The tree gate also passes the next edge, which loads a partial sum that is never read.
  always_ff @(posedge tree_clk) begin
    {tree_carry, tree_sum} <= octet;
  end

  // low 21 bits of the final sum, a cycle after the tree
  assign low = {1'b0, tree_sum[20:0]} + {1'b0, tree_carry[20:0]};

  always_ff @(posedge tree_clk) begin
    low_kept <= low[21:19];
    low_tie <= low[18:0] == 19'd0;
    high_sum <= tree_sum[WIDTH-1:21];
    high_carry <= tree_carry[WIDTH-1:21];
  end

  assign result = narrow(high_sum, high_carry, low_kept, low_tie);

  always_ff @(posedge real_clk) begin
    if (clear) begin
      est_i <= '0;
    end else begin
      est_i <= result;
    end
  end

  // A gated previous window never formed its sums, and its result is zero.
  always_ff @(posedge imag_clk) begin
    if (clear) begin
      est_q <= '0;
    end else if (!previous_on) begin
      est_q <= '0;
    end else begin
      est_q <= result;
    end
  end

endmodule
