# Functional mode

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# AXI4-Lite clock, core_clk divided by two at chip level
create_clock -name axi_aclk -period 17.39 -waveform {0 8.695} [get_ports axi_aclk]
set_clock_uncertainty -setup 0.26 [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_aclk]

# Alignment between the two clock pins
# The chip drives axi_aclk from its own divider and tree, so 100 ps more covers the pin alignment that integration must hold.
set_clock_uncertainty -setup 0.36 -from [get_clocks core_clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks axi_aclk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks core_clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_aclk] -to [get_clocks core_clk]

# Test controls
# The chip holds test_mode and scan_en low in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/boundary.sdc
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_aclk]

# Shot input, 65% of the period outside
set_input_delay {*}$core -max 5.65 [get_ports {shot_in_valid shot_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {shot_in_valid shot_in_data[*]}]
set_output_delay {*}$core -max 5.65 [get_ports shot_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports shot_in_ready]

# Shot output
set_input_delay {*}$core -max 3.9 [get_ports shot_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports shot_out_ready]
set_output_delay {*}$core -max 3.9 [get_ports {shot_out_valid shot_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {shot_out_valid shot_out_data[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 7.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan data ports at the shift budget fraction
set_input_delay {*}$core -max 3.478 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.478 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and reach only the clear pins of their synchronisers here, so the assertion is bounded to one core_clk period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {core_rst_n axi_aresetn}]
# The release is synchronised in each domain, so the raw reset has no hold check.
set_false_path -hold -from [get_ports {core_rst_n axi_aresetn}]
