# Kit views

# The flow platform's copy of a LEF view comes first, as sign-off reads it, then the kit's own.
# Liberty comes from the kit alone, since the platform's SRAM timing gives no load limit on the outputs.
proc view_path {kind name} {
    set folders {}
    if {$kind eq "lef"} {
        lappend folders $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind
    }
    if {[string match RM_IHPSG13_* $name]} {
        lappend folders $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$kind
    } else {
        lappend folders $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/$kind
    }
    foreach folder $folders {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "view $name is in neither $folders"
}

proc view_tech_lef {} {
    view_path lef sg13g2_tech.lef
}

proc view_lefs {macros} {
    set lefs [list [view_path lef sg13g2_stdcell.lef]]
    foreach macro $macros {
        lappend lefs [view_path lef $macro.lef]
    }
    return $lefs
}

proc view_libs {corner macro_corner macros} {
    set libs [list [view_path lib sg13g2_stdcell_$corner.lib]]
    foreach macro $macros {
        lappend libs [view_path lib ${macro}_$macro_corner.lib]
    }
    return $libs
}
