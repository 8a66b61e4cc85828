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

  logic               reset_tail;
  logic               clear;
  logic               input_zero;
  logic [5:0]         zero_windows;
  logic               unit_on;
  logic               previous_on;
  logic               history_en;
  logic               real_en;
  logic               imag_en;
  logic               unit_clk;
  logic               history_clk;
  logic               real_clk;
  logic               imag_clk;
  logic signed [17:0] history_i [LEAK_TAPS];
  logic signed [17:0] history_q [LEAK_TAPS];
  logic [3:0]         slot;
  logic               slot_first;
  logic               slot_subtract;
  logic signed [38:0] lane_sum [8];
  logic signed [39:0] tree_first [4];
  logic signed [40:0] tree_second [2];
  logic signed [41:0] tree_total;

  function automatic logic signed [15:0] narrow(input logic signed [41:0] value);
    logic signed [23:0] rounded;
    rounded = 24'(value >>> 19) + 24'(value[18] && (|value[17:0] || value[19]));
    if (rounded > 24'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -24'sd32768) begin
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
  assign slot = frame_cycle - 4'd1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]         pick;
    logic               use_q;
    logic signed [17:0] tap_re [4];
    logic signed [17:0] tap_im [4];
    logic signed [17:0] sample_re [4];
    logic signed [17:0] sample_im [4];
    logic signed [17:0] first_re;
    logic signed [17:0] lane_tap;
    logic signed [17:0] lane_sample;
    logic signed [27:0] lane_low;
    logic signed [26:0] lane_high;
    logic signed [35:0] lane_product;
    logic signed [38:0] lane_total;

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

    // taps in the order cr0 ci0 cr1 ci1 ..., samples swapped for the imaginary half
    assign pick = slot[2:0];
    assign use_q = slot[0] ^ slot[3];

    always_ff @(posedge unit_clk) begin
      lane_tap <= pick[0] ? tap_im[pick[2:1]] : tap_re[pick[2:1]];
      if (slot == 4'd0) begin
        lane_sample <= first_re;
      end else if (use_q) begin
        lane_sample <= sample_im[pick[2:1]];
      end else begin
        lane_sample <= sample_re[pick[2:1]];
      end
    end

    always_ff @(posedge unit_clk) begin
      lane_low <= lane_tap * $signed({1'b0, lane_sample[8:0]});
      lane_high <= lane_tap * $signed(lane_sample[17:9]);
      lane_product <= (36'(lane_high) <<< 9) + 36'(lane_low);
    end

    always_ff @(posedge unit_clk) begin
      if (slot_first) begin
        lane_total <= 39'(lane_product);
      end else if (slot_subtract) begin
        lane_total <= lane_total - 39'(lane_product);
      end else begin
        lane_total <= lane_total + 39'(lane_product);
      end
    end

    assign lane_sum[l] = lane_total;
  end

  for (genvar l = LANES; l < 8; l++) begin : g_spare
    assign lane_sum[l] = '0;
  end

  // products reach the lane sums three cycles after issue
  assign slot_first = frame_cycle == 4'd4 || frame_cycle == 4'd12;
  assign slot_subtract = frame_cycle == 4'd5 || frame_cycle == 4'd7 || frame_cycle == 4'd9 || frame_cycle == 4'd11;

  // sum over the lanes
  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 4; k++) begin
      tree_first[k] <= 40'(lane_sum[2*k]) + 40'(lane_sum[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      tree_second[k] <= 41'(tree_first[2*k]) + 41'(tree_first[2*k+1]);
    end
    tree_total <= 42'(tree_second[0]) + 42'(tree_second[1]);
  end

  always_ff @(posedge real_clk) begin
    if (clear) begin
      est_i <= '0;
    end else begin
      est_i <= narrow(tree_total);
    end
  end

  // A gated previous window never formed its sums, and its result is zero.
  always_ff @(posedge imag_clk) begin
    if (clear) begin
      est_q <= '0;
    end else if (!previous_on) begin
      est_q <= '0;
    end else begin
      est_q <= narrow(tree_total);
    end
  end

endmodule
