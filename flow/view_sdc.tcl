# Constraints of one mode and corner for integration

source flow/setup.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $flow_dir/views
file mkdir $views_dir

# Load this corner alone
# The sign-off run picks the reference register of each clock with one corner loaded, and the pick
# can differ between corners, so every corner gets a session and a file of its own.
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

# Read the parasitics, then the mode's constraints against the built tree
read_spef $flow_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints as read
set written $flow_dir/view_sdc_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle

# Resolve each port delay against the clock port
# A port budget counts from the clock arrival at a register inside the block, which no timing model
# shows. That arrival is added to input delays and taken from output delays, late for -max and early
# for -min, because the block's own timing takes it so. The numbers hold for this corner only.
set resolved {}
set arrivals [dict create]
set moved 0
foreach line $lines {
    if {[regexp {\-reference_pin} $line]} {
        if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$} \
                $line -> direction delay clock side reference ports]} {
            error "view_sdc: can't resolve the reference pin in: $line"
        }
        set arrival [get_property [get_pins $reference] arrival_${side}_rise]
        dict set arrivals $clock $side [list $reference $arrival]
        if {$direction eq "input"} {
            set delay [expr {$delay + $arrival}]
        } else {
            set delay [expr {$delay - $arrival}]
        }
        set line [format "set_%s_delay %.4f -clock \[get_clocks \{%s\}\] -%s -add_delay %s" \
            $direction $delay $clock $side $ports]
        incr moved
    }
    lappend resolved $line
}
dict for {clock sides} $arrivals {
    dict for {side entry} $sides {
        puts [format "view_sdc: %s %s %s %s arrival %.4f ns at %s" $mode $corner $clock $side [lindex $entry 1] [lindex $entry 0]]
    }
}
set sdc $views_dir/${design}_${mode}_$corner.sdc
set handle [open $sdc w]
puts $handle [join $resolved \n]
close $handle
puts "view_sdc: wrote $sdc, $moved port delays resolved"

# Write the functional constraints for the timing model
# The model is written without port drivers, because the chip's own would otherwise be counted twice.
# Each driver is replaced by the transition that it gives at its port, so that the first stage inside
# the model is timed as in the block's own timing.
if {$mode eq "func"} {
    set model_sdc {}
    set driven {}
    foreach line $resolved {
        if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port_name]} {
            set port [get_ports $port_name]
            foreach edge {rise fall} {
                foreach side {min max} {
                    lappend model_sdc [format "set_input_transition -%s -%s %.4f \[get_ports \{%s\}\]" \
                        $edge $side [get_property $port slew_${side}_$edge] $port_name]
                }
            }
            lappend driven $port_name
            continue
        }
        lappend model_sdc $line
    }
    if {![llength $driven]} {
        error "view_sdc: the $mode constraints have no set_driving_cell to replace"
    }
    set target $flow_dir/views_model_$corner.sdc
    set handle [open $target w]
    puts $handle [join $model_sdc \n]
    close $handle
    puts "view_sdc: wrote $target, [llength $driven] port drivers replaced by their transitions"
}

# Find the input loads
# A chip driver sees an input pin of the model as one lumped capacitance, the whole net's, and drives
# it more slowly than the routed net, whose resistance shields the far loads (0.07 ns on core_clk at
# slow). Each load of a driven input is given the block's own arrival less that of the same driver
# into the lump, and the block's own transition, for flow/views.tcl to put on the model's arcs.
# Loads without an arrival, behind a constant or an unconstrained port, are left to the calculator.
if {$mode eq "func"} {
    set loads [dict create]
    foreach port_name $driven {
        set net [[[ord::get_db_block] findBTerm $port_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend loads $port_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }

    # Measure the loads on the routed nets
    set measured [dict create]
    dict for {port_name pins} $loads {
        foreach pin $pins {
            set times [dict create]
            set timed 1
            foreach edge {rise fall} {
                foreach side {min max} {
                    set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
                    set timed [expr {$timed && abs($arrival) < 1e9}]
                    dict set times $edge $side [list $arrival [get_property [get_pins $pin] slew_${side}_$edge]]
                }
            }
            if {$timed} {
                dict set measured $pin $times
            }
        }
    }

    # Lump each input net
    # set_pi_model and set_elmore are OpenSTA commands, not SDC. They replace the extracted nets for
    # the rest of this session, so nothing is written from the timing after them.
    dict for {port_name pins} $loads {
        set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
        set capacitance [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
        sta::set_pi_model $port_name 0 0 $capacitance
        foreach pin $pins {
            sta::set_elmore $port_name $pin 0
        }
    }

    # Write the load delays and transitions
    set target $flow_dir/views_inputs_$corner.csv
    set handle [open $target w]
    puts $handle "port,pin,edge,side,delay_ns,slew_ns"
    dict for {port_name pins} $loads {
        foreach pin $pins {
            if {![dict exists $measured $pin]} {
                continue
            }
            foreach edge {rise fall} {
                foreach side {min max} {
                    lassign [dict get $measured $pin $edge $side] arrival slew
                    set delay [expr {$arrival - [get_property [get_pins $pin] arrival_${side}_$edge]}]
                    puts $handle [format "%s,%s,%s,%s,%.5f,%.5f" $port_name $pin $edge $side $delay $slew]
                }
            }
        }
    }
    close $handle
    puts "view_sdc: wrote $target, [dict size $measured] loads of [dict size $loads] inputs"
}
