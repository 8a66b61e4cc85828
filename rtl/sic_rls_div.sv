module sic_rls_div (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               kill,
  input  logic               start,
  input  logic               normalise,
  input  logic [23:0]        dividend,
  input  logic [23:0]        mant,
  input  logic signed [11:0] expo,
  output logic [18:0]        quot_mant,
  output logic signed [11:0] quot_expo
);

  logic               busy;
  logic               normalise_held;
  logic [23:0]        divisor;
  logic [25:0]        remainder;
  logic [17:0]        quotient;
  logic [4:0]         count;
  logic signed [11:0] base_expo;
  logic signed [11:0] base_expo_up;
  logic               rounding;
  logic               start_held;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      busy <= 1'b0;
      rounding <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      rounding <= 1'b0;
    end else if (busy && count == 5'd17) begin
      busy <= 1'b0;
      rounding <= 1'b1;
    end else begin
      rounding <= 1'b0;
    end
  end

  // one quotient bit a cycle, from 2^17 down to 2^0
  always_ff @(posedge clk) begin
    if (start) begin
      normalise_held <= normalise;
      divisor <= mant;
      remainder <= 26'(dividend);
      quotient <= '0;
      count <= '0;
    end else if (busy) begin
      if (remainder >= 26'(divisor)) begin
        remainder <= (remainder - 26'(divisor)) << 1;
        quotient <= {quotient[16:0], 1'b1};
      end else begin
        remainder <= remainder << 1;
        quotient <= {quotient[16:0], 1'b0};
      end
      count <= count + 5'd1;
    end
  end

  // the exponent is taken one cycle after the start
  always_ff @(posedge clk) begin
    start_held <= start;
    if (start_held) begin
      base_expo <= 12'(-12'sd40 - expo);
      base_expo_up <= 12'(-12'sd39 - expo);
    end
  end

  // round half to even on the doubled remainder
  logic        round_up;
  logic [18:0] rounded;

  assign round_up = remainder > 26'(divisor) || (remainder == 26'(divisor) && quotient[0]);
  assign rounded = 19'(quotient) + 19'(round_up);

  // a quotient that is not normalised keeps its carry and leaves the exponent alone
  always_ff @(posedge clk) begin
    if (rounding) begin
      if (!normalise_held) begin
        quot_mant <= rounded;
      end else if (rounded[17]) begin
        quot_mant <= 19'd65536;
        quot_expo <= base_expo_up;
      end else begin
        quot_mant <= 19'(rounded[16:0]);
        quot_expo <= base_expo;
      end
    end
  end

endmodule
