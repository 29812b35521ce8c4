# Constraints of one mode for integration

source flow/setup.tcl
set mode $::env(VIEW_MODE)
set views_dir $flow_dir/views
file mkdir $views_dir
set_thread_count $threads
read_views
read_db $flow_dir/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# Read the mode's constraints against the built tree
# Each mode has a session of its own, because a port delay with a reference pin can't be replaced.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write them with every reference pin resolved
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
puts "views: wrote $views_dir/${design}_$mode.sdc"
