# Parasitics for one corner of our own checks. A routed database is read with
# the sign-off run's extracted SPEF of that corner and fails without it. A
# tree or placed database gets the placement estimate.
proc read_block_parasitics {odb corner} {
    global platform_dir signal_layers clock_layers
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/signoff/full/parasitics/[string toupper $corner].spef"}]
    if {[file exists $spef]} {
        read_spef $spef
        return "extracted, $spef"
    }
    if {[file tail $odb] eq "6_final.odb"} {
        puts "FAIL no extracted parasitics at $spef for the routed database"
        exit 1
    }
    source $platform_dir/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
    return "estimated from the placement of $odb"
}
