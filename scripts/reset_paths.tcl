# Reset paths through asynchronous clears

source flow/setup.tcl
set odb [expr {[info exists ::env(RESET_ODB)] ? $::env(RESET_ODB) : "$flow_dir/final.odb"}]
if {![file exists $odb]} {
    error "reset_paths: missing $odb"
}

# Load the views
# The delays come from the database's own parasitics where a SPEF of the corner lies beside it, with
# that corner alone loaded. Otherwise they come from placement estimates, whose layer RC is set for
# the slow and fast corners together.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    error "reset_paths: CORNER is $corner, expected slow or fast"
}
set spef [file rootname $odb]_$corner.spef
set_thread_count $threads
if {[file exists $spef]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $memory_lefs {
        read_lef $lef
    }
    define_corners $corner
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $memory_lib($corner) {
        read_liberty -corner $corner $lib
    }
    read_db $odb
    read_spef -corner $corner $spef
    set source $spef
} else {
    read_views
    read_db $odb
    set_parasitic_rc
    estimate_parasitics -placement
    set source "placement estimates"
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
puts "reset_paths: $odb, $corner corner, $source"

# Time through the clear pins
# Timing leaves the clear-to-output arcs out by default. The integration notes bound where core_rst_n
# may fall in the axi_aclk cycle from the first delay, and the core_link sampling window from the second.
set sta_preset_clear_arcs_enabled 1
proc longest {label from to} {
    set worst {}
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10 -endpoint_path_count 1 -unconstrained -corner $::corner] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {![llength $worst] || $arrival > [lindex $worst 0]} {
            set worst [list $arrival [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} {
        error "reset_paths: no path for $label"
    }
    puts [format "reset_paths: %-40s %6.3f ns  to %s" $label {*}$worst]
}

longest "core_rst_n to the AXI4-Lite readys" [get_ports core_rst_n] [get_ports {s_axi_awready s_axi_wready s_axi_arready}]
longest "core_rst_n to link_up" [get_ports core_rst_n] [get_pins -of_objects [get_cells link_up*] -filter "direction == input"]
longest "axi_aresetn to core_link" [get_ports axi_aresetn] [get_pins -of_objects [get_cells u_registers.core_link*] -filter "direction == input"]
