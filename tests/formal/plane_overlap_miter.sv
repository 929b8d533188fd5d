`include "miter.svh"

// Two windows behind one input unit, the second with bit 0 of row 1, slot 0 of its overlap store stuck at 0,
// each with its own plane. The planes must agree on valid and on every output in a valid cycle. The monitor
// follows column -4 of each line with left overlap (the first beat's lane 0, which alone reads slot 0)
// through the window and the plane, with each window load's copy of it.
module plane_overlap_miter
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

  // COLUMN -4 THROUGH THE WINDOW AND THE PLANE
  logic [WIN_COLS-1:0] first_column;                 // window columns that hold it
  logic                first_read;
  logic [WIN_COLS-1:0] column_1;                     // first_column one to three cycles ago
  logic [WIN_COLS-1:0] column_2;
  logic [WIN_COLS-1:0] column_3;
  logic [WIN_COLS-1:0] held_column;                  // of the beat that the tone unit holds
  logic [WIN_COLS-1:0] previous_column;              // of the beat before it
  logic                out_ok;
  logic                transport_ok;

  always_comb begin
    first_read = 1'b0;
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      first_read |= row_overlap[row] && !row_sram[row] && row_slot[row] == '0;
    end
  end

  logic valid_1;
  logic valid_2;
  logic tag_valid;

  assign valid_1 = u_plane_reference.u_classify.valid_1;
  assign valid_2 = u_plane_reference.u_classify.valid_2;
  assign tag_valid = u_plane_reference.tag_valid;

  // Marks of a window load: lane 0's tag reads columns 0 to 4, lane 1's 1 to 5, the trap window 1 to 4.
  function automatic logic lane_0(input logic [WIN_COLS-1:0] column);
    return |column[4:0];
  endfunction

  function automatic logic lane_1(input logic [WIN_COLS-1:0] column);
    return |column[5:1];
  endfunction

  function automatic logic trap(input logic [WIN_COLS-1:0] column);
    return |column[4:1];
  endfunction

  // The next window load holds column -4 two columns further left. A new column -4 follows a load whose
  // centre beat is a border beat.
  function automatic logic follows(input logic [WIN_COLS-1:0] earlier, input logic earlier_real,
                                   input logic [WIN_COLS-1:0] later);
    return later[2] == earlier[4] && later[0] == earlier[2] && !(later[4] && earlier_real);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column <= '0;
      column_1 <= '0;
      column_2 <= '0;
      column_3 <= '0;
      held_column <= '0;
      previous_column <= '0;
      out_ok <= 1'b1;
      transport_ok <= 1'b1;
    end else begin
      if (beat_valid) begin
        first_column <= {1'b0, first_read, first_column[WIN_COLS-1:LANES]};
      end
      column_1 <= first_column;
      column_2 <= column_1;
      column_3 <= column_2;
      if (tag_valid) begin
        held_column <= column_3;
        previous_column <= held_column;
      end
      out_ok <= !lane_0(held_column) && !lane_1(held_column) && !trap(held_column) && !lane_1(previous_column)
                && !lane_0(column_3);
      transport_ok <= out_ok;
    end
  end

  // Window load that the next valid stage follows, and whether its centre beat is real
  logic [WIN_COLS-1:0] before_3;
  logic [WIN_COLS-1:0] before_2;
  logic [WIN_COLS-1:0] before_1;
  logic [WIN_COLS-1:0] before_window;
  logic                before_3_real;
  logic                before_2_real;
  logic                before_1_real;
  logic                before_window_real;
  logic                latest_real;

  assign before_3 = held_column;
  assign before_2 = tag_valid ? column_3 : before_3;
  assign before_1 = valid_2 ? column_2 : before_2;
  assign before_window = valid_1 ? column_1 : before_1;
  assign before_3_real = u_plane_reference.u_tone.held_real;
  assign before_2_real = tag_valid ? u_plane_reference.u_window_delay.g_line.stage[2][1] : before_3_real;
  assign before_1_real = valid_2 ? u_plane_reference.u_window_delay.g_line.stage[1][1] : before_2_real;
  assign before_window_real = valid_1 ? u_plane_reference.u_window_delay.g_line.stage[0][1] : before_1_real;
  assign latest_real = win_valid[0] ? win_real[0] : before_window_real;

  // INPUT UNIT STATES
  `MITER_INPUT_STATES

  logic                            line_open;
  logic                            between_lines;
  logic signed [POSITION_BITS-1:0] line_first;
  logic signed [POSITION_BITS-1:0] line_last;

  assign line_open = u_input.state == STATE_LINE || u_input.state == STATE_FILL;
  assign between_lines = u_input.state == STATE_IDLE || u_input.state == STATE_DROP || u_input.state == STATE_HELD
                         || u_input.state == STATE_WAIT;
  assign line_first = u_input.own_overlap_left ? -POSITION_BITS'(OVERLAP_BEATS) : '0;
  assign line_last = POSITION_BITS'(u_input.own_beats) - POSITION_BITS'(1)
                     + (u_input.own_overlap_right ? POSITION_BITS'(OVERLAP_BEATS) : '0);

  // STAGES OF EACH PLANE
  logic [1:0][DELAY_WINDOW_TO_TONE-1:0][PIXEL_BITS+TRAP_BITS+2:0] delay_stage;
  logic [DELAY_WINDOW_TO_TONE-1:0][WIN_COLS-1:0]       delay_column;

  assign delay_stage[0] = u_plane_reference.u_window_delay.g_line.stage;
  assign delay_stage[1] = u_plane_mutant.u_window_delay.g_line.stage;
  assign delay_column = {column_3, column_2, column_1};

  always_comb begin
    // Plane outputs and tone register
    `include "plane_checks.svh"

    // Held beat
    assert (u_plane_reference.u_tone.held_real == u_plane_mutant.u_tone.held_real);
    assert (u_plane_reference.u_tone.held_odd_line == u_plane_mutant.u_tone.held_odd_line);
    assert (u_plane_reference.u_tone.held_threshold == u_plane_mutant.u_tone.held_threshold);
    if (!lane_0(held_column)) assert (u_plane_reference.u_tone.held_tag[0] == u_plane_mutant.u_tone.held_tag[0]);
    if (!lane_1(held_column)) assert (u_plane_reference.u_tone.held_tag[1] == u_plane_mutant.u_tone.held_tag[1]);
    if (!trap(held_column)) assert (u_plane_reference.u_tone.held_window == u_plane_mutant.u_tone.held_window);
    if (!lane_1(previous_column)) begin
      assert (u_plane_reference.u_tone.previous_tag == u_plane_mutant.u_tone.previous_tag);
    end
    if (u_plane_reference.u_tone.held_real) begin
      assert (held_column == '0 && !lane_1(previous_column));
    end

    // Classifier and window delay
    `include "delay_checks.svh"
    for (int stage = 0; stage < DELAY_WINDOW_TO_TONE; stage++) begin
      assert (delay_stage[0][stage][2:0] == delay_stage[1][stage][2:0]);
      assert (delay_stage[0][stage][PIXEL_BITS+TRAP_BITS+2:TRAP_BITS+3] == delay_stage[1][stage][PIXEL_BITS+TRAP_BITS+2:TRAP_BITS+3]);
      if (!trap(delay_column[stage])) assert (delay_stage[0][stage] == delay_stage[1][stage]);
      if (delay_column[stage] != '0) assert (!delay_stage[0][stage][1]);
    end
    for (int col = 0; col < WIN_COLS; col++) begin
      assert (u_plane_reference.u_classify.ink[0][col] == u_plane_mutant.u_classify.ink[0][col]);
      if (!column_1[col]) begin
        for (int row = 1; row < WIN_ROWS; row++) begin
          assert (u_plane_reference.u_classify.ink[row][col] == u_plane_mutant.u_classify.ink[row][col]);
        end
      end
    end
    if (!lane_0(column_2)) begin
      assert (u_plane_reference.u_classify.run_h[0] == u_plane_mutant.u_classify.run_h[0]);
      assert (u_plane_reference.u_classify.run_v[0] == u_plane_mutant.u_classify.run_v[0]);
      assert (u_plane_reference.u_classify.run_d1[0] == u_plane_mutant.u_classify.run_d1[0]);
      assert (u_plane_reference.u_classify.run_d2[0] == u_plane_mutant.u_classify.run_d2[0]);
      assert (u_plane_reference.u_classify.centre[0] == u_plane_mutant.u_classify.centre[0]);
      assert (u_plane_reference.u_classify.solid[0] == u_plane_mutant.u_classify.solid[0]);
      assert (u_plane_reference.u_classify.dot[0] == u_plane_mutant.u_classify.dot[0]);
    end
    if (!lane_1(column_2)) begin
      assert (u_plane_reference.u_classify.run_h[1] == u_plane_mutant.u_classify.run_h[1]);
      assert (u_plane_reference.u_classify.run_v[1] == u_plane_mutant.u_classify.run_v[1]);
      assert (u_plane_reference.u_classify.run_d1[1] == u_plane_mutant.u_classify.run_d1[1]);
      assert (u_plane_reference.u_classify.run_d2[1] == u_plane_mutant.u_classify.run_d2[1]);
      assert (u_plane_reference.u_classify.centre[1] == u_plane_mutant.u_classify.centre[1]);
      assert (u_plane_reference.u_classify.solid[1] == u_plane_mutant.u_classify.solid[1]);
      assert (u_plane_reference.u_classify.dot[1] == u_plane_mutant.u_classify.dot[1]);
    end
    if (!lane_0(column_3)) assert (u_plane_reference.u_classify.tag[0] == u_plane_mutant.u_classify.tag[0]);
    if (!lane_1(column_3)) assert (u_plane_reference.u_classify.tag[1] == u_plane_mutant.u_classify.tag[1]);

    // Succession of window loads through the plane
    if (tag_valid) assert (follows(before_3, before_3_real, column_3));
    if (valid_2) assert (follows(before_2, before_2_real, column_2));
    if (valid_1) assert (follows(before_1, before_1_real, column_1));
    if (win_valid[0]) assert (follows(before_window, before_window_real, first_column));
    else assert (first_column == before_window);
    if (beat_valid && first_read) assert (!latest_real);
    if (between_lines && !beat_valid) assert (!latest_real);

    // Windows
    assert (win_valid[0] == win_valid[1] && win_real[0] == win_real[1] && win_odd_line[0] == win_odd_line[1]);
    for (int col = 0; col < WIN_COLS; col++) begin
      assert (win[0][0][col] == win[1][0][col]);
      for (int row = 1; row < WIN_ROWS; row++) begin
        assert (win[0][row][col][PIXEL_BITS-1:1] == win[1][row][col][PIXEL_BITS-1:1]);
        assert (first_column[col] || win[0][row][col][0] == win[1][row][col][0]);
      end
    end
    for (int col = 1; col < WIN_COLS; col += LANES) begin
      assert (!first_column[col] && !column_1[col] && !column_2[col] && !column_3[col] && !held_column[col]
              && !previous_column[col]);
    end
    if (first_column != '0) assert (!win_real[0]);

    // Column -4 and the beats around it at the input
    if (beat_valid && first_read) begin
      assert (line_open && u_input.own_overlap_left && u_input.position == -1);
      assert (!u_reference.newest_output);
    end
    if (first_column[4]) begin
      assert (line_open && u_input.own_overlap_left);
      assert ((u_input.position == -1 && !beat_valid) || (u_input.position == 0 && beat_valid));
      assert (!u_reference.newest_output);
    end
    if (first_column[2]) begin
      assert (line_open && u_input.own_overlap_left);
      assert ((u_input.position == 0 && !beat_valid) || (u_input.position == 1 && beat_valid));
      assert (!u_reference.newest_output);
    end
    if (line_open && u_input.position <= 0) assert (!beat_output);
    if (between_lines || u_input.state == STATE_BORDER_SECOND) assert (!beat_output);
    if (between_lines) assert (!u_reference.newest_output);

    // Register settings and open line
    `include "line_checks.svh"
    if (line_open) begin
      assert (u_input.position > line_first && u_input.position <= line_last);
    end

    // Window registers
    `include "window_checks.svh"
    assert (u_reference.g_slot[3].slot_byte == u_mutant.g_slot[3].slot_byte);
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      for (int slot = 1; slot < OVERLAP_SLOTS; slot++) begin
        assert (u_reference.row_overlap_data[row][slot] == u_mutant.row_overlap_data[row][slot]);
      end
      assert (u_reference.row_overlap_data[row][0][BYTE_BITS-1:1] == u_mutant.row_overlap_data[row][0][BYTE_BITS-1:1]);
    end
  end

endmodule
