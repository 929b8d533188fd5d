`include "miter.svh"

// Two windows behind one input unit, the second with slot 3 loaded on every edge, and the invariants
// that make their agreement provable by induction.
module slot_miter
  import eeu_pkg::*;
(
  `MITER_WINDOW_PORTS
);

  `MITER_CONTROL

  // INPUT UNIT
  `MITER_INPUT_UNIT

  // BOTH COPIES
  `MITER_WINDOWS

  // INPUT UNIT STATES
  `MITER_INPUT_STATES

  logic                           line_open;
  logic signed [POSITION_BITS-1:0] line_last;

  assign line_open = u_input.state == STATE_LINE || u_input.state == STATE_FILL;
  assign line_last = POSITION_BITS'(u_input.own_beats) - POSITION_BITS'(1)
                     + (u_input.own_overlap_right ? POSITION_BITS'(OVERLAP_BEATS) : '0);

  always_comb begin
    // Window outputs
    assert (win_valid[0] == win_valid[1] && win_real[0] == win_real[1] && win_odd_line[0] == win_odd_line[1]);
    assert (win[0] == win[1]);

    // Register settings and open line
    `include "line_checks.svh"
    if (u_input.state == STATE_BORDER_FIRST && u_input.own_overlap_right) begin
      assert (overlap_write && overlap_slot == SLOT_BITS'(3));
    end
    assert (row_shift == (u_input.state == STATE_BORDER_SECOND));
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      if (row_overlap[row] && row_slot[row][1]) assert (u_input.row_right[row]);
    end

    // Window registers
    `include "window_checks.svh"
    if (u_input.state == STATE_BORDER_SECOND && u_input.own_overlap_right) begin
      assert (u_reference.g_slot[3].slot_byte == u_mutant.g_slot[3].slot_byte);
    end
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      for (int slot = 0; slot < OVERLAP_SLOTS - 1; slot++) begin
        assert (u_reference.row_overlap_data[row][slot] == u_mutant.row_overlap_data[row][slot]);
      end
      if (u_input.row_right[row]) begin
        assert (u_reference.row_overlap_data[row][3] == u_mutant.row_overlap_data[row][3]);
      end
    end
  end

endmodule
