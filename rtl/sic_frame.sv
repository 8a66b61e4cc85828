module sic_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tx_valid,
  output logic       frame_run,
  output logic       frame_start,
  output logic [3:0] frame_cycle,
  output logic [7:0] frame_index
);

  // the first transmit sample leaves the port register in cycle 1 of window 0, so the counter starts at 2
  // and cycle 0 then falls on the first pin cycle of every window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_run   <= 1'b0;
      frame_start <= 1'b0;
      frame_cycle <= 4'd0;
      frame_index <= 8'd0;
    end else if (!frame_run) begin
      if (tx_valid) begin
        frame_run   <= 1'b1;
        frame_cycle <= 4'd2;
      end
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
      frame_start <= (frame_cycle == 4'd15);
      if (frame_cycle == 4'd15)
        frame_index <= frame_index + 8'd1;
    end
  end

endmodule
