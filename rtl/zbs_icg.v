// Clock gate: the cell passes clk while en, latched in the low phase, or test_en is high. A bank whose
// registers have a reset adds the reset to en, so that its registers take their reset value at the clock edges
// of the reset as they do on a free clock; the reset input holds them as well.
module zbs_icg (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE(en),
    .SCE(test_en),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
