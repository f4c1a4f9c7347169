VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
COMPONENTS 22 ;
    - u_data.g_bank\[0\].u_bank.u_ram fakeram_256x128 + FIXED ( 150000 10000 ) N ;
    - u_data.fill_data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - u_data.fill_data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
    - u_data._301_ AO21x1_ASAP7_75t_R + PLACED ( 24000 20000 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_0_inv INVx4_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
    - spare_0_buf BUFx4f_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 15000 10000 ) N ;
    - spare_0_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - spare_1_inv INVx4_ASAP7_75t_R + PLACED ( 11000 30000 ) N ;
    - spare_1_buf BUFx4f_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - spare_1_nand NAND2x1_ASAP7_75t_R + PLACED ( 13000 30000 ) N ;
    - spare_1_nor NOR2x1_ASAP7_75t_R + PLACED ( 14000 30000 ) N ;
    - spare_1_aoi AOI22x1_ASAP7_75t_R + PLACED ( 15000 30000 ) N ;
    - spare_1_oai OAI22x1_ASAP7_75t_R + PLACED ( 16000 30000 ) N ;
    - spare_1_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 17000 30000 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ;
    - clock_leaf ( clkbuf_0_core_clk Y ) ( spare_1_flop CLK ) ( u_data.fill_data_reg\[0\] CLK ) ( u_data.fill_data_reg\[1\] CLK ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_inv A ) ( spare_0_buf A ) ( spare_0_nand A ) ( spare_0_nand B )
      ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 )
      ( spare_0_flop D ) ( spare_0_flop CLK ) ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_inv A ) ( spare_1_buf A ) ( spare_1_nand A ) ( spare_1_nand B )
      ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 ) ( spare_1_aoi B1 ) ( spare_1_aoi B2 )
      ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_flop D ) ;
    - u_data._500_ ( u_data._301_ Y ) ( spare_1_oai B2 ) ;
END NETS
END DESIGN
