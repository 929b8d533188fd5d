// Two windows behind one input unit, the second with slot 3 loaded on every edge, and the invariants
// that make their agreement provable by induction.
module slot_miter
  import eeu_pkg::*;
(
  input logic                                         clk,
  input logic                                         rst_n,
  input logic [BEAT_BITS-1:0]                         s_axis_tdata,
  input logic                                         s_axis_tuser,
  input logic                                         s_axis_tvalid,
  input logic                                         write_control,
  input logic [2:0]                                   control_wdata,
  input logic                                         write_length,
  input logic [BEAT_INDEX_BITS-1:0]                   length_wdata,
  input logic [BUFFERS-1:0][BYTE_BITS-1:0]            buffer_byte
);

  logic                       enable;
  logic                       enable_next;
  logic                       overlap_left;
  logic                       overlap_right;
  logic [BEAT_INDEX_BITS-1:0] line_beats;

  control u_control (.*);
  reset_start u_reset_start (.*);

  // INPUT UNIT
  logic                                     s_axis_tready;
  logic [2:0]                               load_own;
  logic                                     load_border_first;
  logic                                     load_border_second;
  logic [2:0][WORD_INDEX_BITS-1:0]          load_index;
  logic [2:0][1:0]                          load_buffer;
  logic [SRAM_ADDR_BITS-1:0]                line_last_word;
  logic                                     beat_valid;
  logic [BEAT_BITS-1:0]                     beat_data;
  logic                                     beat_output;
  logic                                     beat_odd_line;
  logic [1:0]                               beat_buffer;
  logic [ROWS_ABOVE:1]                      row_sram;
  logic [ROWS_ABOVE:1]                      row_overlap;
  logic [ROWS_ABOVE:1][SLOT_BITS-1:0]       row_slot;
  logic                                     overlap_write;
  logic [SLOT_BITS-1:0]                     overlap_slot;
  logic                                     row_shift;
  logic                                     overrun_set;
  logic                                     line_start_flag;
  logic                                     line_full_flag;
  logic [BYTE_BITS-1:0]                     beat_byte;

  eeu_input u_input (.*, .test_enable (1'b0));

  assign beat_byte = {beat_data[PLANES*PIXEL_BITS+:PIXEL_BITS], beat_data[0+:PIXEL_BITS]};

  // BOTH COPIES
  logic [1:0]                                         win_valid;
  logic [1:0]                                         win_real;
  logic [1:0]                                         win_odd_line;
  logic [1:0][WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0] win;

  eeu_window u_reference (.*, .test_enable (1'b0), .win_valid (win_valid[0]), .win_real (win_real[0]),
                          .win_odd_line (win_odd_line[0]), .win (win[0]));

  eeu_window_mutant u_mutant (.*, .test_enable (1'b0), .win_valid (win_valid[1]), .win_real (win_real[1]),
                              .win_odd_line (win_odd_line[1]), .win (win[1]));

  // INPUT UNIT STATES
  localparam logic [2:0] STATE_LINE = 3'd2;
  localparam logic [2:0] STATE_FILL = 3'd3;
  localparam logic [2:0] STATE_BORDER_FIRST = 3'd4;
  localparam logic [2:0] STATE_BORDER_SECOND = 3'd5;

  logic                           line_open;
  logic signed [POSITION_BITS-1:0] line_last;

  assign line_open = u_input.state == STATE_LINE || u_input.state == STATE_FILL;
  assign line_last = POSITION_BITS'(u_input.own_beats) - POSITION_BITS'(1)
                     + (u_input.own_overlap_right ? POSITION_BITS'(OVERLAP_BEATS) : '0);

  always_comb begin
    // Window outputs
    assert (win_valid[0] == win_valid[1] && win_real[0] == win_real[1] && win_odd_line[0] == win_odd_line[1]);
    assert (win[0] == win[1]);

    // Register settings
    assert (line_beats >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2) && line_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2));

    // Open line
    if (line_open || u_input.state == STATE_BORDER_FIRST) begin
      assert (u_input.own_beats >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2)
              && u_input.own_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2));
      assert (u_input.position_last == line_last);
    end
    if (u_input.state == STATE_BORDER_FIRST && u_input.own_overlap_right) begin
      assert (overlap_write && overlap_slot == SLOT_BITS'(3));
    end
    assert (row_shift == (u_input.state == STATE_BORDER_SECOND));
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      if (row_overlap[row] && row_slot[row][1]) assert (u_input.row_right[row]);
    end

    // Window registers
    assert (u_reference.newest_output == u_mutant.newest_output);
    assert (u_reference.newest_odd_line == u_mutant.newest_odd_line);
    assert (u_reference.g_slot[0].slot_byte == u_mutant.g_slot[0].slot_byte);
    assert (u_reference.g_slot[1].slot_byte == u_mutant.g_slot[1].slot_byte);
    assert (u_reference.g_slot[2].slot_byte == u_mutant.g_slot[2].slot_byte);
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
