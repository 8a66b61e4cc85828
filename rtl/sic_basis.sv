module sic_basis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_run,
  input  logic         frame_start,
  input  logic [3:0]   frame_cycle,
  input  logic [15:0]  y_i,
  input  logic [15:0]  y_q,
  input  logic [3:0]   g3,
  input  logic [3:0]   g5,
  output logic [215:0] u_i,
  output logic [215:0] u_q
);

  localparam int QUIET_WINDOWS = 4;
  localparam logic [16:0] GAIN_LIMIT = 17'h1ffff;

  logic               reset_tail;
  logic               clear;
  logic               input_zero;
  logic [2:0]         zero_windows;
  logic               unit_on;
  logic               input_en;
  logic               mac_en;
  logic               output_en;
  logic               unit_clk;
  logic               input_clk;
  logic               mac_clk;
  logic               output_clk;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [3:0]         shift3;
  logic [3:0]         shift5;
  logic signed [17:0] operand_a [2];
  logic signed [17:0] operand_b [2];
  logic signed [27:0] low [2];
  logic signed [26:0] high [2];
  logic signed [35:0] product [2];
  logic [31:0]        power;
  logic [46:0]        scaled3;
  logic [46:0]        scaled5;
  logic [31:0]        whole3;
  logic [31:0]        whole5;
  logic [1:0]         rest3;
  logic [1:0]         rest5;
  logic [16:0]        a3;
  logic [16:0]        a5_root;
  logic [16:0]        a5;
  logic signed [17:0] b3_i;
  logic signed [17:0] b3_q;

  function automatic logic signed [17:0] narrow13(input logic signed [35:0] value);
    logic signed [23:0] rounded;
    rounded = 24'(value >>> 13) + 24'(value[12] && (|value[11:0] || value[13]));
    if (rounded > 24'sd131071) begin
      return 18'sh1ffff;
    end else if (rounded < -24'sd131072) begin
      return 18'sh20000;
    end
    return rounded[17:0];
  endfunction

  function automatic logic [16:0] limit(input logic [31:0] whole, input logic [1:0] rest);
    logic [32:0] rounded;
    rounded = 33'(whole) + 33'(rest[1] && (rest[0] || whole[0]));
    if (rounded > 33'(GAIN_LIMIT)) begin
      return GAIN_LIMIT;
    end
    return rounded[16:0];
  endfunction

  assign input_zero = ~|{y_i, y_q};

  // quiet gating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_windows <= 3'(QUIET_WINDOWS + 1);
    end else if (frame_start) begin
      if (!input_zero) begin
        zero_windows <= '0;
      end else if (zero_windows <= 3'(QUIET_WINDOWS)) begin
        zero_windows <= zero_windows + 3'd1;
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
      input_en <= 1'b1;
      mac_en <= 1'b1;
      output_en <= 1'b1;
    end else begin
      if (frame_start) begin
        unit_on <= !input_zero || zero_windows < 3'(QUIET_WINDOWS);
      end else if (!frame_run) begin
        unit_on <= 1'b0;
      end
      input_en <= frame_run && frame_cycle == 4'd0;
      mac_en <= frame_run && frame_cycle >= 4'd1 && frame_cycle <= 4'd13;
      output_en <= frame_run && frame_cycle == 4'd14;
    end
  end

  sic_clkgate u_gate_unit (
    .clk     (clk),
    .en      (unit_on),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  sic_clkgate u_gate_input (
    .clk     (unit_clk),
    .en      (input_en),
    .test_en (scan_en),
    .gclk    (input_clk)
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

  // sample and gain shifts, taken at the end of cycle 1
  always_ff @(posedge input_clk) begin
    x_i <= y_i;
    x_q <= y_q;
    shift3 <= g3;
    shift5 <= g5;
  end

  // operand schedule on the two multipliers
  always_ff @(posedge mac_clk) begin
    case (frame_cycle)
      4'd2: begin
        operand_a[0] <= 18'(x_i);
        operand_b[0] <= 18'(x_i);
        operand_a[1] <= 18'(x_q);
        operand_b[1] <= 18'(x_q);
      end
      4'd8: begin
        operand_a[0] <= {1'b0, a5_root};
        operand_b[0] <= {1'b0, a5_root};
        operand_a[1] <= 18'(x_i);
        operand_b[1] <= {1'b0, a3};
      end
      4'd9: begin
        operand_a[0] <= 18'(x_q);
        operand_b[0] <= {1'b0, a3};
      end
      4'd12: begin
        operand_a[0] <= 18'(x_i);
        operand_b[0] <= {1'b0, a5};
        operand_a[1] <= 18'(x_q);
        operand_b[1] <= {1'b0, a5};
      end
      default: begin
      end
    endcase
  end

  // two-stage multipliers
  always_ff @(posedge mac_clk) begin
    for (int k = 0; k < 2; k++) begin
      low[k] <= operand_a[k] * $signed({1'b0, operand_b[k][8:0]});
      high[k] <= operand_a[k] * $signed(operand_b[k][17:9]);
      product[k] <= (36'(high[k]) <<< 9) + 36'(low[k]);
    end
  end

  // gain terms
  assign scaled3 = {15'd0, power} << shift3;
  assign scaled5 = {15'd0, power} << shift5;

  always_ff @(posedge mac_clk) begin
    if (frame_cycle == 4'd5) begin
      power <= product[0][31:0] + product[1][31:0];
    end
    if (frame_cycle == 4'd6) begin
      whole3 <= scaled3[46:15];
      rest3 <= {scaled3[14], |scaled3[13:0]};
      whole5 <= scaled5[46:15];
      rest5 <= {scaled5[14], |scaled5[13:0]};
    end
    if (frame_cycle == 4'd7) begin
      a3 <= limit(whole3, rest3);
      a5_root <= limit(whole5, rest5);
    end
    if (frame_cycle == 4'd11) begin
      a5 <= limit(32'(product[0][35:15]), {product[0][14], |product[0][13:0]});
      b3_i <= narrow13(product[1]);
    end
    if (frame_cycle == 4'd12) begin
      b3_q <= narrow13(product[0]);
    end
  end

  // term history, new terms at delay 0
  always_ff @(posedge output_clk) begin
    if (clear) begin
      u_i <= '0;
      u_q <= '0;
    end else begin
      for (int order = 0; order < 3; order++) begin
        for (int delay = 3; delay > 0; delay--) begin
          u_i[18*(4*order+delay) +: 18] <= u_i[18*(4*order+delay-1) +: 18];
          u_q[18*(4*order+delay) +: 18] <= u_q[18*(4*order+delay-1) +: 18];
        end
      end
      u_i[0 +: 18] <= {x_i, 2'b00};
      u_q[0 +: 18] <= {x_q, 2'b00};
      u_i[72 +: 18] <= b3_i;
      u_q[72 +: 18] <= b3_q;
      u_i[144 +: 18] <= narrow13(product[0]);
      u_q[144 +: 18] <= narrow13(product[1]);
    end
  end

endmodule
