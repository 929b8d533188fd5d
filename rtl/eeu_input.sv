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

  // Beat entering the input register on this edge
  output logic                                     load_own,
  output logic                                     load_border_first,
  output logic                                     load_border_second,
  output logic [WORD_INDEX_BITS-1:0]               load_index,        // own beat number
  output logic [1:0]                               load_buffer,       // line number mod 4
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

  state_t state;
  state_t state_next;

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

  // ACCEPT
  logic accept;
  logic accept_start;
  logic accept_data;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign accept_start = accept && s_axis_tuser;
  assign accept_data = accept && !s_axis_tuser;

  // NEXT STATE AND LOAD
  logic load;
  logic load_start;
  logic load_continue;
  logic load_fill;
  logic hold_start;
  logic drop_overrun;

  always_comb begin
    state_next = state;
    load_start = 1'b0;
    load_continue = 1'b0;
    load_fill = 1'b0;
    load_border_first = 1'b0;
    load_border_second = 1'b0;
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
          if (position == position_last) begin
            state_next = STATE_BORDER_FIRST;
          end else if (load_fill) begin
            state_next = STATE_FILL;
          end
        end
      end

      STATE_FILL: begin
        load_continue = 1'b1;
        load_fill = 1'b1;
        if (position == position_last) begin
          state_next = STATE_BORDER_FIRST;
        end
      end

      STATE_BORDER_FIRST: begin
        load_border_first = 1'b1;
        state_next = STATE_BORDER_SECOND;
      end

      STATE_BORDER_SECOND: begin
        load_border_second = 1'b1;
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

  assign load = load_start || load_continue || load_border_first || load_border_second;

  // LINE START VALUES
  position_t                  start_position;
  position_t                  start_last;
  logic [1:0]                 start_buffer;
  logic [1:0]                 start_count;
  logic                       start_first;

  assign start_first = state == STATE_DROP;
  assign start_position = overlap_left ? -position_t'(OVERLAP_BEATS) : '0;
  assign start_last = position_t'(line_beats) - position_t'(1)
                      + (overlap_right ? position_t'(OVERLAP_BEATS) : '0);
  assign start_buffer = start_first ? 2'd0 : line_buffer + 2'd1;
  assign start_count = start_first ? 2'd0 : (line_count == 2'd2 ? 2'd2 : line_count + 2'd1);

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
      state <= state_next;

      if (load_start) begin
        position <= start_position + position_t'(1);
        position_last <= start_last;
        own_beats <= line_beats;
        own_overlap_left <= overlap_left;
        own_overlap_right <= overlap_right;
        line_buffer <= start_buffer;
        line_count <= start_count;
        line_last_word <= SRAM_ADDR_BITS'((line_beats - 1'b1) >> BYTE_INDEX_BITS);
      end else if (load_continue) begin
        position <= position + position_t'(1);
      end

      if (hold_start) begin
        held <= 1'b1;
      end else if (load_start || state_next == STATE_IDLE) begin
        held <= 1'b0;
      end

      if (state_next == STATE_IDLE) begin
        stopping <= 1'b0;
      end else if (!enable && state != STATE_DROP && state != STATE_WAIT) begin
        stopping <= 1'b1;
      end
    end
  end

  // EARLY BEAT
  logic held_clock;

  eeu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_start),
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

  // SOURCE OF EACH ROW FOR THE NEXT BEAT
  // A row position that its own line did not receive is white. Positions past the open line's own
  // pixels are not fetched from SRAM, so a longer earlier line also reads white there.
  // Both cases are decoded from registered state, and the late accept only picks one at the end.
  logic                               continue_own;
  logic [ROWS_ABOVE:1]                continue_sram;
  logic [ROWS_ABOVE:1]                continue_overlap;
  logic [ROWS_ABOVE:1][SLOT_BITS-1:0] continue_slot;
  logic [ROWS_ABOVE:1]                start_sram;
  logic [ROWS_ABOVE:1]                start_overlap;

  assign continue_own = !position[POSITION_BITS-1] && position < position_t'(own_beats);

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

  logic [ROWS_ABOVE:1]                next_sram;
  logic [ROWS_ABOVE:1]                next_overlap;
  logic [ROWS_ABOVE:1][SLOT_BITS-1:0] next_slot;

  always_comb begin
    if (load_start) begin
      next_sram = start_sram;
      next_overlap = start_overlap;
      next_slot = '0;
    end else if (load_continue) begin
      next_sram = continue_sram;
      next_overlap = continue_overlap;
      next_slot = continue_slot;
    end else begin
      next_sram = '0;
      next_overlap = '0;
      next_slot = '0;
    end
  end

  assign load_own = load_start ? !overlap_left : load_continue && continue_own;
  assign load_index = load_start ? '0 : WORD_INDEX_BITS'(position);
  assign load_buffer = load_start ? start_buffer : line_buffer;

  // INPUT REGISTER
  logic                 data_clock;
  logic [BEAT_BITS-1:0] data_next;

  always_comb begin
    if (state == STATE_HELD) begin
      data_next = held_data;
    end else if (load_fill || load_border_first || load_border_second) begin
      data_next = '0;
    end else begin
      data_next = s_axis_tdata;
    end
  end

  eeu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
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
      beat_valid <= load;
      beat_output <= load_own && (load_start ? start_count : line_count) == 2'd2;
      beat_odd_line <= load_buffer[0];
      beat_buffer <= load_buffer;
      row_sram <= next_sram;
      row_overlap <= next_overlap;
      row_slot <= next_slot;
      overlap_write <= load_start ? overlap_left : load_continue && !continue_own;
      overlap_slot <= (load_start || position[POSITION_BITS-1]) ? {1'b0, position[0] && !load_start}
                                                                 : {1'b1, position[0] ^ own_beats[0]};
      row_shift <= load_border_first;
    end
  end

  // READY AND STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      overrun_set <= 1'b0;
    end else begin
      s_axis_tready <= enable_next
                       && (state_next == STATE_DROP || state_next == STATE_LINE || state_next == STATE_WAIT);
      overrun_set <= drop_overrun;
    end
  end

  // Line start and open line flags, kept for a later stepping that flags early line starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_flag <= 1'b0;
      line_full_flag <= 1'b1;
    end else begin
      line_start_flag <= accept_start;
      line_full_flag <= state != STATE_LINE;
    end
  end

endmodule
