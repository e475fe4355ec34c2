# Port budgets of the functional interfaces, used by the func and bist modes
# Delays count from the mean clock arrival at the registers.

set core_edge [at_mean_arrival clk_core]
set byp_edge [at_mean_arrival clk_byp]
set reg_edge [at_mean_arrival clk_reg]

# North, hop stream
set_input_delay {*}$core_edge -max 380 [get_ports {hop_valid hop_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {hop_valid hop_data[*]}]
set_output_delay {*}$core_edge -max 380 [get_ports hop_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hop_ready]

# South, result stream
set_input_delay {*}$core_edge -max 470 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# South, register port
set_input_delay {*}$reg_edge -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {reg_ack reg_rdata[*]}]

# West and east, bypass bus
set_input_delay {*}$byp_edge -max 560 [get_ports {byp_in_valid byp_in_data[*]}]
set_input_delay {*}$byp_edge -min 0 [get_ports {byp_in_valid byp_in_data[*]}]
set_output_delay {*}$byp_edge -max 620 [get_ports {byp_out_valid byp_out_data[*]}]
set_output_delay {*}$byp_edge -min 0 [get_ports {byp_out_valid byp_out_data[*]}]


# South, scan ports
# Outside shift, scan_en = 0 deselects every scan input and nothing outside
# reads scan_out (interface specification, Scan), so the ports carry no
# traffic and have no port budget. As the test result pins, each gets a wire
# bound of one core period and no hold check (interface specification,
# Ports); shift mode bounds them at half the shift period.
set_max_delay -ignore_clock_latency $clock_period(clk_core) -from [get_ports {scan_in[*]}] \
  -comment "scan inputs carry no traffic outside shift: one core period"
set_max_delay -ignore_clock_latency $clock_period(clk_core) -to [get_ports {scan_out[*]}] \
  -comment "scan outputs carry no traffic outside shift: one core period"
# No hold check at the scan inputs outside shift, where they carry no traffic
set_false_path -hold -from [get_ports {scan_in[*]}]
# No hold check at the scan outputs outside shift, where nothing reads them
set_false_path -hold -to [get_ports {scan_out[*]}]
