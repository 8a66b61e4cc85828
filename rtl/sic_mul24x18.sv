module sic_mul24x18 (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic signed [17:0] b,
  output logic [42:0]        sum,
  output logic [42:0]        carry
);

  // radix-4 booth partial products
  // each row has its sign bit inverted, and the last row carries the bits that complete
  // the negations together with one constant that restores every sign extension
  logic [42:0] rows [10];
  logic [18:0] b_ext;

  assign b_ext = {b, 1'b0};

  always_comb begin
    rows[9] = 43'h6aaab000000;
    for (int k = 0; k < 9; k++) begin
      logic        one;
      logic        two;
      logic        neg;
      logic [24:0] magnitude;
      one = b_ext[2*k+1] ^ b_ext[2*k];
      two = (b_ext[2*k+2] & !b_ext[2*k+1] & !b_ext[2*k]) | (!b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
      neg = b_ext[2*k+2];
      magnitude = (one ? 25'(a) : 25'd0) | (two ? {a, 1'b0} : 25'd0);
      magnitude = neg ? ~magnitude : magnitude;
      rows[k] = 43'({!magnitude[24], magnitude[23:0]}) << (2 * k);
      rows[9][2*k] = neg;
    end
  end

  // carry-save reduction, ten rows to two
  function automatic logic [85:0] compress(input logic [42:0] x, input logic [42:0] y, input logic [42:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  logic [85:0] level1 [3];
  logic [85:0] level2 [2];
  logic [85:0] level3;
  logic [85:0] level4;
  logic [85:0] level5;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      level1[n] = compress(rows[3*n], rows[3*n+1], rows[3*n+2]);
    end
    level2[0] = compress(level1[0][42:0], level1[0][85:43], level1[1][42:0]);
    level2[1] = compress(level1[1][85:43], level1[2][42:0], level1[2][85:43]);
    level3 = compress(level2[0][42:0], level2[0][85:43], level2[1][42:0]);
    level4 = compress(level3[42:0], level3[85:43], level2[1][85:43]);
    level5 = compress(level4[42:0], level4[85:43], rows[9]);
  end

  // sum + carry is a * b modulo 2^43, and the user adds the pair
  always_ff @(posedge clk) begin
    sum <= level5[42:0];
    carry <= level5[85:43];
  end

endmodule
