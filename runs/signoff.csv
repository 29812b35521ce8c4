name,figure,value
cec_engine,bench_access_timing_busy_clear_last_issue_edge_0_response_edge,16
cec_engine,bench_access_timing_busy_clear_last_issue_edge_0_resume_edge,524
cec_engine,bench_access_timing_busy_clear_last_issue_edge_1_response_edge,18
cec_engine,bench_access_timing_busy_clear_last_issue_edge_1_resume_edge,525
cec_engine,bench_access_timing_busy_clear_last_issue_edge_2_response_edge,18
cec_engine,bench_access_timing_busy_clear_last_issue_edge_2_resume_edge,526
cec_engine,bench_access_timing_busy_clear_last_issue_edge_minus1_response_edge,16
cec_engine,bench_access_timing_busy_clear_last_issue_edge_minus1_resume_edge,523
cec_engine,bench_access_timing_busy_prescale_response_edge,8
cec_engine,bench_access_timing_busy_status_response_edge,8
cec_engine,bench_access_timing_busy_tick_response_edge,8
cec_engine,bench_access_timing_busy_write_last_issue_edge_0_response_edge,16
cec_engine,bench_access_timing_busy_write_last_issue_edge_0_resume_edge,12
cec_engine,bench_access_timing_busy_write_last_issue_edge_1_response_edge,18
cec_engine,bench_access_timing_busy_write_last_issue_edge_1_resume_edge,13
cec_engine,bench_access_timing_busy_write_last_issue_edge_2_response_edge,18
cec_engine,bench_access_timing_busy_write_last_issue_edge_2_resume_edge,14
cec_engine,bench_access_timing_busy_write_last_issue_edge_minus1_response_edge,16
cec_engine,bench_access_timing_busy_write_last_issue_edge_minus1_resume_edge,11
cec_engine,bench_access_timing_idle_clear_response_edge,8
cec_engine,bench_access_timing_idle_clear_resume_edge,516
cec_engine,bench_access_timing_idle_write_response_edge,8
cec_engine,bench_access_timing_idle_write_shot_edge_0_issue_edge,1
cec_engine,bench_access_timing_idle_write_shot_edge_0_response_edge,18
cec_engine,bench_access_timing_idle_write_shot_edge_1_issue_edge,2
cec_engine,bench_access_timing_idle_write_shot_edge_1_response_edge,18
cec_engine,bench_access_timing_idle_write_shot_edge_2_issue_edge,4
cec_engine,bench_access_timing_idle_write_shot_edge_2_response_edge,8
cec_engine,bench_access_timing_idle_write_shot_edge_3_issue_edge,4
cec_engine,bench_access_timing_idle_write_shot_edge_3_response_edge,8
cec_engine,bench_access_timing_prescale_compare_edge,3
cec_engine,bench_access_timing_prescale_response_edge,8
cec_engine,bench_access_timing_status_read_edge,2
cec_engine,bench_access_timing_tick_read_edge,2
cec_engine,bench_access_timing_tick_response_edge,8
cec_engine,bench_access_timing_write_during_clear_response_after_clear_landing,519
cec_engine,bench_access_timing_write_during_clear_resume_after_clear_landing,514
cec_engine,bench_axi_reset_pause_kernel_x0_1300ps_first_landing_edge,11
cec_engine,bench_axi_reset_pause_kernel_x0_4300ps_first_landing_edge,11
cec_engine,bench_axi_reset_pause_kernel_x0_7900ps_first_landing_edge,11
cec_engine,bench_axi_reset_pause_tick_prescale_1300ps_first_landing_edge,1
cec_engine,bench_axi_reset_pause_tick_prescale_4300ps_first_landing_edge,1
cec_engine,bench_axi_reset_pause_tick_prescale_7900ps_first_landing_edge,1
cec_engine,bench_axi_reset_write_kernel_x0_edge_0_landed,0
cec_engine,bench_axi_reset_write_kernel_x0_edge_1_landed,0
cec_engine,bench_axi_reset_write_kernel_x0_edge_2_landed,5
cec_engine,bench_axi_reset_write_kernel_x0_edge_3_landed,5
cec_engine,bench_axi_reset_write_kernel_x0_edge_4_landed,5
cec_engine,bench_axi_reset_write_kernel_x0_first_landing_edge,2
cec_engine,bench_axi_reset_write_tick_prescale_edge_0_landed,0
cec_engine,bench_axi_reset_write_tick_prescale_edge_1_landed,5
cec_engine,bench_axi_reset_write_tick_prescale_edge_2_landed,5
cec_engine,bench_axi_reset_write_tick_prescale_edge_3_landed,5
cec_engine,bench_axi_reset_write_tick_prescale_edge_4_landed,5
cec_engine,bench_axi_reset_write_tick_prescale_first_landing_edge,1
cec_engine,bench_dense_cell_interval_cycles,2
cec_engine,bench_dense_cell_latency_cycles,12
cec_engine,bench_dense_late_interval_cycles,2.074
cec_engine,bench_dense_late_latency_cycles,13
cec_engine,bench_dense_raster_interval_cycles,2
cec_engine,bench_dense_raster_latency_cycles,12
cec_engine,bench_latency_cycles,12
cec_engine,bench_reset_cut_read_cut_points,53
cec_engine,bench_reset_cut_read_points,87
cec_engine,bench_reset_cut_read_response_edge,8
cec_engine,bench_reset_cut_write_cut_points,140
cec_engine,bench_reset_cut_write_points,174
cec_engine,bench_reset_cut_write_response_edge,18
cec_engine,bench_reset_ready_cut_read_axi_edges,3
cec_engine,bench_reset_ready_cut_write_axi_edges,4
cec_engine,bench_reset_ready_held_read_response_axi_cycles,5
cec_engine,bench_reset_ready_held_write_response_axi_cycles,256
cec_engine,bench_reset_ready_read_response_axi_cycles,5
cec_engine,bench_reset_ready_write_response_axi_cycles,5
cec_engine,bench_reset_release_first_ready_axi_edge_max,4
cec_engine,bench_reset_release_first_ready_axi_edge_min,4
cec_engine,bench_shot_interval_cycles,2
cec_engine,cell_area_um2,1.39853e+06
cec_engine,core_area_um2,3.76631e+06
cec_engine,die_area_um2,3.85307e+06
cec_engine,excepted_endpoints,18
cec_engine,exceptions,4
cec_engine,hold_slack_ns,0.050009
cec_engine,max_delays_ns,8.695
cec_engine,period_ns,8.695
cec_engine,power_mw,102.506
cec_engine,setup_slack_ns,0.020417
cec_engine,synth_cells,121451
cec_engine,timed_endpoints,50927
cec_engine,wire_length_um,5.72717e+06
