# Per-net wire resistance and capacitance for the layer RC fit
#
# Writes, for every signal and clock net of a routed database, the extracted wire resistance and
# capacitance (the typical corner's SPEF, which is the kit's pattern-rule extraction at factor 1.0),
# and the routed and global-routed length on each layer.
# scripts/fit_layer_rc.py fits the flow's layer RC to these figures.
#
# Environment: RC_ODB (routed database), RC_SPEF (typical SPEF), RC_CSV (output)

source flow/setup.tcl
foreach name {RC_ODB RC_SPEF RC_CSV} {
    if {![info exists ::env($name)]} {
        error "rc_correlation: $name is not set"
    }
}
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
read_liberty $cell_lib(typical)
foreach lib $memory_lib(typical) {
    read_liberty $lib
}
read_db $::env(RC_ODB)
read_sdc $sdc_func

proc wire_rc {} {
    set figures [dict create]
    foreach net [get_nets *] {
        dict set figures [get_full_name $net] [list \
            [rsz::sum_parasitic_network_resist $net] \
            [$net wire_capacitance [sta::cmd_scene] max]]
    }
    return $figures
}

read_spef $::env(RC_SPEF)
set extracted [wire_rc]

set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] != 0} {
        lappend routing_layers [list [$layer getNumber] [$layer getName]]
    }
}
set handle [open $::env(RC_CSV) w]
set header {net type rcx_res rcx_cap}
foreach layer $routing_layers {
    lappend header "drt_[lindex $layer 1]"
}
foreach layer $routing_layers {
    lappend header "grt_[lindex $layer 1]"
}
puts $handle [join $header ,]
set written 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
        continue
    }
    set name [get_full_name $net]
    set row [list $name [string tolower $type] {*}[dict get $extracted $name]]
    set drt [drt::route_layer_lengths [$db_net getWire]]
    set grt [grt::route_layer_lengths $db_net]
    foreach layer $routing_layers {
        lappend row [ord::dbu_to_microns [lindex $drt [lindex $layer 0]]]
    }
    foreach layer $routing_layers {
        lappend row [ord::dbu_to_microns [lindex $grt [lindex $layer 0]]]
    }
    puts $handle [join $row ,]
    incr written
}
close $handle
if {$written == 0} {
    error "rc_correlation: no routed net in $::env(RC_ODB)"
}
puts "rc_correlation: wrote $written nets to $::env(RC_CSV)"
