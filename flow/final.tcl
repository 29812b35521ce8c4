# Final database, netlist and parasitics

source flow/setup.tcl
source flow/backend_common.tcl
set ::clock_tree_built 1
open_stage $flow_dir/9_shift.odb
file mkdir $flow_dir/reports

# Write the final database, DEF and netlist
# The netlist leaves out fill, which has no function.
global_connect
check_supply_pins final
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $flow_dir/final.v
puts "final: wrote $flow_dir/final.odb, .def and .v"

# List the LEF files that the DEF was written with, for the stream-out
set handle [open $flow_dir/final_lefs.txt w]
puts $handle [join [list $tech_lef $cell_lef $sram_dir/lef/$sram_master.lef] \n]
close $handle

# Extract parasitics for each corner
# Every corner's SPEF comes from the kit's OpenRCX pattern rules, the nominal set that the sign-off
# run extracts with; the slow corner takes its capacitance times 1.12 and the fast one times 0.88,
# as the sign-off run does. The kit's separate minimum, nominal and maximum sets read about four
# times the capacitance on the same wires (0.849 pF against 0.231 pF on one 390 um net of a trial
# route), and timed that route at -15.5 ns where the pattern rules gave -1.2 ns (runs/11). Via
# resistances come from the technology LEF. adjust_rc scales the extracted values, not the last
# adjusted ones (0.231 pF became 0.259 and then 0.182 pF on that net).
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 pattern
extract_parasitics -ext_model_file $rules
foreach {corner factor} {typical 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $flow_dir/final_$corner.spef
    puts "final: wrote $flow_dir/final_$corner.spef (capacitance times $factor)"
}

# Report functional timing on the extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
report_stage final "extracted"
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/final_hold.txt
