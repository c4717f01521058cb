// Behavioural model of the kit's clock gate with scan enable (sg13g2_slgcp_1), for the
// runs of scripts/assertion_mutants.sh in Verilator: the enable is latched while the clock
// is low, and the gated clock is the clock while the latch holds 1.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
