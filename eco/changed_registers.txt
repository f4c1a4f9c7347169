# ==============================================================================
# changed_registers.txt  Registers that the format ECO changes
# ==============================================================================

u_decode.res1_format_entry_reg[1]$_DFF_P_
u_decode.res1_format_entry_reg[2]$_DFF_P_
u_decode.res1_format_entry_reg[4]$_DFF_P_
u_decode.res1_format_entry_reg[6]$_DFF_P_
u_decode.res1_format_entry_reg[8]$_DFF_P_
u_decode.res1_format_entry_reg[9]$_DFF_P_
u_decode.res1_format_entry_reg[10]$_DFF_P_
