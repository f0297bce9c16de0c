# Flow settings

# Outline, fixed at the RTL freeze
set floor_die_width 2386.08
set floor_die_height 1500.66
set floor_notch_width 708.00
set floor_notch_height 601.02
set floor_margin 9.6
set floor_west_leg_least 1659.0
set floor_utilization_most 0.60

# The diversity derivative at four fingers has the bound that the plan derives from the densest routed region
if {[info exists ::env(DESIGN_DEFINES)] && "OVSF_RAKE_STTD" in $::env(DESIGN_DEFINES)
        && "OVSF_RAKE_FOUR_FINGERS" in $::env(DESIGN_DEFINES)} {
    set floor_utilization_most 0.634
}

# Macro strips
set strip_edge_gap 30.0
set strip_column_gap 30.0
set strip_energy_gap 30.0
set strip_lane_share 0.40
set macro_halo 10.0
set sram_pin_rows 20.0
set notch_inset 0.5
set row_least_width 110.0

# Routing
set route_layer_low Metal2
set route_layer_high Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement
set place_density 0.60
set place_seed 1
set place_setup_margin 0.1

# Tie cells of the SRAMs' constant pins: up to the fanout limit, over four bits of the widest SRAM
set ties_group_most 8
set ties_span_most 40.0

# Scan
set scan_chains_clk 7
set scan_chains_pclk 1

# Overrides from the make command line
foreach {variable name} {place_density PLACE_DENSITY place_seed PLACE_SEED} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

# Clock tree
set cts_leaf_skew 0.06
set cts_advance_least 0.8
set cts_hold_margin 0.05
set cts_hold_uncertainty 0.05
set cts_pad_step 0.12
set cts_balance_rounds 5

# Routing stages
set route_hold_margin 0.03
set route_antenna_margin 10
