# Final database, netlist and parasitics

source flow/setup.tcl
source flow/backend_common.tcl
set ::clock_tree_built 1
open_stage $flow_dir/9_route.odb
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
# The kit's extraction rules come in minimum, nominal and maximum sets. The slow corner takes the
# maximum and the fast corner the minimum.
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
array set rules [list \
    slow $rules_dir/ihp-sg13g2.max.magic.rules \
    typical $rules_dir/ihp-sg13g2.nom.magic.rules \
    fast $rules_dir/ihp-sg13g2.min.magic.rules]
foreach corner {slow typical fast} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules($corner)
    write_spef $flow_dir/final_$corner.spef
    puts "final: wrote $flow_dir/final_$corner.spef"
}

# Report functional timing on the extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
report_stage final "extracted"
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/final_hold.txt
