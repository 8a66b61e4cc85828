module sic_reset #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aclk,
  input  logic             aresetn,
  output logic [UNITS-1:0] unit_rst_n,
  output logic             core_running,
  output logic             axi_rst_n,
  output logic             axi_output_rst_n
);

  logic             port_rst_n;
  logic             front_stage_rst_n;
  logic             front_unit_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // one replica per unit
  // Each replica is a register of its own, so that synthesis can be told to keep it; a vector of equal bits
  // would be narrowed to one flop driving every unit.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_replica
    logic stage_rst_n;
    logic replica_rst_n;

    always_ff @(posedge clk) begin
      stage_rst_n   <= port_rst_n;
      replica_rst_n <= stage_rst_n;
    end

    assign unit_rst_n[unit] = replica_rst_n;
  end

  // the front end samples every stage, so that its ready outputs are low in any aclk cycle in which a unit
  // is in reset, and a request it passes on always completes before the next reset reaches the units.
  always_ff @(posedge clk) begin
    front_stage_rst_n <= port_rst_n;
    front_unit_rst_n  <= front_stage_rst_n;
  end

  assign core_running = port_rst_n & front_stage_rst_n & front_unit_rst_n;

  always_ff @(posedge aclk) begin
    axi_rst_n <= aresetn;
  end

  // The AXI valid and ready registers also clear on the pin itself, so that they are low from the first
  // aclk edge that samples aresetn low, one edge before the rest of the front end.
  assign axi_output_rst_n = aresetn & axi_rst_n;

endmodule
