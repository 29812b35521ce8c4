# Placement reports

source flow/setup.tcl
open_stage $flow_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $flow_dir/reports
estimate_parasitics -placement

# Summarise setup at slow and hold at fast
set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]

# Report the worst paths
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_hold_fast.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/place_setup_slow_end.rpt

# Report the shot input paths against their budget
# The data has 8.695 - 5.65 - 0.26 = 2.785 ns from the port to its first register at slow.
set shot_inputs [get_ports {shot_in_valid shot_in_data[*]}]
report_checks -corner slow -path_delay max -from $shot_inputs -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_shot_in.rpt
report_checks -corner slow -path_delay max -to [get_ports shot_in_ready] \
    -fields {slew capacitance fanout} -digits 3 >> $reports/place_shot_in.rpt
set shot_in_path [lindex [find_timing_paths -corner slow -path_delay max -from $shot_inputs] 0]
set shot_in_slack [get_property $shot_in_path slack]
set shot_in_delay [expr {[sta::time_sta_ui [$shot_in_path data_arrival_time]] - 5.65}]
set shot_ready_path [lindex [find_timing_paths -corner slow -path_delay max -to [get_ports shot_in_ready]] 0]
set shot_ready_slack [get_property $shot_ready_path slack]

# Measure utilisation over the core that the SRAMs and their halos leave free
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set pin_edge_down [expr {[$inst getOrient] in {R0 MY}}]
        set x1 [expr {max([$core xMin], [$box xMin] - $halo_other * $dbu)}]
        set x2 [expr {min([$core xMax], [$box xMax] + $halo_other * $dbu)}]
        set y1 [expr {[$box yMin] - ($pin_edge_down ? $halo_pin_edge : $halo_other) * $dbu}]
        set y2 [expr {[$box yMax] + ($pin_edge_down ? $halo_other : $halo_pin_edge) * $dbu}]
        set y1 [expr {max([$core yMin], $y1)}]
        set y2 [expr {min([$core yMax], $y2)}]
        set blocked [expr {$blocked + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
    } else {
        set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
    }
}
set utilisation [expr {100.0 * $cell_area / ($core_area - $blocked)}]
report_design_area > $reports/place_area.rpt

# Take congestion from the placer's last routability estimate
# A global route of the whole block takes far longer than placement here, so it waits for the route stage.
set overflow_tiles unknown
set handle [open $flow_dir/place.log]
foreach line [split [read $handle] \n] {
    regexp {GPL-0042\] Number of overflowed tiles: ([0-9]+ \([0-9.]+%\))} $line -> overflow_tiles
}
close $handle
if {$overflow_tiles eq "unknown"} {
    error "report: no routability estimate in $flow_dir/place.log"
}

# Write the summary
set lines {}
lappend lines [format "PLACE %-34s %s" die_um "[expr {[[$block getDieArea] dx] / double($dbu)}] x [expr {[[$block getDieArea] dy] / double($dbu)}]"]
lappend lines [format "PLACE %-34s %s" core_um "[expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}]"]
lappend lines [format "PLACE %-34s %.0f" cell_area_um2 $cell_area]
lappend lines [format "PLACE %-34s %.1f" utilisation_free_core_pct $utilisation]
lappend lines [format "PLACE %-34s %.3f" setup_wns_slow_ns $setup_wns]
lappend lines [format "PLACE %-34s %.3f" setup_tns_slow_ns $setup_tns]
lappend lines [format "PLACE %-34s %.3f" hold_wns_fast_ns $hold_wns]
lappend lines [format "PLACE %-34s %.3f" hold_tns_fast_ns $hold_tns]
lappend lines [format "PLACE %-34s %.3f" shot_in_slack_slow_ns $shot_in_slack]
lappend lines [format "PLACE %-34s %.3f" shot_in_delay_slow_ns $shot_in_delay]
lappend lines [format "PLACE %-34s %.3f" shot_in_ready_slack_slow_ns $shot_ready_slack]
lappend lines [format "PLACE %-34s %s" placer_overflowed_tiles $overflow_tiles]
set summary [join $lines \n]
puts $summary
set handle [open $reports/place_summary.txt w]
puts $handle $summary
close $handle

# Draw the layout
# The picture is drawn off screen, so it needs no display.
save_image -resolution 2.0 $flow_dir/place.png
puts "report: wrote $flow_dir/place.png"
