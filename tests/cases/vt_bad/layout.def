VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12500 ) ;
COMPONENTS 21 ;
    - u_data.u_bank0 fakeram_256x128 ;
    - TAP_0 TAPCELL_ASAP7_75t_R ;
    - TAP_1 TAPCELL_ASAP7_75t_R ;
    - TAP_2 TAPCELL_ASAP7_75t_R ;
    - TAP_3 TAPCELL_ASAP7_75t_R ;
    - TAP_4 TAPCELL_ASAP7_75t_R ;
    - TAP_5 TAPCELL_ASAP7_75t_R ;
    - TAP_6 TAPCELL_ASAP7_75t_R ;
    - TAP_7 TAPCELL_ASAP7_75t_R ;
    - TAP_8 TAPCELL_ASAP7_75t_R ;
    - TAP_9 TAPCELL_ASAP7_75t_R ;
    - u_pfq.entry_reg\[0\] SDFHx1_ASAP7_75t_R ;
    - u_pfq.entry_reg\[1\] SDFHx1_ASAP7_75t_R ;
    - u_pfq._101_ NAND2xp5_ASAP7_75t_R ;
    - u_pfq._102_ INVx1_ASAP7_75t_L ;
    - u_pfq._103_ AO21x1_ASAP7_75t_R ;
    - u_pfq._104_ NOR2xp33_ASAP7_75t_L ;
    - u_pfq._105_ BUFx2_ASAP7_75t_R ;
    - u_lookup._201_ NAND2xp5_ASAP7_75t_SL ;
    - u_lookup._202_ AO21x1_ASAP7_75t_SL ;
    - u_lookup._203_ INVx2_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
