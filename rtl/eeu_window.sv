// Window register of one plane with its row selection and the overlap beats of each buffered line.
module eeu_window
  import eeu_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              test_enable,

  // Beat in the input register
  input  logic                                              beat_valid,
  input  logic                                              beat_output,
  input  logic                                              beat_odd_line,
  input  logic [1:0]                                        beat_buffer,
  input  logic [BYTE_BITS-1:0]                              beat_byte,
  input  logic [ROWS_ABOVE:1]                               row_sram,
  input  logic [ROWS_ABOVE:1]                               row_overlap,
  input  logic [ROWS_ABOVE:1][SLOT_BITS-1:0]                row_slot,
  input  logic                                              overlap_write,
  input  logic [SLOT_BITS-1:0]                              overlap_slot,
  input  logic                                              row_shift,

  // Current byte of each buffer of the plane
  input  logic [BUFFERS-1:0][BYTE_BITS-1:0]                 buffer_byte,

  // To the plane
  output logic                                              win_valid,
  output logic                                              win_real,
  output logic                                              win_odd_line,
  output logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0] win
);

  // OVERLAP BEATS
  // Slot store of the line being received and of the four lines above it.
  logic [OVERLAP_SLOTS-1:0][BYTE_BITS-1:0]                 received_overlap;
  logic [ROWS_ABOVE:1][OVERLAP_SLOTS-1:0][BYTE_BITS-1:0]   row_overlap_data;

  for (genvar slot = 0; slot < OVERLAP_SLOTS; slot++) begin : g_slot
    logic slot_clock;

    eeu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (overlap_write && overlap_slot == SLOT_BITS'(slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    logic [BYTE_BITS-1:0] slot_byte;

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_byte <= '0;
      end else begin
        slot_byte <= beat_byte;
      end
    end

    assign received_overlap[slot] = slot_byte;
  end

  logic shift_clock;

  eeu_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (row_shift),
    .test_enable (test_enable),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_overlap_data <= '0;
    end else begin
      row_overlap_data[1] <= received_overlap;
      for (int row = 2; row <= ROWS_ABOVE; row++) begin
        row_overlap_data[row] <= row_overlap_data[row-1];
      end
    end
  end

  // ROW SELECTION
  logic [WIN_ROWS-1:0][BYTE_BITS-1:0] row_byte;

  always_comb begin
    row_byte[0] = beat_byte;
    for (int row = 1; row <= ROWS_ABOVE; row++) begin
      logic [1:0] buffer;
      buffer = beat_buffer - 2'(row);
      if (row_sram[row]) begin
        row_byte[row] = buffer_byte[buffer];
      end else if (row_overlap[row]) begin
        row_byte[row] = row_overlap_data[row][row_slot[row]];
      end else begin
        row_byte[row] = '0;
      end
    end
  end

  // WINDOW REGISTER
  logic window_clock;

  eeu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      win <= '0;
    end else begin
      for (int row = 0; row < WIN_ROWS; row++) begin
        for (int col = 0; col < WIN_COLS - LANES; col++) begin
          win[row][col] <= win[row][col+LANES];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          win[row][WIN_COLS-LANES+lane] <= row_byte[row][lane*PIXEL_BITS+:PIXEL_BITS];
        end
      end
    end
  end

  // Flags of the newest beat become those of the centre beat on the next load.
  logic newest_output;
  logic newest_odd_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_real <= 1'b0;
      win_odd_line <= 1'b0;
      newest_output <= 1'b0;
      newest_odd_line <= 1'b0;
    end else begin
      win_valid <= beat_valid;
      win_real <= beat_valid && newest_output;
      if (beat_valid) begin
        win_odd_line <= newest_odd_line;
        newest_output <= beat_output;
        newest_odd_line <= beat_odd_line;
      end
    end
  end

endmodule
