module sic_obsbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [3:0]  frame_cycle,
  input  logic [7:0]  frame_index,
  input  logic        entry_valid,
  input  logic [15:0] entry_i,
  input  logic [15:0] entry_q,
  input  logic        rd_req,
  input  logic [7:0]  rd_window,
  output logic        rd_valid,
  output logic [15:0] rd_i,
  output logic [15:0] rd_q,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  localparam logic [15:0] INVALID = 16'h8000;

  logic               reset_tail;
  logic               clear;
  logic [8:0]  invalid_run;
  logic [8:0]  fill;
  logic        quiet;
  logic        write_window;
  logic [7:0]  age;
  logic        access_pending;
  logic        access_ok;
  logic        access_ok_late;
  logic        capture_en;
  logic        capture_ok;
  logic        capture_clk;
  logic [31:0] read_data;

  assign quiet = invalid_run[8];

  // invalid code, and -32768 moved off it
  always_comb begin
    if (!entry_valid) begin
      sram_wdata = {INVALID, 16'h0000};
    end else if (entry_i == INVALID) begin
      sram_wdata = {INVALID + 16'd1, entry_q};
    end else begin
      sram_wdata = {entry_i, entry_q};
    end
  end

  // ring state and quiet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalid_run <= 9'd256;
      fill <= 9'd0;
      write_window <= 1'b0;
    end else if (frame_start) begin
      write_window <= (entry_valid || !quiet);
      if (entry_valid) begin
        invalid_run <= 9'd0;
      end else if (!quiet) begin
        invalid_run <= invalid_run + 9'd1;
      end
      if ((entry_valid || !quiet) && !fill[8]) begin
        fill <= fill + 9'd1;
      end
    end
  end

  // The gate enables are still open for the first edge after reset, so gated flops clear on it too.
  always_ff @(posedge clk) begin
    reset_tail <= !rst_n;
  end

  assign clear = !rst_n || reset_tail;

  // ring write in cycle 2, reads on request
  // A request in cycle 1 would meet the write in the macro, so rd_req is only taken in cycles 2 to 15.
  assign age = frame_index - 8'd1 - rd_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      access_pending <= 1'b0;
      capture_en <= 1'b1;
    end else begin
      sram_ce <= (write_window && frame_cycle == 4'd1) || (rd_req && frame_cycle != 4'd1);
      sram_we <= write_window && frame_cycle == 4'd1;
      access_pending <= rd_req && frame_cycle != 4'd1;
      capture_en <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (write_window && frame_cycle == 4'd1) begin
      sram_addr <= frame_index - 8'd1;
    end else begin
      sram_addr <= rd_window;
    end
    access_ok <= fill[8] || {1'b0, age} < fill;
    access_ok_late <= access_ok;
  end

  sic_clkgate u_gate_capture (
    .clk     (clk),
    .en      (capture_en),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (clear) begin
      capture_ok <= 1'b0;
    end else begin
      capture_ok <= access_ok_late;
    end
    read_data <= sram_rdata;
  end

  assign rd_i = read_data[31:16];
  assign rd_q = read_data[15:0];
  assign rd_valid = capture_ok && rd_i != INVALID;

endmodule
