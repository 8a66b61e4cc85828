module sic_axi #(
  parameter int LEAK_TAPS = 12
) (
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        output_rst_n,
  input  logic        core_running,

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

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [11:0] read_addr,
  output logic [31:0] req_data,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        commit_pending
);

  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:0] ar_addr;
  logic        read_older;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        done;
  logic        held_off;
  logic        write_ready;
  logic        read_ready;
  logic        issue_write;
  logic        issue_read;

  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        req_next;
  logic        req_write_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        write_busy_next;
  logic        read_busy_next;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign done    = req & ack;

  // a write to a shadowed register waits here while a commit is pending, so it cannot join that commit.
  function automatic logic shadowed(input logic [11:0] address);
    shadowed = (address[11:2] == 10'd8) || (address[11:2] == 10'd9)
            || ((address[11:8] == 4'h1) && ({1'b0, address[7:3]} < 6'(LEAK_TAPS)));
  endfunction

  assign held_off    = commit_pending & shadowed(aw_addr);
  assign write_ready = aw_full & w_full & ~held_off;
  assign read_ready  = ar_full;

  // one request at a time, in order of acceptance, a write first when both came in the same cycle
  assign issue_write = core_running & ~req & ~ack & write_ready & ~(read_ready & read_older);
  assign issue_read  = core_running & ~req & ~ack & read_ready & ~issue_write;

  assign aw_full_next    = (aw_full & ~issue_write) | aw_take;
  assign w_full_next     = (w_full & ~issue_write) | w_take;
  assign ar_full_next    = (ar_full & ~issue_read) | ar_take;
  assign req_next        = (req & ~done) | issue_write | issue_read;
  assign req_write_next  = (issue_write | issue_read) ? issue_write : req_write;
  assign bvalid_next     = (s_axi_bvalid & ~s_axi_bready) | (done & req_write);
  assign rvalid_next     = (s_axi_rvalid & ~s_axi_rready) | (done & ~req_write);
  assign write_busy_next = (req_next & req_write_next) | bvalid_next;
  assign read_busy_next  = (req_next & ~req_write_next) | rvalid_next;

  // accepted transfers
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aw_full    <= 1'b0;
      w_full     <= 1'b0;
      ar_full    <= 1'b0;
      read_older <= 1'b0;
    end else begin
      aw_full    <= aw_full_next;
      w_full     <= w_full_next;
      ar_full    <= ar_full_next;
      read_older <= ar_full_next & (ar_take ? ~(aw_full_next & w_full_next) : read_older);
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take)
      aw_addr <= s_axi_awaddr;
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take)
      ar_addr <= s_axi_araddr;
  end

  // request to the register file
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      req       <= 1'b0;
      req_write <= 1'b0;
    end else begin
      req       <= req_next;
      req_write <= req_write_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (issue_write) begin
      req_addr <= aw_addr;
      req_data <= w_data;
      req_strb <= w_strb;
    end else if (issue_read) begin
      req_addr <= ar_addr;
    end
  end

  // the held read address lets the register file decode a read ahead of its request
  assign read_addr = ar_addr;

  // responses
  always_ff @(posedge aclk) begin
    if (!output_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n)
      s_axi_rdata <= '0;
    else if (done & ~req_write)
      s_axi_rdata <= read_data;
  end

  // ready outputs
  always_ff @(posedge aclk) begin
    if (!output_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= core_running & ~aw_full_next & ~write_busy_next;
      s_axi_wready  <= core_running & ~w_full_next & ~write_busy_next;
      s_axi_arready <= core_running & ~ar_full_next & ~read_busy_next;
    end
  end

endmodule
