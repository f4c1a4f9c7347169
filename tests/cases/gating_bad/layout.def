VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12500 ) ;
COMPONENTS 13 ;
    - u_clkrst.gen_core_gate\[0\].u_gate.u_cell ICGx1_ASAP7_75t_R ;
    - u_pfq.u_request_gate.u_cell ICGx1_ASAP7_75t_R ;
    - u_pfq.u_extra_gate.u_cell ICGx1_ASAP7_75t_R ;
    - u_lookup.u_t_gate.u_cell ICGx1_ASAP7_75t_R ;
    - clkbuf_0 BUFx2_ASAP7_75t_R ;
    - u_pfq.entry_reg\[0\] SDFHx1_ASAP7_75t_R ;
    - u_pfq.entry_reg\[1\] SDFHx1_ASAP7_75t_R ;
    - u_pfq.entry_reg\[2\] SDFHx1_ASAP7_75t_R ;
    - u_pfq.entry_reg\[3\] SDFHx1_ASAP7_75t_R ;
    - u_pfq.moved_reg SDFHx1_ASAP7_75t_R ;
    - u_pfq.deep_reg SDFHx1_ASAP7_75t_R ;
    - u_lookup.orphan_reg SDFHx1_ASAP7_75t_R ;
    - u_lookup.borrowed_reg SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - gate_enable + NET gate_enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_clkrst.gen_core_gate\[0\].u_gate.u_cell CLK ) ( u_lookup.u_t_gate.u_cell CLK )
      ( u_pfq.moved_reg CLK ) + USE SIGNAL ;
    - gate_enable ( PIN gate_enable ) ( u_clkrst.gen_core_gate\[0\].u_gate.u_cell ENA ) ( u_pfq.u_request_gate.u_cell ENA )
      ( u_pfq.u_extra_gate.u_cell ENA ) ( u_lookup.u_t_gate.u_cell ENA ) + USE SIGNAL ;
    - unit_clk_0 ( u_clkrst.gen_core_gate\[0\].u_gate.u_cell GCLK ) ( u_pfq.u_request_gate.u_cell CLK ) ( u_lookup.borrowed_reg CLK ) + USE SIGNAL ;
    - request_clk ( u_pfq.u_request_gate.u_cell GCLK ) ( u_pfq.entry_reg\[0\] CLK ) ( u_pfq.entry_reg\[1\] CLK ) ( u_pfq.entry_reg\[2\] CLK )
      ( clkbuf_0 A ) ( u_pfq.u_extra_gate.u_cell CLK ) + USE SIGNAL ;
    - request_clk_buffered ( clkbuf_0 Y ) ( u_pfq.entry_reg\[3\] CLK ) + USE SIGNAL ;
    - extra_clk ( u_pfq.u_extra_gate.u_cell GCLK ) ( u_pfq.deep_reg CLK ) + USE SIGNAL ;
    - lookup_clk ( u_lookup.u_t_gate.u_cell GCLK ) ( u_lookup.orphan_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
