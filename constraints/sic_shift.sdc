source /opt/signoff/sdc.tcl

# clocks
# both clocks shift at 100 MHz from the same source and edge
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# mode
# scan_en is held high for the whole shift, so every scan flop takes SI and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the memories have only a typical view and take twice the derate
set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk, every edge
# chains 0 to 14 shift on clk and chain 15 on aclk
set core [at_mean_arrival clk]
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_in_core [get_ports scan_in\[$chain\]]
  lappend scan_out_core [get_ports scan_out\[$chain\]]
}
set core_in [get_ports {rst_n scan_en rx_in_valid rx_in_i[*] rx_in_q[*] tx_valid tx_i[*] tx_q[*]
  obs_valid obs_i[*] obs_q[*]}]
set core_out [get_ports {rx_out_valid rx_out_i[*] rx_out_q[*]}]
set_input_delay {*}$core -max 3000 [concat $core_in $scan_in_core]
set_input_delay {*}$core -min 0 [concat $core_in $scan_in_core]
set_output_delay {*}$core -max 3000 [concat $core_out $scan_out_core]
set_output_delay {*}$core -min 0 [concat $core_out $scan_out_core]

# aclk, north edge
set axi [at_mean_arrival aclk]
set axi_in [get_ports {aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[15]}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[15]}]
set_input_delay {*}$axi -max 3000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 3000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out
