rtl/cec_clock_gate.sv
rtl/cec_reset_sync.sv
rtl/cec_sram.sv
rtl/axi_lite_slave.sv
rtl/cec_registers.sv
rtl/shot_intake.sv
rtl/decay_table.sv
rtl/grid_router.sv
rtl/charge_bank.sv
rtl/neighborhood_rotator.sv
rtl/offset_predictor.sv
rtl/shot_corrector.sv
rtl/cec_engine.sv
