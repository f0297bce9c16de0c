# Power grid

set pdn_rail_width 0.44
set pdn_top_width 4.0
set pdn_top_pitch 100.0
set pdn_sram_width 2.2
set pdn_sram_pitch 27.0

# Join every supply pin to VDD or VSS
proc pdn_connect {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Build rails, Metal5 straps, TopMetal1 pins and a grid over each SRAM
proc pdn_build {} {
    global pdn_rail_width pdn_top_width pdn_top_pitch
    global pdn_sram_width pdn_sram_pitch
    pdn_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Rails fed straight from the TopMetal1 straps, which are the block's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top_width -pitch $pdn_top_pitch -offset 20.0
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}

    # The SRAMs' supply stripes run upright on Metal4. Metal5 straps cross them at a pitch under
    # the 38.8 um periphery band, so that one strap of each net lands on every band.
    define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
    add_pdn_stripe -grid sram -layer Metal5 -width $pdn_sram_width -pitch $pdn_sram_pitch -offset 4.0
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

    pdngen
}
