module sic_rxpath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_run,
  input  logic [3:0]  frame_cycle,
  input  logic        cancel_en,
  input  logic [15:0] est_i,
  input  logic [15:0] est_q,
  input  logic        rx_in_valid,
  input  logic [15:0] rx_in_i,
  input  logic [15:0] rx_in_q,
  output logic        rx_out_valid,
  output logic [15:0] rx_out_i,
  output logic [15:0] rx_out_q
);

  logic               estimate_load;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic               middle_valid;
  logic signed [15:0] middle_i;
  logic signed [15:0] middle_q;
  logic               cancel_valid;
  logic signed [15:0] cancel_i;
  logic signed [15:0] cancel_q;

  function automatic logic signed [15:0] subtract(input logic signed [15:0] sample,
                                                  input logic signed [15:0] estimate);
    logic signed [16:0] difference;
    difference = 17'(sample) - 17'(estimate);
    if (difference > 17'sd32767) begin
      return 16'sh7fff;
    end else if (difference < -17'sd32768) begin
      return 16'sh8000;
    end
    return difference[15:0];
  endfunction

  // estimate register, changes at the first cycle of every window
  assign estimate_load = frame_run && frame_cycle == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n || !cancel_en) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (estimate_load) begin
      estimate_i <= est_i;
      estimate_q <= est_q;
    end
  end

  // mid-core register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= rx_in_valid;
    end
    middle_i <= rx_in_i;
    middle_q <= rx_in_q;
  end

  // subtract and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= middle_valid;
    end
    cancel_i <= subtract(middle_i, estimate_i);
    cancel_q <= subtract(middle_q, estimate_q);
  end

  // east output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_out_valid <= 1'b0;
    end else begin
      rx_out_valid <= cancel_valid;
    end
    rx_out_i <= cancel_i;
    rx_out_q <= cancel_q;
  end

endmodule
