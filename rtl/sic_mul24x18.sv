module sic_mul24x18 (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic signed [17:0] b,
  output logic signed [41:0] p
);

  logic signed [33:0] low_part;
  logic signed [32:0] high_part;

  // partial products
  always_ff @(posedge clk) begin
    low_part  <= a * $signed({1'b0, b[8:0]});
    high_part <= a * $signed(b[17:9]);
  end

  // sum
  always_ff @(posedge clk) begin
    p <= 42'(low_part) + (42'(high_part) <<< 9);
  end

endmodule
