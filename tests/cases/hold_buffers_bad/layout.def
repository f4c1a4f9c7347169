VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12500 ) ;
COMPONENTS 14 ;
    - u_data.u_bank0 fakeram_256x128 ;
    - TAP_0 TAPCELL_ASAP7_75t_R ;
    - TAP_1 TAPCELL_ASAP7_75t_R ;
    - u_data.fill_data_reg\[0\] SDFHx1_ASAP7_75t_R ;
    - u_data.fill_data_reg\[1\] SDFHx1_ASAP7_75t_R ;
    - u_data.fill_data_reg\[2\] SDFHx1_ASAP7_75t_R ;
    - u_data.fill_data_reg\[3\] SDFHx1_ASAP7_75t_R ;
    - u_data._301_ AO21x1_ASAP7_75t_R ;
    - u_data._302_ NAND2xp5_ASAP7_75t_R ;
    - rebuffer7 BUFx2_ASAP7_75t_R ;
    - input12 BUFx2_ASAP7_75t_R ;
    - hold1 BUFx2_ASAP7_75t_R ;
    - hold2 BUFx2_ASAP7_75t_R ;
    - hold3 HB1xp67_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
