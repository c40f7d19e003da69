# IHP SG13G2 cell facts used by both levels

set site CoreSite

# plain flop and its scan twin, with the same pins plus SCD and SCE
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Repair may not add these. Latches, three-state cells, the bus holder and
# the clock gates come only through wrappers, and fill, decap and antenna
# cells are placed by their own steps.
set dont_use {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}

# supply pins of the cells and the SRAMs
set power_pins {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins {^VSS$ ^VSS!$}

# Port pins on Metal3 are as wide as its wires and just long enough for its
# least area (0.144 um2).
set pin_size {0.72 0.20}
