# Constraint checks for one mode

source flow/setup.tcl
set mode $::env(MODE)
set_thread_count $threads
read_views
read_db $flow_dir/5_place.odb
# Read the mode's constraints, or a damaged copy when the check is shown failing
set sdc constraints/$mode.sdc
if {[info exists ::env(SDC_OVERRIDE)]} {
    set sdc $::env(SDC_OVERRIDE)
}
read_sdc $sdc
set_parasitic_rc
estimate_parasitics -placement

# Fail on unclocked registers, missing output delays, loops and unconstrained endpoints
# Input delays are left to the early sign-off run, because both resets are asynchronous and carry a
# maximum delay instead. Scan data and enable pins stay unconstrained until the chains are stitched.
set report $flow_dir/reports/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_output_delay > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set findings {}
set scan_pins 0
foreach line $lines {
    if {[regexp {^\s+(\S+)/(SCD|SCE)$} $line -> instance pin]} {
        incr scan_pins
    } elseif {[regexp {^\s+\S} $line]} {
        lappend findings $line
    } elseif {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        lappend findings $line
    }
}
puts "check_constraints: $scan_pins scan data and enable pins wait for stitching"
if {[llength $findings]} {
    puts [join [lrange $findings 0 40] \n]
    error "check_constraints: $mode mode has [llength $findings] setup findings, see $report"
}
puts "check_constraints: $mode mode has every endpoint constrained and clocked"
