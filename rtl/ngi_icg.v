// Latch-based clock gate, replaced by the kit's integrated gate in synthesis.
module ngi_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latched;

  // The latch is open while clk is low, so the enable cannot change under a high phase.
  always_latch begin
    if (!clk)
      en_latched = en | test_en;
  end

  assign gclk = clk & en_latched;

endmodule
