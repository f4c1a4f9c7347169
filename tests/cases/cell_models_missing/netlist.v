// ===========================================================================
// netlist.v : a cell that has no model
// ===========================================================================

module dfu (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL _101_ (.A(a), .B(b), .Y(n1));
  NAND7x1_ASAP7_75t_R _102_ (.A(n1), .B(b), .Y(y));
endmodule
