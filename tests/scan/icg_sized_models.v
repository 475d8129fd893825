// Behavioural models of the kit's ICGx2 and ICGx4 clock gates for the scan
// shift simulation. They share ICGx1's function (tests/four_state/icgx1_model.v)
// and differ only in drive strength, which a zero-delay simulation does not
// see. The flow sizes each clock gate by its register count.
module ICGx2_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);
  ICGx1_ASAP7_75t_L gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);
  ICGx1_ASAP7_75t_L gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule
