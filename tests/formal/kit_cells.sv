// Behavioural models of the kit cells that the RTL instantiates, for the mutant proofs.
module sg13g2_mux2_1 (input logic A0, A1, S, output logic X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux4_1 (input logic A0, A1, A2, A3, S0, S1, output logic X);
  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule

module sg13g2_slgcp_1 (input logic CLK, GATE, SCE, output logic GCLK);
  logic open;

  always_latch begin
    if (!CLK) open = GATE || SCE;
  end

  assign GCLK = CLK && open;
endmodule
