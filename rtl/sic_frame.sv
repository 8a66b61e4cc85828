module sic_frame #(
  parameter int COPIES       = 1,
  parameter int INDEX_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tx_valid,
  output logic [COPIES-1:0]      frame_run,
  output logic [COPIES-1:0]      frame_start,
  output logic [COPIES-1:0][3:0] frame_cycle,
  output logic [INDEX_COPIES-1:0][7:0] frame_index
);

  // Every unit gets a counter of its own, placed beside it, because one counter
  // fanned out over the die missed the clock. The copies see the same inputs and
  // stay equal; synthesis keeps them apart by the g_replica name.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_replica
    logic       run;
    logic       start;
    logic [3:0] cycle;

    // the first transmit sample leaves the port register in cycle 1 of window 0, so the counter starts at 2
    // and cycle 0 then falls on the first pin cycle of every window.
    // The cycle stays 0 until the counter runs, so tx_valid needs to reach only run and cycle[1].
    // It comes from the west port and spreads to every copy, so it is kept off the other bits.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run   <= 1'b0;
        start <= 1'b0;
        cycle <= 4'd0;
      end else begin
        run   <= run | tx_valid;
        start <= run & (cycle == 4'd15);
        cycle <= run ? cycle + 4'd1 : {2'b00, tx_valid, 1'b0};
      end
    end

    if (copy < INDEX_COPIES) begin : g_index
      logic [7:0] index;

      always_ff @(posedge clk) begin
        if (!rst_n)
          index <= 8'd0;
        else if (run && cycle == 4'd15)
          index <= index + 8'd1;
      end

      assign frame_index[copy] = index;
    end

    assign frame_run[copy]   = run;
    assign frame_start[copy] = start;
    assign frame_cycle[copy] = cycle;
  end

endmodule
