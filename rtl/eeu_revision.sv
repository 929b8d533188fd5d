// Stepping code built from one tie-high and one tie-low cell per bit.
module eeu_revision #(
  parameter logic [15:0] CODE = 16'h0001
) (
  output logic [15:0] code
);

  // Both ties of a bit stay in the layout, so a later stepping changes the code in metal alone.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign code[bit_index] = CODE[bit_index] ? high : low;
  end

endmodule
