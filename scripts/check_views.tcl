# Liberty view pins

set path $::env(CHECK_LIBERTY)
set cell_name $::env(CHECK_CELL)

# Read the library and find the block
if {[catch {read_liberty $path} message]} {
    puts "liberty: error $message"
    exit 1
}
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
    puts "liberty: error [llength $cells] cells named $cell_name"
    exit 1
}

# List each bit with its direction, and mark the clocks
set count 0
foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    if {[$pin is_bus] || [$pin is_bundle]} {
        continue
    }
    set clock [expr {[get_property $pin is_clock] ? "clock" : "data"}]
    puts "liberty: pin [get_name $pin] [get_property $pin direction] $clock"
    incr count
}
puts "liberty: end $count"
