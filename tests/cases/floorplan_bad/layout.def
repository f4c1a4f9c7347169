VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 147570 N DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_data.u_bank0 fakeram_256x128 + FIXED ( 60000 63840 ) N ;
    - u_data.u_bank1 fakeram_256x128 + FIXED ( 76720 63840 ) N ;
    - u_data.u_bank2 fakeram_256x128 + FIXED ( 93440 63840 ) N ;
    - u_data.u_bank3 fakeram_256x128 + FIXED ( 110160 63840 ) N ;
    - u_lookup.u_tag0 fakeram7_64x21 + FIXED ( 20000 20000 ) N ;
    - u_lookup.u_tag1 fakeram7_64x21 + FIXED ( 25510 20000 ) N ;
    - u_lookup.u_tag2 fakeram7_64x21 + FIXED ( 31020 20000 ) N ;
    - u_lookup.u_tag3 fakeram7_64x21 + FIXED ( 36530 20000 ) N ;
    - u_stage.u_resource fakeram7_64x256 + FIXED ( 164590 20000 ) FN ;
    - u_stage.u_sampler fakeram7_64x256 + FIXED ( 164590 66800 ) FN ;
    - u_pfq.u_queue fakeregfile_64x64 + FIXED ( 2160 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 0 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 0 ) N ;
    - pref_valid + NET pref_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 30000 150000 ) N ;
    - ureg_valid + NET ureg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -20 ) ( 80 20 ) + PLACED ( 0 75000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 120000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 121000 0 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - fill_data[0] ( PIN fill_data[0] ) + USE SIGNAL ;
    - pref_valid ( PIN pref_valid ) + USE SIGNAL ;
    - ureg_valid ( PIN ureg_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
