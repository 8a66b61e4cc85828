module sic_inport (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rx_in_valid,
  input  logic signed [15:0] rx_in_i,
  input  logic signed [15:0] rx_in_q,
  input  logic              tx_valid,
  input  logic signed [15:0] tx_i,
  input  logic signed [15:0] tx_q,
  input  logic              obs_valid,
  input  logic signed [15:0] obs_i,
  input  logic signed [15:0] obs_q,

  input  logic              frame_run,
  input  logic [3:0]        frame_cycle,

  output logic              rx_valid,
  output logic signed [15:0] rx_i,
  output logic signed [15:0] rx_q,
  output logic              tx_seen,
  output logic signed [15:0] tx_entry_i,
  output logic signed [15:0] tx_entry_q,
  output logic              obs_entry_valid,
  output logic signed [15:0] obs_entry_i,
  output logic signed [15:0] obs_entry_q,
  output logic              tx_overrun,
  output logic              obs_overrun,
  output logic              tx_misaligned
);

  logic               tx_valid_port;
  logic signed [15:0] tx_i_port;
  logic signed [15:0] tx_q_port;
  logic               obs_valid_port;
  logic signed [15:0] obs_i_port;
  logic signed [15:0] obs_q_port;

  logic               take;
  logic               obs_accept;
  logic signed [15:0] obs_i_entered;

  logic               tx_held;
  logic signed [15:0] tx_hold_i;
  logic signed [15:0] tx_hold_q;
  logic               obs_held;
  logic signed [15:0] obs_hold_i;
  logic signed [15:0] obs_hold_q;

  logic               tx_hold_clk;
  logic               obs_hold_clk;
  logic               entry_open;
  logic               entry_take;
  logic signed [15:0] tx_next_i;
  logic signed [15:0] tx_next_q;
  logic signed [15:0] tx_stored_i;
  logic signed [15:0] tx_stored_q;
  logic               obs_next_valid;
  logic signed [15:0] obs_next_i;
  logic signed [15:0] obs_next_q;
  logic               obs_stored_valid;
  logic signed [15:0] obs_stored_i;
  logic signed [15:0] obs_stored_q;
  logic               entry_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid       <= 1'b0;
      tx_valid_port  <= 1'b0;
      obs_valid_port <= 1'b0;
    end else begin
      rx_valid       <= rx_in_valid;
      tx_valid_port  <= tx_valid;
      obs_valid_port <= obs_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_i       <= rx_in_i;
    rx_q       <= rx_in_q;
    tx_i_port  <= tx_i;
    tx_q_port  <= tx_q;
    obs_i_port <= obs_i;
    obs_q_port <= obs_q;
  end

  assign tx_seen = tx_valid_port;

  // the last pin cycle of a window reaches the port register in cycle 0 of the next one, which is where the
  // entry is taken.
  assign take = frame_run & (frame_cycle == 4'd0);

  // observation samples before the first transmit sample are dropped
  assign obs_accept = obs_valid_port & (frame_run | tx_valid_port);

  // -32768 marks an invalid word in the observation ring
  assign obs_i_entered = (obs_i_port == 16'sh8000) ? 16'sh8001 : obs_i_port;

  // holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_held  <= 1'b0;
      obs_held <= 1'b0;
    end else begin
      tx_held  <= ~take & (tx_held | tx_valid_port);
      obs_held <= ~take & (obs_held | obs_accept);
    end
  end

  sic_clkgate u_tx_hold_gate (
    .clk     (clk),
    .en      (tx_valid_port),
    .test_en (scan_en),
    .gclk    (tx_hold_clk)
  );

  sic_clkgate u_obs_hold_gate (
    .clk     (clk),
    .en      (obs_valid_port),
    .test_en (scan_en),
    .gclk    (obs_hold_clk)
  );

  always_ff @(posedge tx_hold_clk) begin
    tx_hold_i <= tx_i_port;
    tx_hold_q <= tx_q_port;
  end

  always_ff @(posedge obs_hold_clk) begin
    obs_hold_i <= obs_i_entered;
    obs_hold_q <= obs_q_port;
  end

  // window entries
  always_comb begin
    if (tx_valid_port) begin
      tx_next_i = tx_i_port;
      tx_next_q = tx_q_port;
    end else if (tx_held) begin
      tx_next_i = tx_hold_i;
      tx_next_q = tx_hold_q;
    end else begin
      tx_next_i = '0;
      tx_next_q = '0;
    end
  end

  always_comb begin
    if (obs_accept) begin
      obs_next_valid = 1'b1;
      obs_next_i     = obs_i_entered;
      obs_next_q     = obs_q_port;
    end else if (obs_held) begin
      obs_next_valid = 1'b1;
      obs_next_i     = obs_hold_i;
      obs_next_q     = obs_hold_q;
    end else begin
      obs_next_valid = 1'b0;
      obs_next_i     = '0;
      obs_next_q     = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_open <= 1'b1;
      entry_take <= 1'b0;
    end else begin
      entry_open <= frame_run & (frame_cycle == 4'd15);
      entry_take <= frame_run & (frame_cycle == 4'd15);
    end
  end

  sic_clkgate u_entry_gate (
    .clk     (clk),
    .en      (entry_open),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      tx_stored_i      <= '0;
      tx_stored_q      <= '0;
      obs_stored_valid <= 1'b0;
      obs_stored_i     <= '0;
      obs_stored_q     <= '0;
    end else begin
      tx_stored_i      <= tx_next_i;
      tx_stored_q      <= tx_next_q;
      obs_stored_valid <= obs_next_valid;
      obs_stored_i     <= obs_next_i;
      obs_stored_q     <= obs_next_q;
    end
  end

  // entry f shows from cycle 0 of window f + 1, passed around its register in that cycle
  assign tx_entry_i      = entry_take ? tx_next_i : tx_stored_i;
  assign tx_entry_q      = entry_take ? tx_next_q : tx_stored_q;
  assign obs_entry_valid = entry_take ? obs_next_valid : obs_stored_valid;
  assign obs_entry_i     = entry_take ? obs_next_i : obs_stored_i;
  assign obs_entry_q     = entry_take ? obs_next_q : obs_stored_q;

  // flags
  assign tx_overrun    = tx_valid_port & tx_held;
  assign obs_overrun   = obs_accept & obs_held;
  assign tx_misaligned = tx_valid_port & frame_run & (frame_cycle != 4'd1);

endmodule
