# Timing views for one corner

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set views_dir $flow_dir/views
file mkdir $views_dir
array set corner_name {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}

# Load this corner alone
# With several corners in one session, the fast view would get the slow clock-to-output times.
set_thread_count $threads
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
read_db $flow_dir/final.odb

# Drop the port drivers from the constraints
# A driving cell would be counted into every arc of the model and hide hold at the chip level.
proc strip_drivers {source target replacements} {
    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        lappend kept [string map $replacements $line]
    }
    set handle [open $target w]
    puts $handle [join $kept \n]
    close $handle
    return $dropped
}
set boundary $views_dir/boundary_${corner}.sdc
set functional $views_dir/func_${corner}.sdc
set dropped [strip_drivers constraints/boundary.sdc $boundary {}]
strip_drivers $sdc_func $functional [list constraints/boundary.sdc $boundary]
if {$dropped == 0} {
    error "views: constraints/boundary.sdc has no set_driving_cell to drop"
}

# Read the constraints and this corner's parasitics
set ::clock_tree_built 1
read_sdc $functional
read_spef $flow_dir/final_$corner.spef
set_propagated_clock [all_clocks]
report_clock_latency -clocks [all_clocks]

# Write the model
# The model counts the clock source latency, so the source latency is set to zero first.
set_clock_latency -source 0 [all_clocks]
set library $views_dir/${design}_$corner_name($corner).lib
write_timing_model -library_name ${design}_$corner_name($corner) -cell_name $design $library
puts "views: wrote $library"
