// Classifier, tone and transport register of one colour plane.
module eeu_plane
  import eeu_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                win_valid,
  input  logic                                                win_real,
  input  logic                                                win_odd_line,
  input  logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0]   win,
  input  logic [PIXEL_BITS-1:0]                               threshold,          // sampled at the line start
  input  logic [PIXEL_BITS-1:0]                               thicken_1,
  input  logic [PIXEL_BITS-1:0]                               thicken_2,
  input  logic [TRIM_DEPTH-1:0][PIXEL_BITS-1:0]               trim,
  output logic                                                plane_valid,
  output logic [LANES-1:0][PIXEL_BITS-1:0]                    width,
  output logic [LANES-1:0][1:0]                               justify,
  output logic [LANES-1:0][TAG_BITS-1:0]                      tag,
  output logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] trap_window,
  output logic [PIXEL_BITS-1:0]                               trap_threshold
);

  localparam int WINDOW_BITS = TRAP_ROWS * TRAP_COLS * PIXEL_BITS;

  // CLASSIFIER
  logic                           tag_valid;
  logic [LANES-1:0][TAG_BITS-1:0] class_tag;

  eeu_classify u_classify (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (win_valid),
    .win       (win),
    .threshold (threshold),
    .out_valid (tag_valid),
    .tag       (class_tag)
  );

  // TRAP WINDOW DELAY
  // The threshold travels with the window, so that the trap unit compares the levels with the value that
  // classified them.
  logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] window_next;
  logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] window_delayed;
  logic [PIXEL_BITS-1:0]                               window_threshold;
  logic                                                window_valid;
  logic                                                window_real;
  logic                                                window_odd_line;

  always_comb begin
    for (int row = 0; row < TRAP_ROWS; row++) begin
      for (int col = 0; col < TRAP_COLS; col++) begin
        window_next[row][col] = win[row+1][col+1];
      end
    end
  end

  eeu_delay #(
    .WIDTH (PIXEL_BITS + WINDOW_BITS + 3),
    .DEPTH (DELAY_WINDOW_TO_TONE)
  ) u_window_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({threshold, window_next, win_odd_line, win_real, win_valid}),
    .data_out ({window_threshold, window_delayed, window_odd_line, window_real, window_valid})
  );

  // TONE
  logic                                                tone_valid;
  logic [LANES-1:0][PIXEL_BITS-1:0]                    tone_width;
  logic [LANES-1:0][1:0]                               tone_justify;
  logic [LANES-1:0][TAG_BITS-1:0]                      tone_tag;
  logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] tone_window;
  logic [PIXEL_BITS-1:0]                               tone_threshold;

  eeu_tone u_tone (
    .clk             (clk),
    .rst_n           (rst_n),
    .tag_valid       (tag_valid),
    .tag             (class_tag),
    .window_valid    (window_valid),
    .window_real     (window_real),
    .window_odd_line (window_odd_line),
    .window          (window_delayed),
    .window_threshold (window_threshold),
    .thicken_1       (thicken_1),
    .thicken_2       (thicken_2),
    .trim            (trim),
    .out_valid       (tone_valid),
    .width           (tone_width),
    .justify         (tone_justify),
    .out_tag         (tone_tag),
    .out_window      (tone_window),
    .out_threshold   (tone_threshold)
  );

  // TRANSPORT REGISTER
  eeu_delay #(
    .WIDTH (PIXEL_BITS + WINDOW_BITS + LANES * (TAG_BITS + 2 + PIXEL_BITS) + 1),
    .DEPTH (LAT_TRANSPORT)
  ) u_transport (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({tone_threshold, tone_window, tone_tag, tone_justify, tone_width, tone_valid}),
    .data_out ({trap_threshold, trap_window, tag, justify, width, plane_valid})
  );

endmodule
