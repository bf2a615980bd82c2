source /opt/signoff/sdc.tcl

# test clock
create_clock -name clk -period 10000 [get_ports clk]

# In shift mode the divider's select gate passes clk itself, so axi_clk
# needs no clock of its own. The forwarded copy on axi_aclk is still a clock.
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: test_mode makes axi_clk follow clk and scan_en selects the
# scan input of every scan flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ports and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# every data port, against the test clock
set tester_clock [at_mean_arrival clk]
set data_inputs [get_ports {adc_x[*] adc_y[*] adc_marker scan_in[*]
  s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set data_outputs [get_ports {tx_trigger scan_out[*] s_axi_awready s_axi_wready s_axi_bresp[*]
  s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$tester_clock -max 3000 $data_inputs
set_input_delay {*}$tester_clock -min 0 $data_inputs
set_output_delay {*}$tester_clock -max 3000 $data_outputs
set_output_delay {*}$tester_clock -min 0 $data_outputs

# Both resets stay asynchronous in shift mode and enter the same
# synchronizers, which are kept out of the chains. The bound keeps each
# route to the first stage within the functional clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] \
  -to [get_pins u_reset.u_block_sync.u_first/D]
set_max_delay -ignore_clock_latency 1000 -from [get_ports axi_aresetn] \
  -to [get_pins u_reset.u_axi_sync.u_first/D]

# An asynchronous edge has no hold relation to clk, and the synchronizer
# resolves a hold miss like any other late edge.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
