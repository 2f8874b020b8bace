# Whydah-ECC scan shift at 25 MHz on both clocks

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Shift: scan_en selects the scan data and opens every clock gate, and test_mode hands the
# reset pins to the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_tester [at_mean_arrival core_clk]
set reg_tester [at_mean_arrival reg_clk]

# core_clk: chains 0 to 6 and the functional ports of the core
set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_en test_mode core_rst_n rc_valid rc_hard[*] rc_second[*] rc_reliability[*] rc_row_start rc_set_start m_axis_tready}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tuser[*]}]
set_input_delay {*}$core_tester -max 16.0 $core_in
set_input_delay {*}$core_tester -min 0.0 $core_in
set_output_delay {*}$core_tester -max 16.0 $core_out
set_output_delay {*}$core_tester -min 0.0 $core_out

# reg_clk: chain 7 and the register port
set reg_in [get_ports {scan_in[7] reg_rst_n csr_req csr_write csr_addr[*] csr_wdata[*]}]
set reg_out [get_ports {scan_out[7] csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_tester -max 16.0 $reg_in
set_input_delay {*}$reg_tester -min 0.0 $reg_in
set_output_delay {*}$reg_tester -max 16.0 $reg_out
set_output_delay {*}$reg_tester -min 0.0 $reg_out

# Reset synchronizers
# Their own flops take the reset pins asynchronously in either mode, as in functional mode. The
# tester holds the pins inactive while it shifts, and a release close to a clock edge can only
# leave a synchronizer's first stage late, which the second stage absorbs.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync/stage*_q*/RESET_B]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync/stage*_q*/RESET_B]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync/stage*_q*/RESET_B]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync/stage*_q*/RESET_B]

# Crossings
# No chain mixes clocks, so only the functional crossings join the two domains. They keep
# the functional bounds of one core cycle (8.68 ns) on the register-port synchronizers and
# the data they qualify.
set_max_delay 8.68 -ignore_clock_latency -to [get_pins u_csr_bridge/u_req_sync/stage1_q*/D]
set_false_path -hold -to [get_pins u_csr_bridge/u_req_sync/stage1_q*/D]
set_max_delay 8.68 -ignore_clock_latency -to [get_pins u_csr_bridge/u_ack_sync/stage1_q*/D]
set_false_path -hold -to [get_pins u_csr_bridge/u_ack_sync/stage1_q*/D]

# The held request and the core read data are stable while the other side reads them
set held_request [get_cells {u_csr_bridge/req_write_q* u_csr_bridge/req_addr_q* u_csr_bridge/req_wdata_q*}]
set_max_delay 8.68 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]
set core_read_data [get_cells u_csr_bridge/core_rdata_q*]
set_max_delay 8.68 -ignore_clock_latency -from $core_read_data -to [get_clocks reg_clk]
set_false_path -hold -from $core_read_data -to [get_clocks reg_clk]
