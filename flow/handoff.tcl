# Hand-off setup

source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(VIEWS_DIR)
set views_scratch $::env(VIEWS_SCRATCH)
set views_corners $::env(VIEWS_CORNERS)
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/route.odb"}]
file mkdir $views_dir $views_scratch

# The kit's SRAMs have no fast view at -40 C, so the fast corner takes theirs at -55 C
set views_macro_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

# Name a view of the block
proc views_file {suffix} {
    global views_dir design_top
    return $views_dir/$design_top$suffix
}

# Read the cells and SRAMs of one corner
proc views_read_corner {corner {scene ""}} {
    global views_macro_corners design_macros
    if {![dict exists $views_macro_corners $corner]} {
        flow_fail "no SRAM view is known for the corner $corner"
    }
    foreach lib [view_libs $corner [dict get $views_macro_corners $corner] $design_macros] {
        if {$scene eq ""} {
            read_liberty $lib
        } else {
            read_liberty -corner $scene $lib
        }
    }
}
