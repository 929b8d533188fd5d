// AND gate of one trap decision on a kit cell, so that synthesis keeps it apart behind its enable.
module eeu_decision_gate (
  input  logic enable,
  input  logic condition,
  output logic decision
);

  (* keep *) sg13g2_and2_1 u_cell (
    .A (enable),
    .B (condition),
    .X (decision)
  );

endmodule
