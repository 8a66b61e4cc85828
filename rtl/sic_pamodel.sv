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

  logic               reset_tail;
  logic               clear;
  logic               input_zero;
  logic [1:0]         zero_windows;
  logic               unit_on;
  logic               previous_on;
  logic               load_en;
  logic               mac_en;
  logic               result_en;
  logic               output_en;
  logic               unit_clk;
  logic               load_clk;
  logic               mac_clk;
  logic               result_clk;
  logic               output_clk;
  logic [3:0]         term;
  logic signed [17:0] u_re;
  logic signed [17:0] u_im;
  logic signed [17:0] w_re;
  logic signed [17:0] w_im;
  logic signed [27:0] low [4];
  logic signed [26:0] high [4];
  logic signed [35:0] product [4];
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;

  function automatic logic signed [17:0] narrow(input logic signed [39:0] value);
    logic signed [25:0] rounded;
    rounded = 26'(value >>> 15) + 26'(value[14] && (|value[13:0] || value[15]));
    if (rounded > 26'sd131071) begin
      return 18'sh1ffff;
    end else if (rounded < -26'sd131072) begin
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
      mac_en <= frame_run && frame_cycle != 4'd0;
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

  // term j issued in cycle 2 + j
  assign term = frame_cycle - 4'd2;

  always_ff @(posedge mac_clk) begin
    if (term < 4'(TERMS)) begin
      u_re <= u_i[18*term +: 18];
      u_im <= u_q[18*term +: 18];
      w_re <= coef_i[18*term +: 18];
      w_im <= coef_q[18*term +: 18];
    end
  end

  // two-stage multipliers: wr*ur, wi*ui, wr*ui, wi*ur
  always_ff @(posedge mac_clk) begin
    low[0] <= w_re * $signed({1'b0, u_re[8:0]});
    high[0] <= w_re * $signed(u_re[17:9]);
    low[1] <= w_im * $signed({1'b0, u_im[8:0]});
    high[1] <= w_im * $signed(u_im[17:9]);
    low[2] <= w_re * $signed({1'b0, u_im[8:0]});
    high[2] <= w_re * $signed(u_im[17:9]);
    low[3] <= w_im * $signed({1'b0, u_re[8:0]});
    high[3] <= w_im * $signed(u_re[17:9]);
    for (int k = 0; k < 4; k++) begin
      product[k] <= (36'(high[k]) <<< 9) + 36'(low[k]);
    end
  end

  // conj(w) u, first term at the end of cycle 5, last at the end of cycle 0
  always_ff @(posedge mac_clk) begin
    if (frame_cycle == 4'd5) begin
      sum_re <= 40'(product[0]) + 40'(product[1]);
      sum_im <= 40'(product[2]) - 40'(product[3]);
    end else begin
      sum_re <= sum_re + 40'(product[0]) + 40'(product[1]);
      sum_im <= sum_im + 40'(product[2]) - 40'(product[3]);
    end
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
      result_re <= narrow(sum_re);
      result_im <= narrow(sum_im);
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
