// Spreads each lighter plane under the edges of darker planes across the four planes of a beat.
module eeu_trap
  import eeu_pkg::*;
(
  input  logic                                                              clk,
  input  logic                                                              rst_n,
  input  logic [PLANES-1:0]                                                 in_valid,
  input  logic [PLANES-1:0][LANES-1:0][PIXEL_BITS-1:0]                      width,
  input  logic [PLANES-1:0][LANES-1:0][1:0]                                 justify,
  input  logic [PLANES-1:0][LANES-1:0][TAG_BITS-1:0]                        tag,
  input  logic [PLANES-1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0]   trap_window,
  input  logic [PLANES-1:0][PIXEL_BITS-1:0]                                 threshold,    // each beat's own
  input  logic [LANES-1:0][TRAP_PLANES-1:0]                                 trap_enable,
  input  logic [TRAP_PLANES-1:0][PIXEL_BITS-1:0]                            trap_limit,
  output logic                                                              out_valid,
  output logic [OUT_BITS-1:0]                                               out_data
);

  localparam int CENTRE_ROW = 1;
  localparam int CENTRE_COL = 1;  // lane 0, lane 1 is one column right

  // Darkness order is K, C, M, Y, so every plane below a receiving plane is darker than it.
  function automatic logic darker(input int plane, input int other);
    return other == PLANE_K || other < plane;
  endfunction

  // Bit i of a thermometer code is set when the level is above i, so a maximum is an OR and a minimum an AND.
  function automatic logic [LEVEL_MAX-1:0] thermometer(input logic [PIXEL_BITS-1:0] level);
    for (int i = 0; i < LEVEL_MAX; i++) begin
      thermometer[i] = level > PIXEL_BITS'(i);
    end
  endfunction

  function automatic logic [PIXEL_BITS-1:0] level_of(input logic [LEVEL_MAX-1:0] code);
    logic [LEVEL_MAX:0] extended;
    extended = {1'b0, code};
    level_of = '0;
    for (int value = 1; value <= LEVEL_MAX; value++) begin
      if (extended[value-1] && !extended[value]) begin
        level_of |= PIXEL_BITS'(value);
      end
    end
  endfunction

  function automatic logic [LEVEL_MAX-1:0] half_of(input logic [LEVEL_MAX-1:0] code);
    half_of = '0;
    for (int i = 0; 2 * i + 1 < LEVEL_MAX; i++) begin
      half_of[i] = code[2*i+1];
    end
  endfunction

  // STAGE 1: INK AND THIN-LINE BITS
  // Kept light because the inputs cross about 1 mm from the plane regions.
  logic [PLANES-1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0] ink;
  logic [PLANES-1:0][LANES-1:0]                    thin;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int row = 0; row < TRAP_ROWS; row++) begin
        for (int col = 0; col < TRAP_COLS; col++) begin
          ink[plane][row][col] = trap_window[plane][row][col] > threshold[plane];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        thin[plane][lane] = tag[plane][lane][CLASS_BITS-1:0] == CLASS_LINE1
                            || tag[plane][lane][CLASS_BITS-1:0] == CLASS_LINE2;
      end
    end
  end

  logic                                                                  valid_1;
  (* keep *) logic [PLANES-1:0][LANES-1:0]                               centre_ink;         // kept for metal changes
  (* keep *) logic [PLANES-1:0][LANES-1:0]                               centre_thin;        // class LINE1 or LINE2
  logic [PLANES-1:0][TRAP_COLS-1:0]                                      ink_next_line;      // line v+1
  logic [PLANES-1:0][TRAP_COLS-1:0]                                      ink_previous_line;  // line v-1
  logic [PLANES-1:0][1:0]                                                ink_outer;          // line v, columns 0 and 3
  logic [TRAP_PLANES-1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0] source_level;
  logic [PLANES-1:0][LANES-1:0][PIXEL_BITS-1:0]                          tone_width;
  logic [PLANES-1:0][LANES-1:0][1:0]                                     tone_justify;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      centre_ink <= '0;
      centre_thin <= '0;
      ink_next_line <= '0;
      ink_previous_line <= '0;
      ink_outer <= '0;
      source_level <= '0;
      tone_width <= '0;
      tone_justify <= '0;
    end else begin
      valid_1 <= in_valid[PLANE_C];
      for (int plane = 0; plane < PLANES; plane++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          centre_ink[plane][lane] <= ink[plane][CENTRE_ROW][CENTRE_COL+lane];
          centre_thin[plane][lane] <= thin[plane][lane];
        end
        ink_next_line[plane] <= ink[plane][0];
        ink_previous_line[plane] <= ink[plane][2];
        ink_outer[plane] <= {ink[plane][CENTRE_ROW][TRAP_COLS-1], ink[plane][CENTRE_ROW][0]};
      end
      for (int plane = 0; plane < TRAP_PLANES; plane++) begin
        source_level[plane] <= trap_window[plane];
      end
      tone_width <= width;
      tone_justify <= justify;
    end
  end

  // STAGE 2: SOURCES AND TRAP AMOUNT
  logic [PLANES-1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0] ink_map;
  logic [LANES-1:0][TRAP_PLANES-1:0][LEVEL_MAX-1:0] trap_amount;
  (* keep *) logic [LANES-1:0][TRAP_PLANES-1:0]    trap_condition;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      ink_map[plane][0] = ink_next_line[plane];
      ink_map[plane][CENTRE_ROW] = {ink_outer[plane][1], centre_ink[plane][1], centre_ink[plane][0], ink_outer[plane][0]};
      ink_map[plane][2] = ink_previous_line[plane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < TRAP_PLANES; plane++) begin
        logic                 found;
        logic                 halve;
        logic [LEVEL_MAX-1:0] highest;
        logic [LEVEL_MAX-1:0] limited;
        found = 1'b0;
        halve = 1'b0;
        highest = '0;

        // sources among the eight neighbours
        for (int row = 0; row < TRAP_ROWS; row++) begin
          for (int col = lane; col < lane + 3; col++) begin
            if (row != CENTRE_ROW || col != CENTRE_COL + lane) begin
              logic dark_edge;
              logic source;
              dark_edge = 1'b0;
              for (int other = 0; other < PLANES; other++) begin
                if (darker(plane, other)) begin
                  dark_edge |= centre_ink[other][lane] && !ink_map[other][row][col];
                end
              end
              source = ink_map[plane][row][col] && dark_edge;
              found |= source;
              highest |= {LEVEL_MAX{source}} & thermometer(source_level[plane][row][col]);
            end
          end
        end

        // limit, then halve beside a thin darker line
        for (int other = 0; other < PLANES; other++) begin
          if (darker(plane, other)) begin
            halve |= centre_ink[other][lane] && centre_thin[other][lane];
          end
        end
        limited = highest & thermometer(trap_limit[plane]);
        trap_amount[lane][plane] = halve ? half_of(limited) : limited;
        trap_condition[lane][plane] = found && !centre_ink[plane][lane];
      end
    end
  end

  // TRAP DECISION
  // Every receiving plane and lane has its own gate behind its own enable flop, so that a metal change can gate
  // the enable of one lane without touching the other.
  (* keep *) logic [LANES-1:0][TRAP_PLANES-1:0] trap_decision;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar plane = 0; plane < TRAP_PLANES; plane++) begin : g_plane
      eeu_decision_gate u_decision (
        .enable    (trap_enable[lane][plane]),
        .condition (trap_condition[lane][plane]),
        .decision  (trap_decision[lane][plane])
      );
    end
  end

  // WIDTH SELECTION
  logic [OUT_BITS-1:0] out_data_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        out_data_next[OUT_PIXEL_BITS*(PLANES*lane+plane) +: OUT_PIXEL_BITS] = {tone_justify[plane][lane],
                                                                              tone_width[plane][lane]};
      end
      for (int plane = 0; plane < TRAP_PLANES; plane++) begin
        out_data_next[OUT_PIXEL_BITS*(PLANES*lane+plane) +: PIXEL_BITS] =
          level_of(thermometer(tone_width[plane][lane]) | ({LEVEL_MAX{trap_decision[lane][plane]}} & trap_amount[lane][plane]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= valid_1;
      out_data <= out_data_next;
    end
  end

  // BALANCING CHECK
  planes_in_step : assert property (@(posedge clk) disable iff (!rst_n) in_valid == {PLANES{in_valid[PLANE_C]}});

endmodule
