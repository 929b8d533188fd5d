// Ports and units that the miters of the input unit and the window have in common.
`ifndef MITER_SVH
`define MITER_SVH

// PORTS
`define MITER_STREAM_PORTS \
  input logic                                         clk, \
  input logic                                         rst_n, \
  input logic [BEAT_BITS-1:0]                         s_axis_tdata, \
  input logic                                         s_axis_tuser, \
  input logic                                         s_axis_tvalid, \
  input logic                                         write_control, \
  input logic [2:0]                                   control_wdata, \
  input logic                                         write_length, \
  input logic [BEAT_INDEX_BITS-1:0]                   length_wdata

`define MITER_WINDOW_PORTS \
  `MITER_STREAM_PORTS, \
  input logic [BUFFERS-1:0][BYTE_BITS-1:0]            buffer_byte

`define MITER_PLANE_PORTS \
  `MITER_WINDOW_PORTS, \
  input logic [PIXEL_BITS-1:0]                        threshold, \
  input logic [PIXEL_BITS-1:0]                        thicken_1, \
  input logic [PIXEL_BITS-1:0]                        thicken_2, \
  input logic [TRIM_DEPTH-1:0][PIXEL_BITS-1:0]        trim

// REGISTERS AND RESET
`define MITER_CONTROL \
  logic                       enable; \
  logic                       enable_next; \
  logic                       overlap_left; \
  logic                       overlap_right; \
  logic [BEAT_INDEX_BITS-1:0] line_beats; \
 \
  control u_control (.*); \
  reset_start u_reset_start (.*);

// INPUT UNIT
`define MITER_INPUT_OUTPUTS \
  logic                                     s_axis_tready; \
  logic [2:0]                               load_own; \
  logic                                     load_border_first; \
  logic                                     load_border_second; \
  logic [2:0][WORD_INDEX_BITS-1:0]          load_index; \
  logic [2:0][1:0]                          load_buffer; \
  logic [SRAM_ADDR_BITS-1:0]                line_last_word; \
  logic                                     beat_valid; \
  logic [BEAT_BITS-1:0]                     beat_data; \
  logic                                     beat_output; \
  logic                                     beat_odd_line; \
  logic [1:0]                               beat_buffer; \
  logic [ROWS_ABOVE:1]                      row_sram; \
  logic [ROWS_ABOVE:1]                      row_overlap; \
  logic [ROWS_ABOVE:1][SLOT_BITS-1:0]       row_slot; \
  logic                                     overlap_write; \
  logic [SLOT_BITS-1:0]                     overlap_slot; \
  logic                                     row_shift; \
  logic                                     overrun_set; \
  logic                                     line_start_flag; \
  logic                                     line_full_flag;

`define MITER_INPUT_UNIT \
  `MITER_INPUT_OUTPUTS \
  logic [BYTE_BITS-1:0]                     beat_byte; \
 \
  eeu_input u_input (.*, .test_enable (1'b0)); \
 \
  assign beat_byte = {beat_data[PLANES*PIXEL_BITS+:PIXEL_BITS], beat_data[0+:PIXEL_BITS]};

`define MITER_INPUT_STATES \
  localparam logic [2:0] STATE_IDLE = 3'd0; \
  localparam logic [2:0] STATE_DROP = 3'd1; \
  localparam logic [2:0] STATE_LINE = 3'd2; \
  localparam logic [2:0] STATE_FILL = 3'd3; \
  localparam logic [2:0] STATE_BORDER_FIRST = 3'd4; \
  localparam logic [2:0] STATE_BORDER_SECOND = 3'd5; \
  localparam logic [2:0] STATE_HELD = 3'd6; \
  localparam logic [2:0] STATE_WAIT = 3'd7;

// WINDOW AND PLANE COPIES
`define MITER_WINDOW_OUTPUTS \
  logic [1:0]                                             win_valid; \
  logic [1:0]                                             win_real; \
  logic [1:0]                                             win_odd_line; \
  logic [1:0][WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0] win;

`define MITER_WINDOW_PAIR \
  eeu_window u_reference (.*, .test_enable (1'b0), .win_valid (win_valid[0]), .win_real (win_real[0]), \
                          .win_odd_line (win_odd_line[0]), .win (win[0])); \
 \
  eeu_window_mutant u_mutant (.*, .test_enable (1'b0), .win_valid (win_valid[1]), .win_real (win_real[1]), \
                              .win_odd_line (win_odd_line[1]), .win (win[1]));

`define MITER_WINDOWS \
  `MITER_WINDOW_OUTPUTS \
 \
  `MITER_WINDOW_PAIR

`define MITER_PLANES \
  `MITER_WINDOW_OUTPUTS \
  logic [1:0]                                             plane_valid; \
  logic [1:0][LANES-1:0][PIXEL_BITS-1:0]                  width; \
  logic [1:0][LANES-1:0][1:0]                             justify; \
  logic [1:0][LANES-1:0][TAG_BITS-1:0]                    tag; \
  logic [1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] trap_window; \
  logic [1:0][PIXEL_BITS-1:0]                             trap_threshold; \
 \
  `MITER_WINDOW_PAIR \
 \
  eeu_plane u_plane_reference (.*, .win_valid (win_valid[0]), .win_real (win_real[0]), \
                               .win_odd_line (win_odd_line[0]), .win (win[0]), .plane_valid (plane_valid[0]), \
                               .width (width[0]), .justify (justify[0]), .tag (tag[0]), \
                               .trap_window (trap_window[0]), .trap_threshold (trap_threshold[0])); \
 \
  eeu_plane u_plane_mutant (.*, .win_valid (win_valid[1]), .win_real (win_real[1]), \
                            .win_odd_line (win_odd_line[1]), .win (win[1]), .plane_valid (plane_valid[1]), \
                            .width (width[1]), .justify (justify[1]), .tag (tag[1]), \
                            .trap_window (trap_window[1]), .trap_threshold (trap_threshold[1]));

`endif
