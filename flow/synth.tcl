# Synthesis at the slow corner

yosys -import
source flow/setup.tcl
file mkdir $flow_dir/reports

# Read kit cells and memories as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $memory_lib(slow) {
    read_liberty -lib $lib
}

# Read the design
set files [design_files]
puts "synth: [llength $files] source files from $design_json"
read_slang -j $threads --keep-hierarchy --top $design {*}$files
hierarchy -check -top $design

# Keep each charge bank as a module of its own
# Every gate of a bank then carries the bank's name, so that the floorplan can fence the bank along its SRAM.
# Everything else is flattened into the top.
setattr -mod -set keep_hierarchy 1 charge_bank*

# Elaborate, flatten and map to generic gates
# Assertions and prints serve simulation only, so they are dropped before mapping.
synth -top $design -flatten -run :fine
chformal -remove
delete {t:$print}

# Map adders and comparators to parallel-prefix carry trees
# The generic map gives ripple chains that ABC keeps, about 30 levels on the
# origin subtract and the loop's final add, so the carries go in as Kogge-Stone.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design -run fine:check
opt -purge

# Name each register after the RTL signal it holds
# Equivalence and scan stitching match registers by name, so this runs before cell mapping.
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic to the slow library
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# Map logic for delay at the core clock period
# The constraint file gives ABC the port driver and load of the locked port limits.
set abc_constraints $flow_dir/reports/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 15.0"
close $handle
setundef -zero
abc -liberty $cell_lib(slow) {*}$dont_use_args \
    -script flow/abc_delay.script \
    -D [expr {round($core_period * 1000)}] \
    -constr $abc_constraints
splitnets
opt_clean -purge

# Tie constants to cells
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and write the netlist
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v

# Record cell count and area over the flattened netlist
setattr -mod -unset keep_hierarchy
flatten
tee -q -o $flow_dir/reports/synth_stat.txt stat -liberty $cell_lib(slow)
package require json
proc cell_figures {selection} {
    global flow_dir cell_lib design
    tee -q -o $flow_dir/reports/stat.json stat -json -liberty $cell_lib(slow) {*}$selection
    set handle [open $flow_dir/reports/stat.json]
    set module [dict get [json::json2dict [read $handle]] modules \\$design]
    close $handle
    file delete $flow_dir/reports/stat.json
    set area {}
    if {[dict exists $module area]} {
        set area [dict get $module area]
    }
    return [list [dict get $module num_cells] $area]
}
lassign [cell_figures {}] cells area
lassign [cell_figures t:sg13g2_buf_*] buffers buffer_area
lassign [cell_figures t:sg13g2_*df*] flops flop_area
lassign [cell_figures t:$sram_master] srams
set summary {}
foreach {label value} [list \
        cells $cells \
        cells_without_buffers [expr {$cells - $buffers}] \
        buffers $buffers \
        flip_flops $flops \
        srams $srams \
        cell_area_um2 [format %.0f $area] \
        cell_area_without_buffers_um2 [format %.0f [expr {$area - $buffer_area}]] \
        flip_flop_area_um2 [format %.0f $flop_area]] {
    lappend summary [format "SYNTH %-30s %s" $label $value]
}
set summary [join $summary \n]
puts $summary
set handle [open $flow_dir/reports/synth_summary.txt w]
puts $handle $summary
close $handle
