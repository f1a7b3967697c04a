# ------------------------------------------------------------------
# hje_top_eco.tcl
# Settings of the top's metal-only ECO
# ------------------------------------------------------------------

# ==================================================================
# Change
# ==================================================================
# Points whose function the patched RTL changes: SLVERR on unmapped
# AXI4-Lite addresses reaches the response codes' upper bits alone
set eco_points               {s_axil_bresp[1] s_axil_rresp[1]}

# ==================================================================
# Spares
# ==================================================================
# Gate types of a spare cluster (flow/spares.tcl) with their count in
# it, the only types that the cone may be mapped to
set eco_spare_gates {
    INVx1_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI22x1_ASAP7_75t_L  1
    OAI22x1_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_L    1
}

# Mapping rounds: each round prices a gate type by the clusters that its
# count took in the round before
set eco_map_rounds           8

# Spares left out of the change, with their types. The output pin of
# spare_axil_2_nand_1 is reached only from an M2 landing 3 nm inside the
# corner spacing of the end of a held M2 wire (net _03015_).
set eco_spare_exclude {
    spare_axil_2_nand_1  NAND2x1_ASAP7_75t_L
}
