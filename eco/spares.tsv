# ==============================================================================
# spares.tsv  Spare gates and rewired pins of the format ECO
# ==============================================================================

# A source is written as a pin of release 1.1, which names the net that drove
# it there, or as a net of this change. Inputs that a gate line leaves out
# stay on the cluster's tie net, at 0.

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# spare            output net          inputs
spare_17_inv       eco_b3_n            A=u_decode.low1_reg[51]$_DFF_P_/D
spare_17_nor       eco_p32             A=eco_b3_n B=u_data.in_raw_reg[50]$_DFF_P_/QN
spare_34_nor       eco_p10             A=u_decode.low1_reg[49]$_DFF_P_/D B=u_decode.low1_reg[48]$_DFF_P_/D
spare_19_aoi       eco_p76             A1=u_decode.low1_reg[55]$_DFF_P_/D A2=u_decode.low1_reg[55]$_DFF_P_/D B1=u_decode.low1_reg[54]$_DFF_P_/D B2=u_decode.low1_reg[54]$_DFF_P_/D
spare_17_aoi       eco_p54             A1=u_decode.low1_reg[53]$_DFF_P_/D A2=u_decode.low1_reg[53]$_DFF_P_/D B1=u_decode.low1_reg[52]$_DFF_P_/D B2=u_decode.low1_reg[52]$_DFF_P_/D
spare_34_nand      eco_high_n          A=eco_p76 B=eco_p54
spare_17_nand      eco_low_n           A=eco_p32 B=eco_p10
spare_19_nor       eco_rgb9e5          A=eco_high_n B=eco_low_n
spare_34_inv       eco_known_old_n     A=u_decode.res1_format_entry_reg[10]$_DFF_P_/D
spare_34_oai       eco_known           A1=eco_known_old_n B1=eco_high_n B2=eco_low_n
spare_19_inv       eco_bytes1_old_n    A=u_decode.res1_format_entry_reg[8]$_DFF_P_/D
spare_19_oai       eco_bytes1          A1=eco_bytes1_old_n B1=eco_high_n B2=eco_low_n
spare_19_nand      eco_shift1_old_n    A=u_decode.res1_format_entry_reg[1]$_DFF_P_/D B=u_decode.res1_format_entry_reg[1]$_DFF_P_/D
spare_17_oai       eco_shift1          A1=eco_shift1_old_n B1=eco_high_n B2=eco_low_n
spare_34_aoi       eco_shift2_drop_n   A1=_45167_/B A2=_45167_/B B1=eco_rgb9e5 B2=eco_rgb9e5
spare_20_inv       eco_shift2_drop     A=eco_shift2_drop_n

# ------------------------------------------------------------------------------
# Rewired pins
# ------------------------------------------------------------------------------

# pin                                               new source
_45165_/B3                                          _45165_/C1
u_decode.res1_format_entry_reg[10]$_DFF_P_/D        eco_known
u_decode.res1_format_entry_reg[8]$_DFF_P_/D         eco_bytes1
u_decode.res1_format_entry_reg[1]$_DFF_P_/D         eco_shift1
_45167_/B                                           eco_shift2_drop
