`include "miter.svh"

// Two windows behind one input unit, the second without reset, each with its own plane. The planes must
// agree on valid and on every output in a valid cycle. The counters follow each window load through the
// plane, so that every stage is known to agree once the load that it holds is the third after a reset.
module plane_reset_miter
  import eeu_pkg::*;
(
  `MITER_PLANE_PORTS
);

  `MITER_CONTROL

  // INPUT UNIT
  `MITER_INPUT_UNIT

  // BOTH COPIES
  localparam int TRAP_BITS = TRAP_ROWS * TRAP_COLS * PIXEL_BITS;

  `MITER_PLANES

  // LOADS SINCE RESET, AT THE WINDOW AND AT THE TONE UNIT
  localparam int COUNT_MAX = 31;
  localparam int SETTLED = 3;                        // loads after which the windows agree
  localparam int REAL_AFTER = 23;                    // a real beat comes after a whole line

  logic [4:0] loads;                                 // window loads
  logic [4:0] taken;                                 // beats taken by the tone unit
  logic [4:0] loads_1;                               // loads, one to three cycles ago
  logic [4:0] loads_2;
  logic [4:0] loads_3;
  logic       out_ok;                                // tone register from agreeing inputs
  logic       transport_ok;

  logic       valid_1;
  logic       valid_2;
  logic       tag_valid;
  logic [2:0] in_flight;
  logic       held_ok;
  logic       previous_ok;

  assign valid_1 = u_plane_reference.u_classify.valid_1;
  assign valid_2 = u_plane_reference.u_classify.valid_2;
  assign tag_valid = u_plane_reference.tag_valid;
  assign in_flight = 3'(win_valid[0]) + 3'(valid_1) + 3'(valid_2) + 3'(tag_valid);
  assign held_ok = taken == '0 || taken >= 5'(SETTLED);
  assign previous_ok = taken <= 5'd1 || taken >= 5'(SETTLED + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loads <= '0;
      taken <= '0;
      loads_1 <= '0;
      loads_2 <= '0;
      loads_3 <= '0;
      out_ok <= 1'b1;
      transport_ok <= 1'b1;
    end else begin
      if (beat_valid && loads != 5'(COUNT_MAX)) begin
        loads <= loads + 5'd1;
      end
      if (tag_valid && taken != 5'(COUNT_MAX)) begin
        taken <= taken + 5'd1;
      end
      loads_1 <= loads;
      loads_2 <= loads_1;
      loads_3 <= loads_2;
      out_ok <= held_ok && previous_ok && loads_3 >= 5'(SETTLED);
      transport_ok <= out_ok;
    end
  end

  // INPUT UNIT STATES
  `MITER_INPUT_STATES

  logic                            line_open;
  logic                            line_done;
  logic signed [POSITION_BITS-1:0] line_first;
  logic signed [POSITION_BITS-1:0] line_last;
  logic signed [POSITION_BITS-1:0] line_loads;
  logic signed [POSITION_BITS-1:0] loads_wide;

  assign line_open = u_input.state == STATE_LINE || u_input.state == STATE_FILL;
  assign line_done = u_input.state == STATE_BORDER_FIRST || u_input.state == STATE_BORDER_SECOND
                     || u_input.state == STATE_HELD || u_input.state == STATE_WAIT;
  assign line_first = u_input.own_overlap_left ? -POSITION_BITS'(OVERLAP_BEATS) : '0;
  assign line_last = POSITION_BITS'(u_input.own_beats) - POSITION_BITS'(1)
                     + (u_input.own_overlap_right ? POSITION_BITS'(OVERLAP_BEATS) : '0);
  assign line_loads = u_input.position - line_first;
  assign loads_wide = POSITION_BITS'(loads);

  // STAGES OF EACH PLANE
  logic [1:0][DELAY_WINDOW_TO_TONE-1:0][PIXEL_BITS+TRAP_BITS+2:0] delay_stage;

  assign delay_stage[0] = u_plane_reference.u_window_delay.g_line.stage;
  assign delay_stage[1] = u_plane_mutant.u_window_delay.g_line.stage;

  always_comb begin
    // Plane outputs and tone register
    `include "plane_checks.svh"

    // Held beat
    assert (u_plane_reference.u_tone.held_real == u_plane_mutant.u_tone.held_real);
    assert (u_plane_reference.u_tone.held_odd_line == u_plane_mutant.u_tone.held_odd_line);
    assert (u_plane_reference.u_tone.held_threshold == u_plane_mutant.u_tone.held_threshold);
    if (held_ok) begin
      assert (u_plane_reference.u_tone.held_tag == u_plane_mutant.u_tone.held_tag);
      assert (u_plane_reference.u_tone.held_window == u_plane_mutant.u_tone.held_window);
    end
    if (previous_ok) begin
      assert (u_plane_reference.u_tone.previous_tag == u_plane_mutant.u_tone.previous_tag);
    end
    if (u_plane_reference.u_tone.held_real) begin
      assert (taken >= 5'(REAL_AFTER - 4));
    end

    // Classifier and window delay
    `include "delay_checks.svh"
    for (int stage = 0; stage < DELAY_WINDOW_TO_TONE; stage++) begin
      assert (delay_stage[0][stage][2:0] == delay_stage[1][stage][2:0]);
      assert (delay_stage[0][stage][PIXEL_BITS+TRAP_BITS+2:TRAP_BITS+3] == delay_stage[1][stage][PIXEL_BITS+TRAP_BITS+2:TRAP_BITS+3]);
    end
    if (loads_1 >= 5'(SETTLED)) begin
      assert (u_plane_reference.u_classify.ink == u_plane_mutant.u_classify.ink);
      assert (delay_stage[0][0] == delay_stage[1][0]);
    end
    if (loads_2 >= 5'(SETTLED)) begin
      assert (u_plane_reference.u_classify.run_h == u_plane_mutant.u_classify.run_h);
      assert (u_plane_reference.u_classify.run_v == u_plane_mutant.u_classify.run_v);
      assert (u_plane_reference.u_classify.run_d1 == u_plane_mutant.u_classify.run_d1);
      assert (u_plane_reference.u_classify.run_d2 == u_plane_mutant.u_classify.run_d2);
      assert (u_plane_reference.u_classify.centre == u_plane_mutant.u_classify.centre);
      assert (u_plane_reference.u_classify.solid == u_plane_mutant.u_classify.solid);
      assert (u_plane_reference.u_classify.dot == u_plane_mutant.u_classify.dot);
      assert (delay_stage[0][1] == delay_stage[1][1]);
    end
    if (loads_3 >= 5'(SETTLED)) begin
      assert (u_plane_reference.u_classify.tag == u_plane_mutant.u_classify.tag);
      assert (delay_stage[0][2] == delay_stage[1][2]);
    end

    // Loads through the pipeline
    assert (loads >= loads_1 && loads_1 >= loads_2 && loads_2 >= loads_3 && loads >= taken);
    if (loads != 5'(COUNT_MAX)) begin
      assert (6'(loads) == 6'(taken) + 6'(in_flight));
    end else begin
      assert (6'(taken) + 6'(in_flight) >= 6'(COUNT_MAX - 1));
    end
    if (tag_valid && loads_3 != 5'(COUNT_MAX)) assert (6'(loads_3) == 6'(taken) + 6'd1);
    if (valid_2 && loads_2 != 5'(COUNT_MAX)) assert (6'(loads_2) == 6'(taken) + 6'(tag_valid) + 6'd1);
    if (valid_1 && loads_1 != 5'(COUNT_MAX)) assert (6'(loads_1) == 6'(taken) + 6'(tag_valid) + 6'(valid_2) + 6'd1);
    if (win_real[0]) assert (loads >= 5'(REAL_AFTER));
    for (int stage = 0; stage < DELAY_WINDOW_TO_TONE; stage++) begin
      if (delay_stage[0][stage][1]) assert (loads >= 5'(REAL_AFTER));
    end
    if (delay_stage[0][0][1]) assert (loads_1 >= 5'(REAL_AFTER));
    if (delay_stage[0][1][1]) assert (loads_2 >= 5'(REAL_AFTER));
    if (delay_stage[0][2][1]) assert (loads_3 >= 5'(REAL_AFTER));

    // Window outputs from the third load on
    assert (win_valid[0] == win_valid[1] && win_real[0] == win_real[1] && win_odd_line[0] == win_odd_line[1]);
    for (int col = 0; col < WIN_COLS; col++) begin
      if (col >= WIN_COLS - LANES * ((loads > 5'd3) ? 3 : int'(loads))) begin
        for (int row = 0; row < WIN_ROWS; row++) begin
          assert (win[0][row][col] == win[1][row][col]);
        end
      end
    end

    // Register settings, open and finished lines
    `include "line_checks.svh"
    if (line_open) begin
      assert (u_input.position > line_first && u_input.position <= line_last);
      assert (loads >= 5'(REAL_AFTER) || u_input.line_count != 2'd0
              || line_loads <= loads_wide + POSITION_BITS'(beat_valid));
    end
    if (line_done || u_input.line_count != 2'd0) begin
      assert (loads >= 5'(REAL_AFTER));
    end
    if (beat_output) begin
      assert (u_input.line_count == 2'd2);
    end

    // Window registers
    assert (u_reference.newest_output == u_mutant.newest_output);
    assert (u_reference.newest_odd_line == u_mutant.newest_odd_line);
    assert (!u_reference.newest_output || loads >= 5'(REAL_AFTER));
    assert (u_reference.g_slot[0].slot_byte == u_mutant.g_slot[0].slot_byte);
    assert (u_reference.g_slot[1].slot_byte == u_mutant.g_slot[1].slot_byte);
    assert (u_reference.g_slot[2].slot_byte == u_mutant.g_slot[2].slot_byte);
    assert (u_reference.g_slot[3].slot_byte == u_mutant.g_slot[3].slot_byte);
    assert (u_reference.row_overlap_data == u_mutant.row_overlap_data);
  end

endmodule
