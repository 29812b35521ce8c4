# Block abstract for integration

source flow/setup.tcl
set views_dir $flow_dir/views
file mkdir $views_dir
set_thread_count $threads
read_views
read_db $flow_dir/final.odb

# Write the abstract
# Every layer that carries a wire is blocked over the whole block, apart from the pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "abstract: wrote $views_dir/$design.lef"
