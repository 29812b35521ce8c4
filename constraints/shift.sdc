# Scan shift mode

# Tester clocks, 25 MHz on both clock pins
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk axi_aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_aclk}]

# Alignment between the two clock pins
# The tester drives each clock pin on its own channel, so 100 ps more covers their alignment at the pins.
set_clock_uncertainty -setup 0.36 -from [get_clocks core_clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks axi_aclk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks core_clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_aclk] -to [get_clocks core_clk]

# Test mode
# The tester holds test_mode high for the whole scan session, which bypasses the reset synchronisers and blocks the SRAM enables. scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_aclk]

# Tester inputs and outputs, 40% of the period outside
set core_inputs [get_ports {scan_en scan_in[*] core_rst_n shot_in_valid shot_in_data[*] shot_out_ready}]
set core_outputs [get_ports {scan_out[*] shot_in_ready shot_out_valid shot_out_data[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-Lite ports and reset in shift
set axi_inputs [get_ports {axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
