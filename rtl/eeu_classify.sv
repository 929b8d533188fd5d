// Classifies both pixels of a beat of one plane from their 5x5 windows.
module eeu_classify
  import eeu_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            in_valid,
  input  logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0] win,
  input  logic [PIXEL_BITS-1:0]                           threshold,
  output logic                                            out_valid,
  output logic [LANES-1:0][TAG_BITS-1:0]                  tag
);

  localparam int CENTRE_ROW = 2;
  localparam int CENTRE_COL = 2;  // lane 0, lane 1 is one column right

  // Width of the run through the centre along one direction, saturated at 3.
  function automatic logic [1:0] run_width(input logic ahead_1, input logic ahead_2,
                                           input logic behind_1, input logic behind_2);
    if ((ahead_1 && behind_1) || (ahead_1 && ahead_2) || (behind_1 && behind_2)) begin
      return 2'd3;
    end
    if (ahead_1 || behind_1) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  // STAGE 1: INK MAP
  logic                             valid_1;
  logic [WIN_ROWS-1:0][WIN_COLS-1:0] ink;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      ink <= '0;
    end else begin
      valid_1 <= in_valid;
      for (int row = 0; row < WIN_ROWS; row++) begin
        for (int col = 0; col < WIN_COLS; col++) begin
          ink[row][col] <= win[row][col] > threshold;
        end
      end
    end
  end

  // STAGE 2: RUN WIDTHS AND SHAPES
  logic                  valid_2;
  logic [LANES-1:0][1:0] run_h_next;
  logic [LANES-1:0][1:0] run_v_next;
  logic [LANES-1:0][1:0] run_d1_next;
  logic [LANES-1:0][1:0] run_d2_next;
  logic [LANES-1:0]      centre_next;
  logic [LANES-1:0]      solid_next;
  logic [LANES-1:0]      dot_next;
  logic [LANES-1:0][1:0] run_h;
  logic [LANES-1:0][1:0] run_v;
  logic [LANES-1:0][1:0] run_d1;
  logic [LANES-1:0][1:0] run_d2;
  logic [LANES-1:0]      centre;
  logic [LANES-1:0]      solid;
  logic [LANES-1:0]      dot;

  // Row r holds line v+2-r, so a step of +1 in y is a step of -1 in row.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int r;
      int c;
      logic all_ink;
      logic any_neighbour;
      r = CENTRE_ROW;
      c = CENTRE_COL + lane;

      run_h_next[lane] = run_width(ink[r][c+1], ink[r][c+2], ink[r][c-1], ink[r][c-2]);
      run_v_next[lane] = run_width(ink[r-1][c], ink[r-2][c], ink[r+1][c], ink[r+2][c]);
      run_d1_next[lane] = run_width(ink[r-1][c+1], ink[r-2][c+2], ink[r+1][c-1], ink[r+2][c-2]);
      run_d2_next[lane] = run_width(ink[r+1][c+1], ink[r+2][c+2], ink[r-1][c-1], ink[r-2][c-2]);

      all_ink = 1'b1;
      for (int row = 0; row < WIN_ROWS; row++) begin
        for (int col = c - 2; col <= c + 2; col++) begin
          all_ink &= ink[row][col];
        end
      end

      any_neighbour = 1'b0;
      for (int row = r - 1; row <= r + 1; row++) begin
        for (int col = c - 1; col <= c + 1; col++) begin
          if (row != r || col != c) begin
            any_neighbour |= ink[row][col];
          end
        end
      end

      centre_next[lane] = ink[r][c];
      solid_next[lane] = all_ink;
      dot_next[lane] = !any_neighbour;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      run_h <= '0;
      run_v <= '0;
      run_d1 <= '0;
      run_d2 <= '0;
      centre <= '0;
      solid <= '0;
      dot <= '0;
    end else begin
      valid_2 <= valid_1;
      run_h <= run_h_next;
      run_v <= run_v_next;
      run_d1 <= run_d1_next;
      run_d2 <= run_d2_next;
      centre <= centre_next;
      solid <= solid_next;
      dot <= dot_next;
    end
  end

  // STAGE 3: TAG
  logic [LANES-1:0][TAG_BITS-1:0] tag_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic       h_full;
      logic       v_full;
      logic       d1_full;
      logic       d2_full;
      logic       is_line;
      logic       crosses;
      logic [1:0] line_width;
      h_full = run_h[lane] == 2'd3;
      v_full = run_v[lane] == 2'd3;
      d1_full = run_d1[lane] == 2'd3;
      d2_full = run_d2[lane] == 2'd3;

      // line cases in order: vertical, horizontal, diagonal
      is_line = 1'b1;
      crosses = 1'b1;
      if (v_full && !h_full) begin
        line_width = run_h[lane];
      end else if (h_full && !v_full) begin
        line_width = run_v[lane];
        crosses = 1'b0;
      end else if (!h_full && !v_full && (d1_full != d2_full)) begin
        line_width = d1_full ? run_d2[lane] : run_d1[lane];
      end else begin
        line_width = run_h[lane];
        is_line = 1'b0;
      end

      if (!centre[lane]) begin
        tag_next[lane] = {1'b0, CLASS_WHITE};
      end else if (solid[lane]) begin
        tag_next[lane] = {1'b0, CLASS_SOLID};
      end else if (dot[lane]) begin
        tag_next[lane] = {1'b0, CLASS_DOT};
      end else if (is_line) begin
        tag_next[lane] = {crosses, line_width == 2'd1 ? CLASS_LINE1 : CLASS_LINE2};
      end else begin
        tag_next[lane] = {1'b0, CLASS_EDGE};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tag <= '0;
    end else begin
      out_valid <= valid_2;
      tag <= tag_next;
    end
  end

endmodule
