`timescale 1ns / 1fs

module sic_reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.01725;
  localparam int RESET_START = 6;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int KNOWN_AFTER = 8;
  localparam int WINDOWS = 48;
  localparam int TIMEOUT_EDGES = 64;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic rx_in_valid;
  logic [15:0] rx_in_i;
  logic [15:0] rx_in_q;
  logic tx_valid;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic obs_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic rx_out_valid;
  logic [15:0] rx_out_i;
  logic [15:0] rx_out_q;

  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rx_in_valid   (rx_in_valid),
    .rx_in_i       (rx_in_i),
    .rx_in_q       (rx_in_q),
    .tx_valid      (tx_valid),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .obs_valid     (obs_valid),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .rx_out_valid  (rx_out_valid),
    .rx_out_i      (rx_out_i),
    .rx_out_q      (rx_out_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycle;
  int errors;
  int last_unknown;
  int reset_low;
  int reset_high;
  bit judging;
  bit [15:0] low_reported;
  bit [15:0] unknown_reported;

  // clocks, aclk rising with the even clk edges
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = -1;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      cycle++;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  task automatic note_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic expect_low(int port, string name, logic value);
    if (value !== 1'b0 && !low_reported[port]) begin
      low_reported[port] = 1'b1;
      note_error($sformatf("%s is %b inside the reset, expected 0", name, value));
    end
  endtask

  task automatic expect_known(int port, string name, logic [31:0] value);
    if ($isunknown(value)) begin
      last_unknown = cycle;
      if (judging && !unknown_reported[port]) begin
        unknown_reported[port] = 1'b1;
        note_error($sformatf("%s is unknown (%b) %0d cycles after the core reset", name, value,
                             cycle - reset_high));
      end
    end
  endtask

  // outputs of cycle n, sampled at its falling edge
  always @(negedge clk) begin
    if (reset_low >= 0 && cycle >= reset_low + 4 && cycle <= reset_high + 7)
      expect_low(0, "rx_out_valid", rx_out_valid);
    if (reset_low >= 0 && cycle >= reset_low + 2 + reset_low % 2 && cycle <= reset_high + 4) begin
      expect_low(3, "s_axi_awready", s_axi_awready);
      expect_low(4, "s_axi_wready", s_axi_wready);
      expect_low(7, "s_axi_arready", s_axi_arready);
    end
    if (reset_low >= 0 && cycle >= reset_low + 4 && cycle <= reset_high + 7) begin
      expect_low(6, "s_axi_bvalid", s_axi_bvalid);
      expect_low(10, "s_axi_rvalid", s_axi_rvalid);
    end

    judging = reset_high >= 0 && cycle >= reset_high + KNOWN_AFTER;
    expect_known(0, "rx_out_valid", 32'(rx_out_valid));
    expect_known(1, "rx_out_i", 32'(rx_out_i));
    expect_known(2, "rx_out_q", 32'(rx_out_q));
    expect_known(3, "s_axi_awready", 32'(s_axi_awready));
    expect_known(4, "s_axi_wready", 32'(s_axi_wready));
    expect_known(5, "s_axi_bresp", 32'(s_axi_bresp));
    expect_known(6, "s_axi_bvalid", 32'(s_axi_bvalid));
    expect_known(7, "s_axi_arready", 32'(s_axi_arready));
    expect_known(8, "s_axi_rdata", s_axi_rdata);
    expect_known(9, "s_axi_rresp", 32'(s_axi_rresp));
    expect_known(10, "s_axi_rvalid", 32'(s_axi_rvalid));
    expect_known(11, "scan_out", 32'(scan_out));
  end

  // falling edge just before the next aclk edge
  task automatic before_aclk_edge();
    @(negedge clk);
    while (aclk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int edges;

    before_aclk_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    while (s_axi_arready !== 1'b1 && edges < TIMEOUT_EDGES) begin
      before_aclk_edge();
      edges++;
    end
    before_aclk_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && edges < TIMEOUT_EDGES) begin
      before_aclk_edge();
      edges++;
    end
    data = s_axi_rdata;
    if (edges >= TIMEOUT_EDGES)
      note_error($sformatf("read of 0x%03h got no response", address));
    else if (s_axi_rresp !== 2'b00)
      note_error($sformatf("read of 0x%03h gave RRESP %b", address, s_axi_rresp));
    before_aclk_edge();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int edges;

    before_aclk_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    edges = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && edges < TIMEOUT_EDGES) begin
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        before_aclk_edge();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (s_axi_awready === 1'b1) begin
        before_aclk_edge();
        s_axi_awvalid = 1'b0;
      end else if (s_axi_wready === 1'b1) begin
        before_aclk_edge();
        s_axi_wvalid = 1'b0;
      end else begin
        before_aclk_edge();
      end
      edges++;
    end
    while (s_axi_bvalid !== 1'b1 && edges < TIMEOUT_EDGES) begin
      before_aclk_edge();
      edges++;
    end
    if (edges >= TIMEOUT_EDGES)
      note_error($sformatf("write of 0x%03h got no response", address));
    else if (s_axi_bresp !== 2'b00)
      note_error($sformatf("write of 0x%03h gave BRESP %b", address, s_axi_bresp));
    before_aclk_edge();
  endtask

  task automatic expect_read(input logic [11:0] address, input string name, input logic [31:0] expected,
                             input logic [31:0] mask = '1);
    logic [31:0] data;

    axi_read(address, data);
    if ($isunknown(data) || (data & mask) !== (expected & mask))
      note_error($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
    else
      $display("read %-13s 0x%08h", name, data);
  endtask

  task automatic show_read(input logic [11:0] address, input string name);
    logic [31:0] data;

    axi_read(address, data);
    if ($isunknown(data))
      note_error($sformatf("%s read 0x%08h with unknown bits", name, data));
    else
      $display("read %-13s 0x%08h", name, data);
  endtask

  // stimulus, defined at every input from time zero
  initial begin
    rst_n = 1'b1;
    aresetn = 1'b1;
    rx_in_valid = 1'b0;
    rx_in_i = '0;
    rx_in_q = '0;
    tx_valid = 1'b0;
    tx_i = '0;
    tx_q = '0;
    obs_valid = 1'b0;
    obs_i = '0;
    obs_q = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    last_unknown = -1;
    reset_low = -1;
    reset_high = -1;
    judging = 1'b0;
    low_reported = '0;
    unknown_reported = '0;

    // both resets at their minimum length, after a few free cycles from the unknown state
    do
      @(negedge clk);
    while (cycle < RESET_START);
    reset_low = cycle;
    reset_high = cycle + CORE_RESET_CYCLES - 1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    $display("rst_n low in cycles %0d to %0d, aresetn low for one aclk cycle", reset_low, reset_high);
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // reset values
    expect_read(12'h000, "ID", 32'h5349_4301);
    expect_read(12'h004, "CTRL", 32'h0000_0000);
    // rls_busy is left out because the initialisation pass may still run
    expect_read(12'h008, "STATUS", 32'h0000_0000, 32'hffff_fff7);
    expect_read(12'h02c, "RLS_LAMBDA", 32'h0000_0008);
    expect_read(12'h030, "RLS_DELTA", 32'h0000_0008);
    expect_read(12'h010, "UPDATE_COUNT", 32'h0000_0000);
    axi_write(12'h004, 32'h0000_0003);
    expect_read(12'h004, "CTRL", 32'h0000_0003);

    // streams over memories that were never initialised
    for (int window = 0; window < WINDOWS; window++) begin
      for (int step = 0; step < 16; step++) begin
        @(negedge clk);
        tx_valid = step == 0;
        obs_valid = step == 5;
        rx_in_valid = step == 9;
        if (step == 0) begin
          tx_i = 16'(window * 1723 + 311);
          tx_q = 16'(window * 2917 - 1200);
        end
        if (step == 5) begin
          obs_i = 16'(window * 1409 + 97);
          obs_q = 16'(window * 3001 - 450);
        end
        if (step == 9) begin
          rx_in_i = 16'(window * 911 - 20000);
          rx_in_q = 16'(window * 577 + 1234);
        end
      end
    end
    @(negedge clk);
    tx_valid = 1'b0;
    obs_valid = 1'b0;
    rx_in_valid = 1'b0;

    expect_read(12'h008, "STATUS", 32'h0000_0020, 32'hffff_ffe7);
    show_read(12'h010, "UPDATE_COUNT");
    show_read(12'h014, "SKIP_COUNT");
    show_read(12'h200, "COEF_I[0]");
    repeat (32)
      @(negedge clk);

    if (last_unknown >= 0)
      $display("last unknown output in cycle %0d, %0d cycles after the core reset", last_unknown,
               last_unknown - reset_high);
    else
      $display("no output unknown in any cycle");
    $display("outputs judged from cycle %0d to %0d", reset_high + KNOWN_AFTER, cycle);
    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
