# Scan flip-flops

source flow/setup.tcl
open_stage $flow_dir/2_floorplan.odb

# Replace every flop by its scan twin
# This runs ahead of the power grid because scan_replace crashes on IHP once the grid exists.
scan_replace

# Check that no plain flop is left
set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
        lappend plain "[$inst getName] ($master)"
    } elseif {$master eq $scan_flop} {
        incr scan
    } elseif {[regexp {^sg13g2_sdf} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
puts "scan: $scan flops are $scan_flop"
if {[llength $plain]} {
    error "scan: [llength $plain] flops are not $scan_flop, for example [lrange $plain 0 4]"
}

write_db $flow_dir/3_scan.odb
puts "scan: wrote $flow_dir/3_scan.odb"
