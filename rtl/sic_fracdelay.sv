module sic_fracdelay
  import sic_fracdelay_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_run,
  input  logic        frame_start,
  input  logic [3:0]  frame_cycle,
  input  logic [15:0] xc_i,
  input  logic [15:0] xc_q,
  input  logic [2:0]  phase,
  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  localparam int DEPTH = 8;
  localparam int QUIET_WINDOWS = DEPTH;

  logic               reset_tail;
  logic               clear;
  logic               input_zero;
  logic [3:0]         zero_windows;
  logic               unit_on;
  logic               history_en;
  logic               mac_en;
  logic               output_en;
  logic               unit_clk;
  logic               history_clk;
  logic               mac_clk;
  logic               output_clk;
  logic signed [15:0] history_i [DEPTH];
  logic signed [15:0] history_q [DEPTH];
  logic [2:0]         phase_taken;
  logic [2:0]         term;
  logic signed [17:0] tap;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [26:0] low_i;
  logic signed [26:0] low_q;
  logic signed [25:0] high_i;
  logic signed [25:0] high_q;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;

  function automatic logic signed [15:0] narrow(input logic signed [36:0] value);
    logic signed [21:0] rounded;
    rounded = 22'(value >>> 16) + 22'(value[15] && (|value[14:0] || value[16]));
    if (rounded > 22'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -22'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign input_zero = ~|{xc_i, xc_q};

  // quiet gating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_windows <= 4'(QUIET_WINDOWS + 1);
    end else if (frame_start) begin
      if (!input_zero) begin
        zero_windows <= '0;
      end else if (zero_windows <= 4'(QUIET_WINDOWS)) begin
        zero_windows <= zero_windows + 4'd1;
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
      history_en <= 1'b1;
      mac_en <= 1'b1;
      output_en <= 1'b1;
    end else begin
      if (frame_start) begin
        unit_on <= !input_zero || zero_windows < 4'(QUIET_WINDOWS);
      end else if (!frame_run) begin
        unit_on <= 1'b0;
      end
      history_en <= frame_run && frame_cycle == 4'd0;
      mac_en <= frame_run && frame_cycle >= 4'd1 && frame_cycle <= 4'd11;
      output_en <= frame_run && frame_cycle == 4'd14;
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

  sic_clkgate u_gate_mac (
    .clk     (unit_clk),
    .en      (mac_en),
    .test_en (scan_en),
    .gclk    (mac_clk)
  );

  sic_clkgate u_gate_output (
    .clk     (unit_clk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // history, loaded at the end of cycle 1
  always_ff @(posedge history_clk) begin
    if (clear) begin
      for (int m = 0; m < DEPTH; m++) begin
        history_i[m] <= '0;
        history_q[m] <= '0;
      end
      phase_taken <= '0;
    end else begin
      history_i[0] <= xc_i;
      history_q[0] <= xc_q;
      for (int m = 1; m < DEPTH; m++) begin
        history_i[m] <= history_i[m-1];
        history_q[m] <= history_q[m-1];
      end
      phase_taken <= phase;
    end
  end

  // term m issued in cycle 2 + m
  assign term = 3'(frame_cycle - 4'd2);

  always_ff @(posedge mac_clk) begin
    tap <= TAPS[{term, ~phase_taken}];
    operand_i <= history_i[term];
    operand_q <= history_q[term];
  end

  // two-stage multipliers
  always_ff @(posedge mac_clk) begin
    low_i <= tap * $signed({1'b0, operand_i[7:0]});
    low_q <= tap * $signed({1'b0, operand_q[7:0]});
    high_i <= tap * $signed(operand_i[15:8]);
    high_q <= tap * $signed(operand_q[15:8]);
    product_i <= (34'(high_i) <<< 8) + 34'(low_i);
    product_q <= (34'(high_q) <<< 8) + 34'(low_q);
  end

  // first product of the window arrives at the end of cycle 5
  always_ff @(posedge mac_clk) begin
    if (frame_cycle == 4'd5) begin
      sum_i <= 37'(product_i);
      sum_q <= 37'(product_q);
    end else begin
      sum_i <= sum_i + 37'(product_i);
      sum_q <= sum_q + 37'(product_q);
    end
  end

  always_ff @(posedge output_clk) begin
    if (clear) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= narrow(sum_i);
      y_q <= narrow(sum_q);
    end
  end

endmodule
