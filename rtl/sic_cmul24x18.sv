module sic_cmul24x18 (
  input  logic               clk,
  input  logic signed [23:0] y_re,
  input  logic signed [23:0] y_im,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  output logic signed [42:0] sum_re,
  output logic signed [42:0] sum_im
);

  // complex sum from the carry-save halves, where the two free carry bits add the
  // ones that complete the negation of ii
  function automatic logic [85:0] compress(input logic [42:0] x, input logic [42:0] y, input logic [42:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  logic [42:0] rr_sum;
  logic [42:0] rr_carry;
  logic [42:0] ii_sum;
  logic [42:0] ii_carry;
  logic [42:0] ri_sum;
  logic [42:0] ri_carry;
  logic [42:0] ir_sum;
  logic [42:0] ir_carry;

  sic_mul24x18 u_mul_rr (.clk(clk), .a(y_re), .b(x_re), .sum(rr_sum), .carry(rr_carry));
  sic_mul24x18 u_mul_ii (.clk(clk), .a(y_im), .b(x_im), .sum(ii_sum), .carry(ii_carry));
  sic_mul24x18 u_mul_ri (.clk(clk), .a(y_im), .b(x_re), .sum(ri_sum), .carry(ri_carry));
  sic_mul24x18 u_mul_ir (.clk(clk), .a(y_re), .b(x_im), .sum(ir_sum), .carry(ir_carry));

  logic [85:0] re_first;
  logic [85:0] re_second;
  logic [85:0] im_first;
  logic [85:0] im_second;

  assign re_first = compress(rr_sum, rr_carry, ~ii_sum);
  assign re_second = compress(re_first[42:0], re_first[85:43] | 43'd1, ~ii_carry);
  assign im_first = compress(ri_sum, ri_carry, ir_sum);
  assign im_second = compress(im_first[42:0], im_first[85:43], ir_carry);

  always_ff @(posedge clk) begin
    sum_re <= re_second[42:0] + (re_second[85:43] | 43'd1);
    sum_im <= im_second[42:0] + im_second[85:43];
  end

endmodule
