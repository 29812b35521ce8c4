# Boundary conditions for every mode

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
# The library allows 2.5 ns of transition, which lets placement repair leave
# slow single-drive buffer chains on the broadcast nets; 0.75 ns keeps them sized.
set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
