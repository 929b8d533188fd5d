// Pixel input register with line framing, fill and border beats and the row selects of each beat.
module eeu_input
  import eeu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,

  // Pixel stream
  input  logic [BEAT_BITS-1:0]                     s_axis_tdata,
  input  logic                                     s_axis_tuser,
  input  logic                                     s_axis_tvalid,
  output logic                                     s_axis_tready,

  // Configuration
  input  logic                                     enable,
  input  logic                                     enable_next,       // ENABLE after this edge
  input  logic                                     overlap_left,
  input  logic                                     overlap_right,
  input  logic [BEAT_INDEX_BITS-1:0]               line_beats,        // LINE_LENGTH / 2

  // Beat entering the input register on this edge, for each port case
  output logic [2:0]                               load_own,          // by case: none, data, TUSER
  output logic                                     load_border_first,
  output logic                                     load_border_second,
  output logic [2:0][WORD_INDEX_BITS-1:0]          load_index,        // own beat number
  output logic [2:0][1:0]                          load_buffer,       // line number mod 4
  output logic [SRAM_ADDR_BITS-1:0]                line_last_word,    // of the line that is open

  // Input register
  output logic                                     beat_valid,
  output logic [BEAT_BITS-1:0]                     beat_data,
  output logic                                     beat_output,       // own pixels of line 2 or later
  output logic                                     beat_odd_line,
  output logic [1:0]                               beat_buffer,
  output logic [ROWS_ABOVE:1]                      row_sram,
  output logic [ROWS_ABOVE:1]                      row_overlap,
  output logic [ROWS_ABOVE:1][SLOT_BITS-1:0]       row_slot,
  output logic                                     overlap_write,
  output logic [SLOT_BITS-1:0]                     overlap_slot,
  output logic                                     row_shift,         // first border beat

  // Status
  output logic                                     overrun_set,
  (* keep *) output logic                          line_start_flag,   // accepted beat had TUSER
  (* keep *) output logic                          line_full_flag     // no line was short of beats
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DROP,
    STATE_LINE,
    STATE_FILL,
    STATE_BORDER_FIRST,
    STATE_BORDER_SECOND,
    STATE_HELD,
    STATE_WAIT
  } state_t;

  typedef logic signed [POSITION_BITS-1:0] position_t;

  // PORT CASES
  localparam int PORT_CASES = 3;
  localparam int CASE_NONE = 0;               // no beat offered
  localparam int CASE_DATA = 1;               // beat without TUSER
  localparam int CASE_USER = 2;               // beat with TUSER

  state_t state;

  // OPEN LINE
  position_t                     position;          // of the next beat of the open line
  position_t                     position_last;
  logic [BEAT_INDEX_BITS-1:0]    own_beats;
  logic                          own_overlap_left;
  logic                          own_overlap_right;
  logic [1:0]                    line_buffer;
  logic [1:0]                    line_count;        // saturates at 2
  logic                          held;
  logic                          stopping;
  logic [BEAT_BITS-1:0]          held_data;

  // EARLIER LINES, ROW 1 IS THE LINE ABOVE
  logic [ROWS_ABOVE:1]                      row_present;
  logic [ROWS_ABOVE:1][BEAT_INDEX_BITS-1:0] row_beats;
  logic [ROWS_ABOVE:1]                      row_left;
  logic [ROWS_ABOVE:1]                      row_right;

  // LINE START VALUES
  position_t                  start_position;
  position_t                  start_last;
  logic [1:0]                 start_buffer;
  logic [1:0]                 start_count;
  logic                       start_first;
  logic [SRAM_ADDR_BITS-1:0]  start_last_word;

  assign start_first = state == STATE_DROP;
  assign start_position = overlap_left ? -position_t'(OVERLAP_BEATS) : '0;
  assign start_last = position_t'(line_beats) - position_t'(1)
                      + (overlap_right ? position_t'(OVERLAP_BEATS) : '0);
  assign start_buffer = start_first ? 2'd0 : line_buffer + 2'd1;
  assign start_count = start_first ? 2'd0 : (line_count == 2'd2 ? 2'd2 : line_count + 2'd1);
  assign start_last_word = SRAM_ADDR_BITS'((line_beats - 1'b1) >> BYTE_INDEX_BITS);

  // SOURCE OF EACH ROW FOR THE NEXT BEAT
  // A row position that its own line did not receive is white. Positions past the open line's own
  // pixels are not fetched from SRAM, so a longer earlier line also reads white there.
  logic                               continue_own;
  logic                               line_end;
  logic [ROWS_ABOVE:1]                continue_sram;
  logic [ROWS_ABOVE:1]                continue_overlap;
  logic [ROWS_ABOVE:1][SLOT_BITS-1:0] continue_slot;
  logic [ROWS_ABOVE:1]                start_sram;
  logic [ROWS_ABOVE:1]                start_overlap;

  assign continue_own = !position[POSITION_BITS-1] && position < position_t'(own_beats);
  assign line_end = position == position_last;

  always_comb begin
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      position_t distance;
      distance = position - position_t'(row_beats[row]);
      continue_sram[row] = 1'b0;
      continue_overlap[row] = 1'b0;
      continue_slot[row] = '0;
      if (position[POSITION_BITS-1]) begin
        continue_overlap[row] = row_left[row];
        continue_slot[row] = {1'b0, position[0]};
      end else if (distance[POSITION_BITS-1]) begin
        continue_sram[row] = continue_own;
      end else if (distance[POSITION_BITS-1:1] == '0) begin
        continue_overlap[row] = row_right[row];
        continue_slot[row] = {1'b1, distance[0]};
      end
      continue_sram[row] = continue_sram[row] && row_present[row];
      continue_overlap[row] = continue_overlap[row] && row_present[row];
    end
  end

  // A line starts at its left overlap or at its own beat 0, which every earlier line has.
  assign start_sram = overlap_left ? '0 : row_present;
  assign start_overlap = overlap_left ? row_present & row_left : '0;

  // NEXT VALUES FOR EACH PORT CASE
  // Every value that depends on the port is prepared from registered state for the three cases, and
  // TVALID and TUSER only pick one of them in the last gate levels in front of the flops.
  typedef struct packed {
    state_t                             state;
    position_t                          position;
    logic                               start;              // line start values are taken
    logic                               held;
    logic                               stopping;
    logic                               hold;               // early beat is kept
    logic                               load;
    logic                               take;               // input register takes the port data
    logic [1:0]                         buffer;
    logic                               beat_output;
    logic [ROWS_ABOVE:1]                row_sram;
    logic [ROWS_ABOVE:1]                row_overlap;
    logic [ROWS_ABOVE:1][SLOT_BITS-1:0] row_slot;
    logic                               overlap_write;
    logic [SLOT_BITS-1:0]               overlap_slot;
    logic                               ready;
    logic                               overrun;
  } step_t;

  step_t [PORT_CASES-1:0] step;
  step_t                  next;

  for (genvar port_case = 0; port_case < PORT_CASES; port_case++) begin : g_case
    logic   accept_start;
    logic   accept_data;
    state_t state_next;
    logic   load_start;
    logic   load_continue;
    logic   load_fill;
    logic   border_first;
    logic   border_second;
    logic   hold_start;
    logic   drop_overrun;
    logic   own;
    step_t  result;

    assign accept_start = port_case == CASE_USER && s_axis_tready;
    assign accept_data = port_case == CASE_DATA && s_axis_tready;

    // Next state and load
    always_comb begin
      state_next = state;
      load_start = 1'b0;
      load_continue = 1'b0;
      load_fill = 1'b0;
      border_first = 1'b0;
      border_second = 1'b0;
      hold_start = 1'b0;
      drop_overrun = 1'b0;

      case (state)
        STATE_IDLE: begin
          if (enable) begin
            state_next = STATE_DROP;
          end
        end

        STATE_DROP: begin
          if (!enable) begin
            state_next = STATE_IDLE;
          end else if (accept_start) begin
            load_start = 1'b1;
            state_next = STATE_LINE;
          end
        end

        STATE_LINE: begin
          if (accept_data) begin
            load_continue = 1'b1;
          end else if (accept_start || !enable) begin
            load_continue = 1'b1;
            load_fill = 1'b1;
            hold_start = accept_start;
          end

          if (load_continue) begin
            if (line_end) begin
              state_next = STATE_BORDER_FIRST;
            end else if (load_fill) begin
              state_next = STATE_FILL;
            end
          end
        end

        STATE_FILL: begin
          load_continue = 1'b1;
          load_fill = 1'b1;
          if (line_end) begin
            state_next = STATE_BORDER_FIRST;
          end
        end

        STATE_BORDER_FIRST: begin
          border_first = 1'b1;
          state_next = STATE_BORDER_SECOND;
        end

        STATE_BORDER_SECOND: begin
          border_second = 1'b1;
          if (stopping || !enable) begin
            state_next = STATE_IDLE;
          end else if (held) begin
            state_next = STATE_HELD;
          end else begin
            state_next = STATE_WAIT;
          end
        end

        STATE_HELD: begin
          if (!enable) begin
            state_next = STATE_IDLE;
          end else begin
            load_start = 1'b1;
            state_next = STATE_LINE;
          end
        end

        STATE_WAIT: begin
          if (!enable) begin
            state_next = STATE_IDLE;
          end else if (accept_start) begin
            load_start = 1'b1;
            state_next = STATE_LINE;
          end else if (accept_data) begin
            drop_overrun = 1'b1;
          end
        end
      endcase
    end

    // Next values of this case
    always_comb begin
      result.state = state_next;
      result.hold = hold_start;
      result.start = load_start;
      result.load = load_start || load_continue || border_first || border_second;
      result.take = !(load_fill || border_first || border_second) && state != STATE_HELD;
      result.overrun = drop_overrun;
      result.ready = enable_next
                     && (state_next == STATE_DROP || state_next == STATE_LINE || state_next == STATE_WAIT);

      if (load_start) begin
        result.position = start_position + position_t'(1);
      end else if (load_continue) begin
        result.position = position + position_t'(1);
      end else begin
        result.position = position;
      end

      if (hold_start) begin
        result.held = 1'b1;
      end else if (load_start || state_next == STATE_IDLE) begin
        result.held = 1'b0;
      end else begin
        result.held = held;
      end

      if (state_next == STATE_IDLE) begin
        result.stopping = 1'b0;
      end else if (!enable && state != STATE_DROP && state != STATE_WAIT) begin
        result.stopping = 1'b1;
      end else begin
        result.stopping = stopping;
      end

      // Beat entering the input register
      if (load_start) begin
        result.row_sram = start_sram;
        result.row_overlap = start_overlap;
        result.row_slot = '0;
      end else if (load_continue) begin
        result.row_sram = continue_sram;
        result.row_overlap = continue_overlap;
        result.row_slot = continue_slot;
      end else begin
        result.row_sram = '0;
        result.row_overlap = '0;
        result.row_slot = '0;
      end

      result.buffer = load_start ? start_buffer : line_buffer;
      result.beat_output = own && (load_start ? start_count : line_count) == 2'd2;
      result.overlap_write = load_start ? overlap_left : load_continue && !continue_own;
      result.overlap_slot = (load_start || position[POSITION_BITS-1]) ? {1'b0, position[0] && !load_start}
                                                                      : {1'b1, position[0] ^ own_beats[0]};
    end

    assign own = load_start ? !overlap_left : load_continue && continue_own;
    assign step[port_case] = result;
    assign load_own[port_case] = own;
    assign load_index[port_case] = load_start ? '0 : WORD_INDEX_BITS'(position);
    assign load_buffer[port_case] = result.buffer;
  end

  // PORT SELECT
  // Kit multiplexers pick the case, so that synthesis cannot merge TVALID and TUSER back into the
  // decode in front of them.
  for (genvar bit_index = 0; bit_index < $bits(step_t); bit_index++) begin : g_select
    sg13g2_mux4_1 u_cell (
      .A0 (step[CASE_NONE][bit_index]),
      .A1 (step[CASE_DATA][bit_index]),
      .A2 (step[CASE_NONE][bit_index]),
      .A3 (step[CASE_USER][bit_index]),
      .S0 (s_axis_tvalid),
      .S1 (s_axis_tuser),
      .X  (next[bit_index])
    );
  end

  assign load_border_first = state == STATE_BORDER_FIRST;
  assign load_border_second = state == STATE_BORDER_SECOND;

  // LINE START SELECT
  // The values sampled at a line start pass one more kit multiplexer behind the selected start.
  typedef struct packed {
    position_t                  position_last;
    logic [BEAT_INDEX_BITS-1:0] own_beats;
    logic                       own_overlap_left;
    logic                       own_overlap_right;
    logic [1:0]                 line_buffer;
    logic [1:0]                 line_count;
    logic [SRAM_ADDR_BITS-1:0]  line_last_word;
  } line_t;

  line_t line_kept;
  line_t line_start;
  line_t line_next;

  assign line_kept = {position_last, own_beats, own_overlap_left, own_overlap_right, line_buffer, line_count,
                      line_last_word};
  assign line_start = {start_last, line_beats, overlap_left, overlap_right, start_buffer, start_count,
                       start_last_word};

  for (genvar bit_index = 0; bit_index < $bits(line_t); bit_index++) begin : g_line_select
    sg13g2_mux2_1 u_cell (
      .A0 (line_kept[bit_index]),
      .A1 (line_start[bit_index]),
      .S  (next.start),
      .X  (line_next[bit_index])
    );
  end

  // OPEN LINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      position <= '0;
      position_last <= '0;
      own_beats <= '0;
      own_overlap_left <= 1'b0;
      own_overlap_right <= 1'b0;
      line_buffer <= '0;
      line_count <= '0;
      line_last_word <= '0;
      held <= 1'b0;
      stopping <= 1'b0;
    end else begin
      state <= next.state;
      position <= next.position;
      position_last <= line_next.position_last;
      own_beats <= line_next.own_beats;
      own_overlap_left <= line_next.own_overlap_left;
      own_overlap_right <= line_next.own_overlap_right;
      line_buffer <= line_next.line_buffer;
      line_count <= line_next.line_count;
      line_last_word <= line_next.line_last_word;
      held <= next.held;
      stopping <= next.stopping;
    end
  end

  // EARLY BEAT
  logic held_clock;

  eeu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (next.hold),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= s_axis_tdata;
    end
  end

  // EARLIER LINES
  // Rows move down after the first border beat, so the next line's first beat already sees its own rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_present <= '0;
      row_beats <= '0;
      row_left <= '0;
      row_right <= '0;
    end else if (state == STATE_IDLE) begin
      row_present <= '0;
    end else if (load_border_second) begin
      for (int row = ROWS_ABOVE; row > 1; row--) begin
        row_present[row] <= row_present[row-1];
        row_beats[row] <= row_beats[row-1];
        row_left[row] <= row_left[row-1];
        row_right[row] <= row_right[row-1];
      end
      row_present[1] <= 1'b1;
      row_beats[1] <= own_beats;
      row_left[1] <= own_overlap_left;
      row_right[1] <= own_overlap_right;
    end
  end

  // INPUT REGISTER
  // The held beat or white is decoded ahead, so the port data and the selected case meet in one cell.
  logic                 data_clock;
  logic [BEAT_BITS-1:0] data_kept;
  logic [BEAT_BITS-1:0] data_next;

  assign data_kept = state == STATE_HELD ? held_data : '0;

  for (genvar bit_index = 0; bit_index < BEAT_BITS; bit_index++) begin : g_data_select
    sg13g2_mux2_1 u_cell (
      .A0 (data_kept[bit_index]),
      .A1 (s_axis_tdata[bit_index]),
      .S  (next.take),
      .X  (data_next[bit_index])
    );
  end

  eeu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (next.load),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= data_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_output <= 1'b0;
      beat_odd_line <= 1'b0;
      beat_buffer <= '0;
      row_sram <= '0;
      row_overlap <= '0;
      row_slot <= '0;
      overlap_write <= 1'b0;
      overlap_slot <= '0;
      row_shift <= 1'b0;
    end else begin
      beat_valid <= next.load;
      beat_output <= next.beat_output;
      beat_odd_line <= next.buffer[0];
      beat_buffer <= next.buffer;
      row_sram <= next.row_sram;
      row_overlap <= next.row_overlap;
      row_slot <= next.row_slot;
      overlap_write <= next.overlap_write;
      overlap_slot <= next.overlap_slot;
      row_shift <= load_border_first;
    end
  end

  // READY AND STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      overrun_set <= 1'b0;
    end else begin
      s_axis_tready <= next.ready;
      overrun_set <= next.overrun;
    end
  end

  // Line start and open line flags, kept for a later stepping that flags early line starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_flag <= 1'b0;
      line_full_flag <= 1'b1;
    end else begin
      line_start_flag <= s_axis_tvalid && s_axis_tready && s_axis_tuser;
      line_full_flag <= state != STATE_LINE;
    end
  end

endmodule
