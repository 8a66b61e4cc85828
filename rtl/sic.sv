// The leakage FIR's length: 12 to 32 taps. The default can be set for a whole
// build with the define SIC_LEAK_TAPS, as the benches of other lengths do.
`ifndef SIC_LEAK_TAPS
`define SIC_LEAK_TAPS 12
`endif

module sic #(
  parameter int LEAK_TAPS = `SIC_LEAK_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        rx_in_valid,
  input  logic [15:0] rx_in_i,
  input  logic [15:0] rx_in_q,
  input  logic        tx_valid,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  output logic        rx_out_valid,
  output logic [15:0] rx_out_i,
  output logic [15:0] rx_out_q,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int RESET_INPORT    = 0;
  localparam int RESET_FRAME     = 1;
  localparam int RESET_REGS      = 2;
  localparam int RESET_TXDELAY   = 3;
  localparam int RESET_FRACDELAY = 4;
  localparam int RESET_BASIS     = 5;
  localparam int RESET_PAMODEL   = 6;
  localparam int RESET_LEAKFIR   = 7;
  localparam int RESET_RXPATH    = 8;
  localparam int RESET_OBSBUF    = 9;
  localparam int RESET_RLS       = 10;
  localparam int RESET_UNITS     = 11;

  // The specification accepts a leakage FIR of 12 to 32 taps; any other length stops elaboration.
  if (LEAK_TAPS < 12 || LEAK_TAPS > 32) begin : g_leak_taps_out_of_range
    $fatal(1, "LEAK_TAPS = %0d: the leakage FIR takes 12 to 32 taps", LEAK_TAPS);
  end

  // frame counter copies; the three users of the window index come first
  localparam int FRAME_RLS       = 0;
  localparam int FRAME_OBSBUF    = 1;
  localparam int FRAME_TXDELAY   = 2;
  localparam int FRAME_INPORT    = 3;
  localparam int FRAME_REGS      = 4;
  localparam int FRAME_FRACDELAY = 5;
  localparam int FRAME_BASIS     = 6;
  localparam int FRAME_PAMODEL   = 7;
  localparam int FRAME_LEAKFIR   = 8;
  localparam int FRAME_RXPATH    = 9;
  localparam int FRAME_COPIES    = 10;

  logic [RESET_UNITS-1:0] unit_rst_n;
  logic                   core_running;
  logic                   axi_rst_n;
  logic                   axi_output_rst_n;

  logic [FRAME_COPIES-1:0]      frame_run;
  logic [FRAME_COPIES-1:0]      frame_start;
  logic [FRAME_COPIES-1:0][3:0] frame_cycle;
  logic [2:0][7:0]              frame_index;

  logic                   rx_valid;
  logic [15:0]            rx_i;
  logic [15:0]            rx_q;
  logic                   tx_seen;
  logic [15:0]            tx_entry_i;
  logic [15:0]            tx_entry_q;
  logic                   obs_entry_valid;
  logic [15:0]            obs_entry_i;
  logic [15:0]            obs_entry_q;
  logic                   tx_overrun;
  logic                   obs_overrun;
  logic                   tx_misaligned;

  logic                   req;
  logic                   req_write;
  logic [11:0]            req_addr;
  logic [11:0]            read_addr;
  logic [31:0]            req_data;
  logic [3:0]             req_strb;
  logic                   ack;
  logic [31:0]            read_data;
  logic                   commit_pending;

  logic                   cancel_en;
  logic                   adapt_en;
  logic                   restart;
  logic [7:0]             delay;
  logic [2:0]             phase;
  logic [3:0]             g3;
  logic [3:0]             g5;
  logic [LEAK_TAPS*18-1:0] taps_i;
  logic [LEAK_TAPS*18-1:0] taps_q;
  logic [7:0]             obs_delay;
  logic [3:0]             lambda_s;
  logic [5:0]             delta_exp;
  logic [15:0]            thresh;

  logic [15:0]            xc_i;
  logic [15:0]            xc_q;
  logic [15:0]            y_i;
  logic [15:0]            y_q;
  logic [215:0]           u_i;
  logic [215:0]           u_q;
  logic [17:0]            pa_i;
  logic [17:0]            pa_q;
  logic [215:0]           coef_i;
  logic [215:0]           coef_q;
  logic [15:0]            est_i;
  logic [15:0]            est_q;

  logic [215:0]           w_next_i;
  logic [215:0]           w_next_q;
  logic                   w_load;
  logic                   rls_busy;
  logic                   rls_reload;
  logic                   rls_update_done;
  logic                   rls_update_skip;
  logic [8:0]             rls_update_cycles;
  logic                   obs_rd_req;
  logic [7:0]             obs_rd_window;
  logic                   obs_rd_valid;
  logic [15:0]            obs_rd_i;
  logic [15:0]            obs_rd_q;

  logic                   txd_ce;
  logic                   txd_we;
  logic [7:0]             txd_addr;
  logic [31:0]            txd_wdata;
  logic [31:0]            txd_rdata;
  logic                   obs_ce;
  logic                   obs_we;
  logic [7:0]             obs_addr;
  logic [31:0]            obs_wdata;
  logic [31:0]            obs_rdata;
  logic                   cov0_ren;
  logic [6:0]             cov0_raddr;
  logic [63:0]            cov0_rdata;
  logic                   cov0_wen;
  logic [6:0]             cov0_waddr;
  logic [63:0]            cov0_wdata;
  logic                   cov1_ren;
  logic [6:0]             cov1_raddr;
  logic [63:0]            cov1_rdata;
  logic                   cov1_wen;
  logic [6:0]             cov1_waddr;
  logic [63:0]            cov1_wdata;

  assign scan_out = '0;

  // resets and frame
  sic_reset #(
    .UNITS (RESET_UNITS)
  ) u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .unit_rst_n       (unit_rst_n),
    .core_running     (core_running),
    .axi_rst_n        (axi_rst_n),
    .axi_output_rst_n (axi_output_rst_n)
  );

  sic_frame #(
    .COPIES       (FRAME_COPIES),
    .INDEX_COPIES (3)
  ) u_frame (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_FRAME]),
    .tx_valid    (tx_seen),
    .frame_run   (frame_run),
    .frame_start (frame_start),
    .frame_cycle (frame_cycle),
    .frame_index (frame_index)
  );

  // west port registers
  sic_inport u_inport (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_INPORT]),
    .scan_en         (scan_en),
    .rx_in_valid     (rx_in_valid),
    .rx_in_i         (rx_in_i),
    .rx_in_q         (rx_in_q),
    .tx_valid        (tx_valid),
    .tx_i            (tx_i),
    .tx_q            (tx_q),
    .obs_valid       (obs_valid),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .frame_run       (frame_run[FRAME_INPORT]),
    .frame_cycle     (frame_cycle[FRAME_INPORT]),
    .rx_valid        (rx_valid),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .tx_seen         (tx_seen),
    .tx_entry_i      (tx_entry_i),
    .tx_entry_q      (tx_entry_q),
    .obs_entry_valid (obs_entry_valid),
    .obs_entry_i     (obs_entry_i),
    .obs_entry_q     (obs_entry_q),
    .tx_overrun      (tx_overrun),
    .obs_overrun     (obs_overrun),
    .tx_misaligned   (tx_misaligned)
  );

  // registers
  sic_axi #(
    .LEAK_TAPS (LEAK_TAPS)
  ) u_axi (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .output_rst_n   (axi_output_rst_n),
    .core_running   (core_running),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .read_addr      (read_addr),
    .req_data       (req_data),
    .req_strb       (req_strb),
    .ack            (ack),
    .read_data      (read_data),
    .commit_pending (commit_pending)
  );

  sic_regs #(
    .LEAK_TAPS (LEAK_TAPS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (unit_rst_n[RESET_REGS]),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .read_addr         (read_addr),
    .req_data          (req_data),
    .req_strb          (req_strb),
    .ack               (ack),
    .read_data         (read_data),
    .frame_run         (frame_run[FRAME_REGS]),
    .frame_cycle       (frame_cycle[FRAME_REGS]),
    .tx_overrun        (tx_overrun),
    .obs_overrun       (obs_overrun),
    .tx_misaligned     (tx_misaligned),
    .rls_busy          (rls_busy),
    .rls_reload        (rls_reload),
    .rls_update_done   (rls_update_done),
    .rls_update_skip   (rls_update_skip),
    .rls_update_cycles (rls_update_cycles),
    .coef_i            (coef_i),
    .coef_q            (coef_q),
    .commit_pending    (commit_pending),
    .cancel_en         (cancel_en),
    .adapt_en          (adapt_en),
    .restart           (restart),
    .delay             (delay),
    .phase             (phase),
    .g3                (g3),
    .g5                (g5),
    .taps_i            (taps_i),
    .taps_q            (taps_q),
    .obs_delay         (obs_delay),
    .lambda_s          (lambda_s),
    .delta_exp         (delta_exp),
    .thresh            (thresh)
  );

  // transmit chain
  sic_txdelay u_txdelay (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_TXDELAY]),
    .scan_en     (scan_en),
    .frame_run   (frame_run[FRAME_TXDELAY]),
    .frame_start (frame_start[FRAME_TXDELAY]),
    .frame_cycle (frame_cycle[FRAME_TXDELAY]),
    .frame_index (frame_index[FRAME_TXDELAY]),
    .entry_i     (tx_entry_i),
    .entry_q     (tx_entry_q),
    .delay       (delay),
    .sram_ce     (txd_ce),
    .sram_we     (txd_we),
    .sram_addr   (txd_addr),
    .sram_wdata  (txd_wdata),
    .sram_rdata  (txd_rdata),
    .xc_i        (xc_i),
    .xc_q        (xc_q)
  );

  sic_sram_256x32 u_txd (
    .clk     (clk),
    .ce_in   (txd_ce),
    .we_in   (txd_we),
    .addr_in (txd_addr),
    .wd_in   (txd_wdata),
    .rd_out  (txd_rdata)
  );

  sic_fracdelay u_fracdelay (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_FRACDELAY]),
    .scan_en     (scan_en),
    .frame_run   (frame_run[FRAME_FRACDELAY]),
    .frame_start (frame_start[FRAME_FRACDELAY]),
    .frame_cycle (frame_cycle[FRAME_FRACDELAY]),
    .xc_i        (xc_i),
    .xc_q        (xc_q),
    .phase       (phase),
    .y_i         (y_i),
    .y_q         (y_q)
  );

  sic_basis u_basis (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_BASIS]),
    .scan_en     (scan_en),
    .frame_run   (frame_run[FRAME_BASIS]),
    .frame_start (frame_start[FRAME_BASIS]),
    .frame_cycle (frame_cycle[FRAME_BASIS]),
    .y_i         (y_i),
    .y_q         (y_q),
    .g3          (g3),
    .g5          (g5),
    .u_i         (u_i),
    .u_q         (u_q)
  );

  sic_pamodel u_pamodel (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_PAMODEL]),
    .scan_en     (scan_en),
    .frame_run   (frame_run[FRAME_PAMODEL]),
    .frame_start (frame_start[FRAME_PAMODEL]),
    .frame_cycle (frame_cycle[FRAME_PAMODEL]),
    .u_i         (u_i),
    .u_q         (u_q),
    .w_next_i    (w_next_i),
    .w_next_q    (w_next_q),
    .w_load      (w_load),
    .pa_i        (pa_i),
    .pa_q        (pa_q),
    .coef_i      (coef_i),
    .coef_q      (coef_q)
  );

  sic_leakfir #(
    .LEAK_TAPS (LEAK_TAPS)
  ) u_leakfir (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_LEAKFIR]),
    .scan_en     (scan_en),
    .frame_run   (frame_run[FRAME_LEAKFIR]),
    .frame_start (frame_start[FRAME_LEAKFIR]),
    .frame_cycle (frame_cycle[FRAME_LEAKFIR]),
    .pa_i        (pa_i),
    .pa_q        (pa_q),
    .tap_i       (taps_i),
    .tap_q       (taps_q),
    .est_i       (est_i),
    .est_q       (est_q)
  );

  // receive path, east output registers inside
  sic_rxpath u_rxpath (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_RXPATH]),
    .frame_run    (frame_run[FRAME_RXPATH]),
    .frame_cycle  (frame_cycle[FRAME_RXPATH]),
    .cancel_en    (cancel_en),
    .est_i        (est_i),
    .est_q        (est_q),
    .rx_in_valid  (rx_valid),
    .rx_in_i      (rx_i),
    .rx_in_q      (rx_q),
    .rx_out_valid (rx_out_valid),
    .rx_out_i     (rx_out_i),
    .rx_out_q     (rx_out_q)
  );

  // observation ring
  sic_obsbuf u_obsbuf (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_OBSBUF]),
    .scan_en     (scan_en),
    .frame_start (frame_start[FRAME_OBSBUF]),
    .frame_cycle (frame_cycle[FRAME_OBSBUF]),
    .frame_index (frame_index[FRAME_OBSBUF]),
    .entry_valid (obs_entry_valid),
    .entry_i     (obs_entry_i),
    .entry_q     (obs_entry_q),
    .rd_req      (obs_rd_req),
    .rd_window   (obs_rd_window),
    .rd_valid    (obs_rd_valid),
    .rd_i        (obs_rd_i),
    .rd_q        (obs_rd_q),
    .sram_ce     (obs_ce),
    .sram_we     (obs_we),
    .sram_addr   (obs_addr),
    .sram_wdata  (obs_wdata),
    .sram_rdata  (obs_rdata)
  );

  sic_sram_256x32 u_obs (
    .clk     (clk),
    .ce_in   (obs_ce),
    .we_in   (obs_we),
    .addr_in (obs_addr),
    .wd_in   (obs_wdata),
    .rd_out  (obs_rdata)
  );

  // rls engine and covariance banks
  sic_rls u_rls (
    .clk               (clk),
    .rst_n             (unit_rst_n[RESET_RLS]),
    .scan_en           (scan_en),
    .frame_run         (frame_run[FRAME_RLS]),
    .frame_start       (frame_start[FRAME_RLS]),
    .frame_cycle       (frame_cycle[FRAME_RLS]),
    .frame_index       (frame_index[FRAME_RLS]),
    .u_i               (u_i),
    .u_q               (u_q),
    .adapt_en          (adapt_en),
    .restart           (restart),
    .s                 (lambda_s),
    .delta_exp         (delta_exp),
    .thresh            (thresh),
    .obs_delay         (obs_delay),
    .rd_req            (obs_rd_req),
    .rd_window         (obs_rd_window),
    .rd_valid          (obs_rd_valid),
    .rd_i              (obs_rd_i),
    .rd_q              (obs_rd_q),
    .cov0_ren          (cov0_ren),
    .cov0_raddr        (cov0_raddr),
    .cov0_rdata        (cov0_rdata),
    .cov0_wen          (cov0_wen),
    .cov0_waddr        (cov0_waddr),
    .cov0_wdata        (cov0_wdata),
    .cov1_ren          (cov1_ren),
    .cov1_raddr        (cov1_raddr),
    .cov1_rdata        (cov1_rdata),
    .cov1_wen          (cov1_wen),
    .cov1_waddr        (cov1_waddr),
    .cov1_wdata        (cov1_wdata),
    .w_next_i          (w_next_i),
    .w_next_q          (w_next_q),
    .w_load            (w_load),
    .busy              (rls_busy),
    .reload            (rls_reload),
    .update_done       (rls_update_done),
    .update_skip       (rls_update_skip),
    .update_cycles_max (rls_update_cycles)
  );

  sic_rf_128x64 u_cov0 (
    .clk   (clk),
    .ren   (cov0_ren),
    .raddr (cov0_raddr),
    .rdata (cov0_rdata),
    .wen   (cov0_wen),
    .waddr (cov0_waddr),
    .wdata (cov0_wdata)
  );

  sic_rf_128x64 u_cov1 (
    .clk   (clk),
    .ren   (cov1_ren),
    .raddr (cov1_raddr),
    .rdata (cov1_rdata),
    .wen   (cov1_wen),
    .waddr (cov1_waddr),
    .wdata (cov1_wdata)
  );

endmodule
