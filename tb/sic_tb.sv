`timescale 1ns / 1fs

module sic_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int RX_DEPTH = 16384;
  localparam int AXI_DEPTH = 8192;
  localparam logic [31:0] MAGIC = 32'h51C0_CA5E;
  localparam int MAX_ERRORS = 10;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // record kinds
  localparam logic [7:0] KIND_HEAD = 8'hff;
  localparam logic [7:0] KIND_TX = 8'h01;
  localparam logic [7:0] KIND_OBS = 8'h02;
  localparam logic [7:0] KIND_RX = 8'h03;
  localparam logic [7:0] KIND_RST = 8'h10;
  localparam logic [7:0] KIND_ARST = 8'h11;
  localparam logic [7:0] KIND_SCAN = 8'h12;
  localparam logic [7:0] KIND_WRITE = 8'h20;
  localparam logic [7:0] KIND_READ = 8'h21;
  localparam logic [7:0] KIND_CHECK = 8'h30;
  localparam logic [7:0] KIND_WINDOW = 8'h31;
  localparam logic [7:0] KIND_END = 8'h3f;
  localparam logic [7:0] KIND_BRESP = 8'h80;
  localparam logic [7:0] KIND_RDATA = 8'h81;
  localparam logic [7:0] KIND_RXOUT = 8'h90;
  localparam logic [7:0] KIND_RXDATA = 8'h91;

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

  logic [95:0] stimulus [STIM_DEPTH];
  logic [95:0] expected_rx [RX_DEPTH];
  logic [95:0] expected_axi [AXI_DEPTH];

  string test_name;
  string follow_name;
  string case_folder;
  bit case_done;
  real period_ns;
  int errors;
  int cycle;
  int end_cycle;
  bit checking;

  int stim_count;
  int rx_count;
  int axi_count;
  int stim_index;
  int rx_index;
  int axi_index;
  logic [31:0] rx_data;

  // write master
  logic [95:0] write_queue [$];
  bit write_active;
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  int b_wait;

  // read master
  logic [95:0] read_queue [$];
  bit read_active;
  bit ar_done;
  bit read_figure;
  int ar_wait;
  int r_wait;

  // master outputs, driven between aclk edges
  logic next_awvalid;
  logic next_wvalid;
  logic next_bready;
  logic next_arvalid;
  logic next_rready;

  // figures
  bit window_open;
  int window_samples;
  int window_first;
  int window_last;
  int sample_numerator;
  int sample_denominator;
  int rx_in_cycles [$];
  int latency_min;
  int latency_max;
  int update_cycles;
  bit update_seen;

  function automatic string hex_path(string suffix);
    return {case_folder, test_name, ".", suffix, ".hex"};
  endfunction

  task automatic fail_now(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS)
      fail_now("too many errors");
  endtask

  function automatic int header_count(logic [95:0] record);
    if (record[63:56] !== KIND_HEAD || record[31:0] !== MAGIC)
      return -1;
    return int'(record[55:32]);
  endfunction

  // case files
  task automatic load_cases();
    for (int n = 0; n < STIM_DEPTH; n++)
      stimulus[n] = '1;
    for (int n = 0; n < RX_DEPTH; n++)
      expected_rx[n] = '1;
    for (int n = 0; n < AXI_DEPTH; n++)
      expected_axi[n] = '1;

    $readmemh(hex_path("stim"), stimulus);
    $readmemh(hex_path("rx"), expected_rx);
    $readmemh(hex_path("axi"), expected_axi);

    stim_count = header_count(stimulus[0]);
    rx_count = header_count(expected_rx[0]);
    axi_count = header_count(expected_axi[0]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH - 1)
      fail_now({"cannot read ", hex_path("stim")});
    if (rx_count < 0 || rx_count >= RX_DEPTH - 1)
      fail_now({"cannot read ", hex_path("rx")});
    if (axi_count < 0 || axi_count >= AXI_DEPTH - 1)
      fail_now({"cannot read ", hex_path("axi")});

    // the record after the last must be unwritten, so a truncated file is caught
    if (stimulus[stim_count + 1] !== '1 || expected_rx[rx_count + 1] !== '1 || expected_axi[axi_count + 1] !== '1)
      fail_now("record count in a header does not match its file");
    if (stimulus[stim_count][63:56] !== KIND_END)
      fail_now("stimulus does not end with an end record");
    end_cycle = int'(stimulus[stim_count][95:64]);
  endtask

  // stimulus of one cycle
  task automatic apply_stimulus();
    logic [95:0] record;
    logic [7:0] kind;
    logic [23:0] argument;
    logic [31:0] data;

    tx_valid = 1'b0;
    obs_valid = 1'b0;
    rx_in_valid = 1'b0;

    while (stim_index <= stim_count && int'(stimulus[stim_index][95:64]) <= cycle) begin
      record = stimulus[stim_index];
      kind = record[63:56];
      argument = record[55:32];
      data = record[31:0];
      if (int'(record[95:64]) < cycle)
        fail_now("stimulus out of order");
      stim_index++;

      case (kind)
        KIND_TX: begin
          tx_valid = 1'b1;
          tx_i = data[31:16];
          tx_q = data[15:0];
        end
        KIND_OBS: begin
          obs_valid = 1'b1;
          obs_i = data[31:16];
          obs_q = data[15:0];
        end
        KIND_RX: begin
          rx_in_valid = 1'b1;
          rx_in_i = data[31:16];
          rx_in_q = data[15:0];
          if (window_open)
            rx_in_cycles.push_back(cycle);
        end
        KIND_RST:
          rst_n = argument[0];
        KIND_ARST: begin
          aresetn = argument[0];
          if (!argument[0])
            abort_master();
        end
        KIND_SCAN:
          scan_en = argument[0];
        KIND_WRITE:
          write_queue.push_back(record);
        KIND_READ:
          read_queue.push_back(record);
        KIND_CHECK:
          checking = argument[0];
        KIND_WINDOW:
          set_window(argument[0]);
        KIND_END:
          finish_run();
        default:
          fail_now($sformatf("unknown stimulus kind %02h", kind));
      endcase
    end
  endtask

  task automatic set_window(bit open);
    if (open) begin
      window_open = 1'b1;
      window_samples = 0;
      rx_in_cycles.delete();
      $display("FIGURE power_from_ns %0.3f", $realtime);
    end else begin
      window_open = 1'b0;
      $display("FIGURE power_to_ns %0.3f", $realtime);
      if (window_samples > 1) begin
        sample_numerator += window_last - window_first;
        sample_denominator += window_samples - 1;
      end
    end
  endtask

  // receive output, checked in every cycle
  task automatic check_rx_out();
    logic [95:0] record;
    bit sample;

    record = rx_index < rx_count ? expected_rx[rx_index + 1] : '1;
    if (rx_index < rx_count && int'(record[95:64]) < cycle) begin
      note_error($sformatf("rx_out record %0d for cycle %0d skipped", rx_index, int'(record[95:64])));
      rx_index++;
      return;
    end

    sample = 1'b0;
    if (rx_index < rx_count && int'(record[95:64]) == cycle) begin
      if (record[63:56] != KIND_RXOUT && record[63:56] != KIND_RXDATA)
        fail_now($sformatf("unknown rx_out record kind %02h", record[63:56]));
      sample = record[63:56] == KIND_RXOUT;
      rx_data = record[31:0];
      rx_index++;
    end

    if (rx_out_valid !== sample)
      note_error($sformatf("rx_out_valid is %b, expected %b", rx_out_valid, sample));
    if ({rx_out_i, rx_out_q} !== rx_data)
      note_error($sformatf("rx_out is %04h %04h, expected %04h %04h (valid %b)", rx_out_i, rx_out_q, rx_data[31:16],
                           rx_data[15:0], sample));
    if (rx_out_valid === 1'b1)
      measure_output();
  endtask

  task automatic measure_output();
    int latency;

    if (!window_open)
      return;
    if (window_samples == 0)
      window_first = cycle;
    window_last = cycle;
    window_samples++;

    if (rx_in_cycles.size() > 0) begin
      latency = cycle - rx_in_cycles.pop_front();
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
  endtask

  // axi responses
  function automatic string channel(logic [7:0] kind);
    return kind == KIND_BRESP ? "write" : "read";
  endfunction

  task automatic check_response(logic [7:0] kind, logic [1:0] response, logic [31:0] data);
    logic [95:0] record;

    if (axi_index >= axi_count) begin
      note_error($sformatf("unexpected %s response %0d data %08h", channel(kind), response, data));
      return;
    end

    record = expected_axi[axi_index + 1];
    axi_index++;
    if (int'(record[95:64]) != cycle || record[63:56] !== kind || record[33:32] !== response
        || (kind == KIND_RDATA && record[31:0] !== data))
      note_error($sformatf("%s response %0d data %08h, expected %s in cycle %0d response %0d data %08h",
                           channel(kind), response, data, channel(record[63:56]), int'(record[95:64]), record[33:32],
                           record[31:0]));
  endtask

  task automatic check_missing_response();
    if (axi_index < axi_count && int'(expected_axi[axi_index + 1][95:64]) < cycle) begin
      note_error($sformatf("response expected in cycle %0d never came", int'(expected_axi[axi_index + 1][95:64])));
      axi_index++;
    end
  endtask

  task automatic abort_master();
    write_active = 1'b0;
    read_active = 1'b0;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_bready = 1'b1;
    next_arvalid = 1'b0;
    next_rready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // master step at an aclk edge
  task automatic step_master();
    logic [95:0] record;
    bit b_handshake;
    bit r_handshake;

    if (!aresetn)
      return;

    b_handshake = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_handshake = s_axi_rvalid === 1'b1 && s_axi_rready;

    if (checking) begin
      if (b_handshake)
        check_response(KIND_BRESP, s_axi_bresp, 32'h0);
      if (r_handshake) begin
        check_response(KIND_RDATA, s_axi_rresp, s_axi_rdata);
        if (read_active && read_figure) begin
          update_cycles = int'(s_axi_rdata[8:0]);
          update_seen = 1'b1;
        end
      end
      check_missing_response();
    end

    // write channels
    if (write_active) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (aw_done && w_done && s_axi_bvalid === 1'b1 && b_wait > 0)
        b_wait--;
      if (b_handshake && aw_done && w_done)
        write_active = 1'b0;
    end

    if (!write_active && write_queue.size() > 0 && int'(write_queue[0][95:64]) <= cycle) begin
      record = write_queue.pop_front();
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_wait = int'(record[49:48]);
      w_wait = int'(record[51:50]);
      b_wait = int'(record[53:52]);
      s_axi_awaddr = record[43:32];
      s_axi_wstrb = record[47:44];
      s_axi_wdata = record[31:0];
    end

    next_awvalid = write_active && !aw_done && aw_wait == 0;
    next_wvalid = write_active && !w_done && w_wait == 0;
    next_bready = !write_active || b_wait == 0;

    // read channels
    if (read_active) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1'b1;
      if (ar_wait > 0)
        ar_wait--;
      if (ar_done && s_axi_rvalid === 1'b1 && r_wait > 0)
        r_wait--;
      if (r_handshake && ar_done)
        read_active = 1'b0;
    end

    if (!read_active && read_queue.size() > 0 && int'(read_queue[0][95:64]) <= cycle) begin
      record = read_queue.pop_front();
      read_active = 1'b1;
      ar_done = 1'b0;
      ar_wait = int'(record[49:48]);
      r_wait = int'(record[53:52]);
      read_figure = record[54];
      s_axi_araddr = record[43:32];
    end

    next_arvalid = read_active && !ar_done && ar_wait == 0;
    next_rready = !read_active || r_wait == 0;
  endtask

  task automatic drive_master();
    s_axi_awvalid = next_awvalid;
    s_axi_wvalid = next_wvalid;
    s_axi_bready = next_bready;
    s_axi_arvalid = next_arvalid;
    s_axi_rready = next_rready;
  endtask

  task automatic finish_run();
    if (rx_index != rx_count)
      note_error($sformatf("%0d of %0d rx_out records seen", rx_index, rx_count));
    if (axi_index != axi_count)
      note_error($sformatf("%0d of %0d axi responses seen", axi_index, axi_count));
    if (write_active || read_active || write_queue.size() > 0 || read_queue.size() > 0)
      note_error("axi transfers still open at the end");
    if (window_open)
      set_window(1'b0);

    if (sample_denominator > 0) begin
      if (sample_numerator % sample_denominator == 0)
        $display("FIGURE sample_cycles %0d", sample_numerator / sample_denominator);
      else
        $display("FIGURE sample_cycles %0.3f", real'(sample_numerator) / real'(sample_denominator));
    end
    if (latency_max >= 0) begin
      $display("FIGURE rx_latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        note_error($sformatf("receive latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
    if (update_seen)
      $display("FIGURE update_cycles %0d", update_cycles);

    $display("%s: %0d cycles, %0d rx_out records, %0d axi responses checked", test_name, cycle, rx_index,
             axi_index);
    case_done = 1'b1;
    if (follow_name == "")
      give_verdict();
  endtask

  task automatic give_verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

`include "sic_tb_reset_cycles.svh"
`include "sic_tb_axi_reset.svh"

  // clocks
  function automatic real half_period();
    return (scan_en === 1'b1 ? SHIFT_PERIOD_NS : period_ns) / 2.0;
  endfunction

  // In shift both clocks run from one edge at 100 MHz, as on the tester, and aclk rises
  // again at the end of the first even cycle after it.
  task automatic run_clocks();
    forever begin
      #(half_period());
      clk = 1'b1;
      aclk = scan_en === 1'b1 || cycle % 2 == 0;
      #(half_period());
      clk = 1'b0;
      if (scan_en === 1'b1)
        aclk = 1'b0;
    end
  endtask

  initial begin
    string period_text;

    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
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
    cycle = 0;
    checking = 1'b0;
    stim_index = 1;
    rx_index = 0;
    rx_data = '0;
    axi_index = 0;
    write_active = 1'b0;
    read_active = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    read_figure = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    ar_wait = 0;
    r_wait = 0;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_bready = 1'b1;
    next_arvalid = 1'b0;
    next_rready = 1'b1;
    window_open = 1'b0;
    window_samples = 0;
    window_first = 0;
    window_last = 0;
    sample_numerator = 0;
    sample_denominator = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    update_cycles = 0;
    update_seen = 1'b0;

    // a second test after a comma runs on from the end of the first
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test given");
    follow_name = "";
    for (int n = 0; n < test_name.len(); n++)
      if (test_name[n] == ",") begin
        follow_name = test_name.substr(n + 1, test_name.len() - 1);
        test_name = test_name.substr(0, n - 1);
        break;
      end
    if (follow_name != "" && follow_name != "reset_cycles")
      fail_now({"unknown test ", follow_name});
    case_done = 1'b0;

    // case files of another leakage FIR length
    case_folder = "tests/cases/";
    if ($value$plusargs("cases=%s", case_folder) && case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/")
      case_folder = {case_folder, "/"};

    period_ns = 1.01725;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (period_ns <= 0.0)
      fail_now("bad +period_ns");

    fork
      run_clocks();
    join_none

    // axi_reset runs on from the end of reset_cycles
    if (test_name == "reset_cycles") begin
      run_reset_cycles(0);
      run_axi_reset(cycle);
      give_verdict();
    end else if (test_name == "axi_reset") begin
      run_axi_reset(0);
      give_verdict();
    end else begin
      load_cases();

      // aclk rises at the end of even cycles, so the master samples before those edges and drives after them
      while (!case_done) begin
        if (checking)
          check_rx_out();
        apply_stimulus();
        if (cycle % 2 == 0)
          step_master();
        else
          drive_master();
        @(posedge clk);
        @(negedge clk);
        cycle++;
        if (cycle > end_cycle + 16)
          fail_now("watchdog: end record not reached");
      end

      run_reset_cycles(cycle + 1 - cycle % 2);
      run_axi_reset(cycle);
      give_verdict();
    end
  end

endmodule
