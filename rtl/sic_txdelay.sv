module sic_txdelay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_run,
  input  logic        frame_start,
  input  logic [3:0]  frame_cycle,
  input  logic [7:0]  frame_index,
  input  logic [15:0] entry_i,
  input  logic [15:0] entry_q,
  input  logic [7:0]  delay,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,
  output logic [15:0] xc_i,
  output logic [15:0] xc_q
);

  logic               reset_tail;
  logic               clear;
  logic        entry_zero;
  logic [8:0]  zero_run;
  logic [8:0]  fill;
  logic        quiet;
  logic        unit_on;
  logic        capture_en;
  logic        output_en;
  logic        unit_clk;
  logic        capture_clk;
  logic        output_clk;
  logic        read_ok;
  logic [31:0] read_data;

  assign entry_zero = ~|{entry_i, entry_q};
  assign quiet = zero_run[8];
  assign sram_wdata = {entry_i, entry_q};

  // ring state and quiet gating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_run <= 9'd256;
      fill <= 9'd0;
    end else if (frame_start) begin
      if (!entry_zero) begin
        zero_run <= 9'd0;
      end else if (!quiet) begin
        zero_run <= zero_run + 9'd1;
      end
      if ((!entry_zero || !quiet) && !fill[8]) begin
        fill <= fill + 9'd1;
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
      capture_en <= 1'b1;
      output_en <= 1'b1;
    end else begin
      if (frame_start) begin
        unit_on <= (!entry_zero || !quiet);
      end else if (!frame_run) begin
        unit_on <= 1'b0;
      end
      capture_en <= frame_run && frame_cycle == 4'd3;
      output_en <= frame_run && frame_cycle == 4'd14;
    end
  end

  sic_clkgate u_gate_unit (
    .clk     (clk),
    .en      (unit_on),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  sic_clkgate u_gate_capture (
    .clk     (unit_clk),
    .en      (capture_en),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  sic_clkgate u_gate_output (
    .clk     (unit_clk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // write in cycle 2, read in cycle 3
  always_ff @(posedge unit_clk) begin
    if (clear) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_ok <= 1'b0;
    end else begin
      sram_ce <= frame_cycle == 4'd1 || frame_cycle == 4'd2;
      sram_we <= frame_cycle == 4'd1;
      if (frame_cycle == 4'd2) begin
        read_ok <= fill[8] || {1'b0, delay} < fill;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (frame_cycle == 4'd1) begin
      sram_addr <= frame_index - 8'd1;
    end else if (frame_cycle == 4'd2) begin
      sram_addr <= frame_index - 8'd1 - delay;
    end
  end

  always_ff @(posedge capture_clk) begin
    read_data <= sram_rdata;
  end

  always_ff @(posedge output_clk) begin
    if (clear || !read_ok) begin
      xc_i <= '0;
      xc_q <= '0;
    end else begin
      xc_i <= read_data[31:16];
      xc_q <= read_data[15:0];
    end
  end

endmodule
