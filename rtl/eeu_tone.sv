// Thickens white pixels beside thin crossing lines and trims solid interiors of one plane.
module eeu_tone
  import eeu_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                tag_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]                      tag,
  input  logic                                                window_valid,
  input  logic                                                window_real,
  input  logic                                                window_odd_line,
  input  logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] window,
  input  logic [PIXEL_BITS-1:0]                               window_threshold,
  input  logic [PIXEL_BITS-1:0]                               thicken_1,
  input  logic [PIXEL_BITS-1:0]                               thicken_2,
  input  logic [TRIM_DEPTH-1:0][PIXEL_BITS-1:0]               trim,
  output logic                                                out_valid,
  output logic [LANES-1:0][PIXEL_BITS-1:0]                    width,
  output logic [LANES-1:0][1:0]                               justify,
  output logic [LANES-1:0][TAG_BITS-1:0]                      out_tag,
  output logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] out_window,
  output logic [PIXEL_BITS-1:0]                               out_threshold
);

  localparam int CENTRE_ROW = 1;
  localparam int CENTRE_COL = 1;  // lane 0, lane 1 is one column right

  function automatic logic thin_crossing(input logic [TAG_BITS-1:0] neighbour);
    return neighbour[TAG_CROSSES]
           && (neighbour[CLASS_BITS-1:0] == CLASS_LINE1 || neighbour[CLASS_BITS-1:0] == CLASS_LINE2);
  endfunction

  // HELD BEAT
  // Beat k waits here for the tags of beat k+1, which hold its lane-1 right neighbour.
  logic                                                held_real;
  logic                                                held_odd_line;
  logic [LANES-1:0][TAG_BITS-1:0]                      held_tag;
  logic [TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] held_window;
  logic [PIXEL_BITS-1:0]                               held_threshold;
  logic [TAG_BITS-1:0]                                 previous_tag;  // lane 1 of beat k-1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_real <= 1'b0;
      held_odd_line <= 1'b0;
      held_tag <= '0;
      held_window <= '0;
      held_threshold <= '0;
      previous_tag <= '0;
    end else if (tag_valid) begin
      held_real <= window_real;
      held_odd_line <= window_odd_line;
      held_tag <= tag;
      held_window <= window;
      held_threshold <= window_threshold;
      previous_tag <= held_tag[LANES-1];
    end
  end

  // WIDTH AND JUSTIFICATION
  logic [LANES-1:0][PIXEL_BITS-1:0] width_next;
  logic [LANES-1:0][1:0]            justify_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TAG_BITS-1:0]        left_tag;
      logic [TAG_BITS-1:0]        right_tag;
      logic                       thin_left;
      logic                       thin_right;
      logic [PIXEL_BITS-1:0]      step;
      logic [PIXEL_BITS-1:0]      level;
      logic [TRIM_INDEX_BITS-1:0] trim_index;
      logic [CLASS_BITS-1:0]      own_class;
      left_tag = lane == 0 ? previous_tag : held_tag[(lane + LANES - 1) % LANES];
      right_tag = lane == LANES - 1 ? tag[0] : held_tag[(lane + 1) % LANES];
      thin_left = thin_crossing(left_tag);
      thin_right = thin_crossing(right_tag);
      step = (thin_left ? left_tag[CLASS_BITS-1:0] : right_tag[CLASS_BITS-1:0]) == CLASS_LINE1 ? thicken_1 : thicken_2;
      level = held_window[CENTRE_ROW][CENTRE_COL+lane];
      own_class = held_tag[lane][CLASS_BITS-1:0];

      // The phase bits above the level are {line parity, lane}, cut to the table depth.
      trim_index = TRIM_INDEX_BITS'({held_odd_line, 1'(lane), level});

      width_next[lane] = level;
      justify_next[lane] = JUSTIFY_CENTRE;
      if (own_class == CLASS_SOLID) begin
        width_next[lane] = trim[trim_index];
      end else if (own_class == CLASS_WHITE && (thin_left != thin_right) && step != '0) begin
        width_next[lane] = step > level ? step : level;
        justify_next[lane] = thin_left ? JUSTIFY_LEFT : JUSTIFY_RIGHT;
      end
    end
  end

  // TONE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      width <= '0;
      justify <= '0;
      out_tag <= '0;
      out_window <= '0;
      out_threshold <= '0;
    end else begin
      out_valid <= tag_valid && held_real;
      width <= width_next;
      justify <= justify_next;
      out_tag <= held_tag;
      out_window <= held_window;
      out_threshold <= held_threshold;
    end
  end

  // BALANCING CHECK
  window_in_step : assert property (@(posedge clk) disable iff (!rst_n) window_valid == tag_valid);

endmodule
