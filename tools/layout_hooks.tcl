# Layout steps that take options of the team's layout tool (laypnr) which OpenROAD lacks.
# flow/setup.tcl defines each procedure with OpenROAD's options alone, and sources this file when
# the Makefile names it (LAYOUT_HOOKS in tools.mk), so that these definitions replace them.

# Setup repair that changes the cells of failing paths alone (-few_cells): the tool otherwise sizes
# all cells together before detailed routing, most of them on paths that met.
proc flow_repair_setup_failing {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Hold repair that pads only the ends that miss the margin (-hold_missed_only): the tool otherwise
# keeps slack in hand at ends that meet it. On the sttd global routes of release 1.0 that took
# 484 buffers for 38 failing ends, against 39 with the option.
proc flow_repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
