# Back-end procedures

# Print setup and hold slack at the slow and fast corners
proc report_stage {stage label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s: %-14s %-4s setup WNS %8.3f  TNS %10.3f  hold WNS %8.3f  TNS %10.3f" \
            $stage $label $corner {*}$figures]
    }
}

# Remove runs of single-fanout repair buffers
# Setup repair can string dozens of rebuffer cells along one side path and then fail on it. Runs of
# three or more are taken out again, and the path is left to sizing and the next repair.
proc remove_buffer_chains {stage} {
    set block [ord::get_db_block]
    set next [dict create]
    set driven [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next $inst [lindex $loads 0]
            dict set driven [lindex $loads 0] 1
        }
    }
    set removed 0
    set runs 0
    dict for {first following} $next {
        if {[dict exists $driven $first]} {
            continue
        }
        set run [list $first]
        set inst $first
        while {[dict exists $next $inst]} {
            set inst [dict get $next $inst]
            lappend run $inst
        }
        set last [lindex $run end]
        set out_net [[$last findITerm X] getNet]
        if {[llength $run] < 3 || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
            continue
        }

        # Hand the run's loads to the net that feeds it, then delete the run
        set in_net [[$first findITerm A] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $last} {
                $iterm connect $in_net
            }
        }
        foreach inst $run {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        incr runs
        incr removed [llength $run]
    }
    puts "$stage: removed $removed repair buffers in $runs runs of three or more"
}
