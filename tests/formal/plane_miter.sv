// A window and its mutated copy behind one input unit, each with its own plane. The planes must agree on
// valid and, in every valid cycle, on everything that they pass to the trap unit.
module plane_miter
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
  localparam int PLANE_BITS = LANES * (2 * PIXEL_BITS + 2 + TAG_BITS) + TRAP_ROWS * TRAP_COLS * PIXEL_BITS;

  logic [1:0]                 plane_valid;
  logic [1:0][PLANE_BITS-1:0] plane_outputs;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                                                        win_valid;
    logic                                                        win_real;
    logic                                                        win_odd_line;
    logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0]           win;
    logic [LANES-1:0][PIXEL_BITS-1:0]                            width;
    logic [LANES-1:0][1:0]                                       justify;
    logic [LANES-1:0][TAG_BITS-1:0]                              tag;
    logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0]         trap_window;

    if (copy == 0) begin : g_reference
      eeu_window u_window (.*, .test_enable (1'b0));
    end else begin : g_mutant
      eeu_window_mutant u_window (.*, .test_enable (1'b0));
    end

    eeu_plane u_plane (.*, .plane_valid (plane_valid[copy]));

    assign plane_outputs[copy] = {width, justify, tag, trap_window};
  end

  always_comb begin
    assert (plane_valid[0] == plane_valid[1]);
    assert (!plane_valid[0] || plane_outputs[0] == plane_outputs[1]);
  end

endmodule
