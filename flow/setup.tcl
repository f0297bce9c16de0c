# Flow setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/cells.tcl
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design_top $::env(DESIGN_TOP)
set design_macros $::env(DESIGN_MACROS)
set build_dir $::env(FLOW_BUILD)

set_thread_count $::env(THREADS)

# Report a step with its wall time. The cells as the step left them go to the stage's ledger, from
# which scripts/area_ledger.py tells what each step added, removed and resized.
proc flow_step {text} {
    global flow_step_start flow_step_text
    set now [clock milliseconds]
    if {[info exists flow_step_start]} {
        puts [format "flow: %.1f s" [expr {($now - $flow_step_start) / 1000.0}]]
        flow_ledger $flow_step_text
    }
    set flow_step_start $now
    set flow_step_text $text
    puts "flow: $text"
}

# Write every instance with its master under the step's name; the first write of a stage starts
# its file anew
proc flow_ledger {text} {
    global build_dir flow_ledger_open
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        return
    }
    set stage [file rootname [file tail [info script]]]
    file mkdir $build_dir/ledger
    set path $build_dir/ledger/$stage.txt
    set mode [expr {[info exists flow_ledger_open] ? "a" : "w"}]
    set flow_ledger_open 1
    set file [open $path $mode]
    puts $file "== $text"
    foreach inst [$block getInsts] {
        puts $file "[$inst getName] [[$inst getMaster] getName]"
    }
    close $file
}

# Repairs that a layout tool may do more narrowly: these are OpenROAD's, and the hooks that the
# Makefile names (LAYOUT_HOOKS) may replace them. Setup repair of the failing paths:
proc flow_repair_setup_failing {margin} {
    repair_timing -setup -setup_margin $margin
}

# Hold repair of the ends that miss the margin
proc flow_repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Stop the stage with a message
proc flow_fail {text} {
    puts "flow: FAIL $text"
    exit 1
}

# Read technology, cells and macros
proc flow_read_kit {} {
    global design_macros
    read_lef [view_tech_lef]
    foreach lef [view_lefs $design_macros] {
        read_lef $lef
    }
}

# Read the slow corner views
proc flow_read_liberty {} {
    global design_macros
    foreach lib [view_libs slow_1p08V_125C slow_1p08V_125C $design_macros] {
        read_liberty $lib
    }
}

# Read the functional constraints and wire values. The extraction rules make the estimates
# foretell the routed wires, which the clock tree is balanced on.
proc flow_read_constraints {} {
    global kit_platform cells_dont_use
    read_sdc constraints/func.sdc
    source $kit_platform/setRC.tcl
    set_extraction_rules_file $kit_platform/rcx_patterns.rules
    set_dont_use $cells_dont_use
}

# Make tracks on the cells' grid
proc flow_routing_setup {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
    flow_routing_setup_layers
}

# Route signals on Metal2 to Metal5
proc flow_routing_setup_layers {} {
    global route_layer_low route_layer_high route_adjustments
    set_routing_layers -signal $route_layer_low-$route_layer_high
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Save a stage as database and DEF
proc flow_save {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    puts "flow: saved $build_dir/$stage.odb and .def"
}

# Find the instances of a macro master
proc flow_macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Micron and database unit conversions
proc flow_dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc flow_um {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Read the slow and fast corner views
proc flow_read_corners {} {
    global design_macros
    define_corners slow fast
    foreach lib [view_libs slow_1p08V_125C slow_1p08V_125C $design_macros] {
        read_liberty -corner slow $lib
    }
    foreach lib [view_libs fast_1p32V_m40C fast_1p32V_m55C $design_macros] {
        read_liberty -corner fast $lib
    }
}

# Block the rows along each SRAM's pin edge while hold is repaired, so that no delay cell lands there
proc flow_guard_pin_rows {depth} {
    set block [ord::get_db_block]
    set guards {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_y [[[$inst findITerm A_CLK] getBBox] yMin]
        if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
            set y1 [expr {[$box yMin] - [flow_dbu $depth]}]
            set y2 [$box yMin]
        } else {
            set y1 [$box yMax]
            set y2 [expr {[$box yMax] + [flow_dbu $depth]}]
        }
        lappend guards [odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] $y2]
    }
    return $guards
}

proc flow_release_pin_rows {guards} {
    foreach guard $guards {
        odb::dbBlockage_destroy $guard
    }
}
