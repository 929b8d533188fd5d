// Two windows behind one input unit, the second without reset, each with its own plane. The planes must
// agree on valid and on every output in a valid cycle. The counters follow each window load through the
// plane, so that every stage is known to agree once the load that it holds is the third after a reset.
module plane_reset_miter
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
  input logic [BUFFERS-1:0][BYTE_BITS-1:0]            buffer_byte,
  input logic [PIXEL_BITS-1:0]                        threshold,
  input logic [PIXEL_BITS-1:0]                        thicken_1,
  input logic [PIXEL_BITS-1:0]                        thicken_2,
  input logic [TRIM_DEPTH-1:0][PIXEL_BITS-1:0]        trim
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
  localparam int TRAP_BITS = TRAP_ROWS * TRAP_COLS * PIXEL_BITS;

  logic [1:0]                                             win_valid;
  logic [1:0]                                             win_real;
  logic [1:0]                                             win_odd_line;
  logic [1:0][WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0] win;
  logic [1:0]                                             plane_valid;
  logic [1:0][LANES-1:0][PIXEL_BITS-1:0]                  width;
  logic [1:0][LANES-1:0][1:0]                             justify;
  logic [1:0][LANES-1:0][TAG_BITS-1:0]                    tag;
  logic [1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] trap_window;

  eeu_window u_reference (.*, .test_enable (1'b0), .win_valid (win_valid[0]), .win_real (win_real[0]),
                          .win_odd_line (win_odd_line[0]), .win (win[0]));

  eeu_window_mutant u_mutant (.*, .test_enable (1'b0), .win_valid (win_valid[1]), .win_real (win_real[1]),
                              .win_odd_line (win_odd_line[1]), .win (win[1]));

  eeu_plane u_plane_reference (.*, .win_valid (win_valid[0]), .win_real (win_real[0]),
                               .win_odd_line (win_odd_line[0]), .win (win[0]), .plane_valid (plane_valid[0]),
                               .width (width[0]), .justify (justify[0]), .tag (tag[0]),
                               .trap_window (trap_window[0]));

  eeu_plane u_plane_mutant (.*, .win_valid (win_valid[1]), .win_real (win_real[1]),
                            .win_odd_line (win_odd_line[1]), .win (win[1]), .plane_valid (plane_valid[1]),
                            .width (width[1]), .justify (justify[1]), .tag (tag[1]),
                            .trap_window (trap_window[1]));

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
  localparam logic [2:0] STATE_LINE = 3'd2;
  localparam logic [2:0] STATE_FILL = 3'd3;
  localparam logic [2:0] STATE_BORDER_FIRST = 3'd4;
  localparam logic [2:0] STATE_BORDER_SECOND = 3'd5;
  localparam logic [2:0] STATE_HELD = 3'd6;
  localparam logic [2:0] STATE_WAIT = 3'd7;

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
  logic [1:0][DELAY_WINDOW_TO_TONE-1:0][TRAP_BITS+2:0] delay_stage;

  assign delay_stage[0] = u_plane_reference.u_window_delay.g_line.stage;
  assign delay_stage[1] = u_plane_mutant.u_window_delay.g_line.stage;

  always_comb begin
    // Plane outputs
    assert (plane_valid[0] == plane_valid[1]);
    if (plane_valid[0]) begin
      assert (transport_ok);
    end
    if (transport_ok) begin
      assert (width[0] == width[1] && justify[0] == justify[1] && tag[0] == tag[1]
              && trap_window[0] == trap_window[1]);
    end

    // Tone register
    assert (u_plane_reference.u_tone.out_valid == u_plane_mutant.u_tone.out_valid);
    if (u_plane_reference.u_tone.out_valid) begin
      assert (out_ok);
    end
    if (out_ok) begin
      assert (u_plane_reference.u_tone.width == u_plane_mutant.u_tone.width);
      assert (u_plane_reference.u_tone.justify == u_plane_mutant.u_tone.justify);
      assert (u_plane_reference.u_tone.out_tag == u_plane_mutant.u_tone.out_tag);
      assert (u_plane_reference.u_tone.out_window == u_plane_mutant.u_tone.out_window);
    end

    // Held beat
    assert (u_plane_reference.u_tone.held_real == u_plane_mutant.u_tone.held_real);
    assert (u_plane_reference.u_tone.held_odd_line == u_plane_mutant.u_tone.held_odd_line);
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
    assert (u_plane_mutant.u_classify.valid_1 == valid_1);
    assert (u_plane_mutant.u_classify.valid_2 == valid_2);
    assert (u_plane_mutant.tag_valid == tag_valid);
    assert (delay_stage[0][0][0] == valid_1 && delay_stage[0][1][0] == valid_2 && delay_stage[0][2][0] == tag_valid);
    for (int stage = 0; stage < DELAY_WINDOW_TO_TONE; stage++) begin
      assert (delay_stage[0][stage][2:0] == delay_stage[1][stage][2:0]);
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

    // Register settings
    assert (line_beats >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2) && line_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2));

    // Open and finished lines
    if (line_open || u_input.state == STATE_BORDER_FIRST) begin
      assert (u_input.own_beats >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2)
              && u_input.own_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2));
      assert (u_input.position_last == line_last);
    end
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
