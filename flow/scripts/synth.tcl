yosys -import
source flow/scripts/tech.tcl

set libs [dict get $cell_libs ss]
set seq_lib [lsearch -inline -glob $libs *SEQ_[lindex $vt_list 0]_*]
set liberty_args {}
foreach lib [concat $libs $macro_libs] {
    lappend liberty_args -liberty $lib
}
set cell_liberty_args {}
foreach lib $libs {
    lappend cell_liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

# WITHDRAWN SHAPES
check_withdrawn [concat $rtl_files $libs $macro_libs]

# READ
foreach lib [concat $libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir $lib
}
read_slang --keep-hierarchy --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

foreach name $withdrawn_macros {
    if {[catch {select -assert-none t:$name}]} {
        error "the design instantiates the withdrawn macro $name"
    }
}

# UNITS
# The top's own instances keep their boundary through mapping, so that their
# cells can be counted and carry the instance name after flattening.
set kept {}
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
    lassign [split $module \$] name path
    set instance [string range $path [string length $top.] end]
    if {[string match $top.* $path] && [string first . $instance] < 0} {
        setattr -mod -set keep_hierarchy 1 $module
        dict set kept $module $instance
    }
}

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Only flops with a scan twin are allowed, and none with an asynchronous
# reset, since the scan flops have none.
# splitnets leaves the wires in an order that changes from one session to
# the next, and ABC's result follows the order of its input, so the same
# inputs can give different netlists. sort puts the design back in name order
# after each splitnets, which makes the netlist repeatable.
splitnets
sort
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
if {[catch {select -assert-none t:\$_*DFF* t:\$_*DLATCH*}]} {
    error "flops or latches remain that no allowed cell can take, see the log"
}
opt
setundef -zero

# GATES
set abc_script [open $build_dir/synth_abc.script w]
puts $abc_script [regsub -all -line {^\s+} [string trim {
    &get -n
    &st
    &dch
    &nf
    &st
    &syn2
    &if -g -K 6
    &synch2
    &nf
    &st
    &syn2
    &if -g -K 6
    &synch2
    &nf
    &put
    buffer -c
    topo
    stime -c
    upsize -c
    dnsize -c
}] {}]
close $abc_script
set abc_constraints [open $build_dir/synth_abc.constr w]
puts $abc_constraints "set_driving_cell $synth_driver_cell"
puts $abc_constraints "set_load $synth_load_ff"
close $abc_constraints
abc -script $build_dir/synth_abc.script {*}$liberty_args {*}$dont_use_args \
    -constr $build_dir/synth_abc.constr -D $clock_period_ps

splitnets
sort
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
yosys rename -enumerate -pattern g%
check -assert -mapped

# COUNT BY UNIT
# Areas are of standard cells alone, the macros are counted as cells.
tee -q -o $build_dir/reports/synth_stat.json stat -json {*}$cell_liberty_args
set text [file_text $build_dir/reports/synth_stat.json]
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]
set report [open $build_dir/reports/synth_units.txt w]
puts $report [format "%-14s %8s %8s %10s" instance cells flops area_um2]
set total_cells 0
set kept_area 0.0
foreach {module unit} [concat $kept [list $top top]] {
    set figures [dict get $stat modules "\\$module"]
    set cells [dict get $figures num_cells]
    set flops 0
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {[string match {*DFF*} $type]} { incr flops $count }
    }
    set area [dict get $figures area]
    if {$unit eq "top"} {
        set cells [expr {$cells - [dict size $kept]}]
        set area [expr {$area - $kept_area}]
    } else {
        set kept_area [expr {$kept_area + $area}]
    }
    incr total_cells $cells
    puts $report [format "%-14s %8d %8d %10.1f" $unit $cells $flops $area]
}
puts $report [format "%-14s %8d" total $total_cells]
close $report

# FLAT NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $build_dir/reports/synth_area.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
