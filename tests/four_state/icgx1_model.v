// Behavioural model of the kit's ICGx1_ASAP7_75t_L for four-state simulation.
// The latch opens while CLK is low, so an unknown enable shows as an unknown
// gated clock.
module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
