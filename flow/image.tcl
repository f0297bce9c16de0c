# Layout picture

source [file join [file dirname [info script]] views.tcl]
read_lef [view_tech_lef]
foreach lef [view_lefs $::env(DESIGN_MACROS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
puts "image: writing $::env(IMAGE_PNG)"
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}] $::env(IMAGE_PNG)
