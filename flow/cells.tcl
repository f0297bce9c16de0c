# Cell roles

# Barred from synthesis and repair
set cells_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
}

# Delay cells stay out of synthesis and return for hold repair
set cells_delay {
    sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1
}

set cells_tie_high {sg13g2_tiehi L_HI}
set cells_tie_low {sg13g2_tielo L_LO}
set cells_port_driver sg13g2_buf_4
set cells_clock_gate sg13g2_slgcp_1

# Scan twins of the plain flops
set cells_scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set cells_scan_pins {data D scan_data SCD scan_enable SCE clock CLK output Q}

set cells_fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

set cells_antenna_diode sg13g2_antennanp
