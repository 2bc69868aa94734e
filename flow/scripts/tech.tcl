source flow/config.tcl
package require json

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# DESIGN
set design [json::json2dict [file_text $design_json]]
set top [dict get $design top]
set rtl_files [dict get $design files]
set design_macros [dict get $design macros]
file mkdir $build_dir/logs $build_dir/reports

# STANDARD CELLS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set vt_tags {}
foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    lappend vt_tags $tag
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set primary_tag [lindex $vt_tags 0]

set corner_names {ss SS ff FF tt TT}
foreach {corner kit_corner} $corner_names {
    set libs {}
    foreach vt $vt_list {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] family date
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_${date}.lib.gz
        }
        lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    dict set cell_libs $corner $libs
}

# MACROS
# The list comes from the kit itself, less the withdrawn shapes, so a view of a
# withdrawn macro can never be read by any stage.
set kit_macros {}
foreach lef [lsort [glob $platform_dir/lef/fake*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn_macros} continue
    set lib $platform_dir/lib/NLDM/$name.lib
    if {![file exists $lib]} continue
    dict set kit_macros $name [list lef $lef lib $lib]
}

set macro_lefs {}
set macro_libs {}
foreach name $design_macros {
    if {$name in $withdrawn_macros} {
        error "design.json names the withdrawn macro $name"
    }
    if {![dict exists $kit_macros $name]} {
        error "macro $name has no LEF and Liberty in the installed kit"
    }
    lappend macro_lefs [dict get $kit_macros $name lef]
    lappend macro_libs [dict get $kit_macros $name lib]
}

# Stop on any view that names a withdrawn macro.
proc check_withdrawn {files} {
    foreach path $files {
        set handle [open "|zcat -f [list $path]"]
        set text [read $handle]
        close $handle
        foreach name $::withdrawn_macros {
            if {[string first $name $text] >= 0} {
                error "$path names the withdrawn macro $name"
            }
        }
    }
}

# OPENROAD SESSION
proc read_libraries {{corners {ss ff}}} {
    define_corners {*}$corners
    foreach corner $corners {
        # Cells first, so that the session keeps their ps and fF units.
        foreach lib [concat [dict get $::cell_libs $corner] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {odb {corners {ss ff}}} {
    set_thread_count $::thread_count
    read_libraries $corners
    read_db $odb
    read_sdc flow/constraints/func.sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
}
