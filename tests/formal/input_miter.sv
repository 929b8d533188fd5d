// The input unit and its mutated copy side by side.
module input_miter
  import eeu_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [BEAT_BITS-1:0]   s_axis_tdata,
  input logic                   s_axis_tuser,
  input logic                   s_axis_tvalid,
  input logic                   write_control,
  input logic [2:0]             control_wdata,
  input logic                   write_length,
  input logic [BEAT_INDEX_BITS-1:0] length_wdata
);

  logic                       enable;
  logic                       enable_next;
  logic                       overlap_left;
  logic                       overlap_right;
  logic [BEAT_INDEX_BITS-1:0] line_beats;

  control u_control (.*);
  reset_start u_reset_start (.*);

  // BOTH COPIES
  logic [1:0][511:0] outputs;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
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

    if (copy == 0) begin : g_reference
      eeu_input u_input (.*, .test_enable (1'b0));
    end else begin : g_mutant
      eeu_input_mutant u_input (.*, .test_enable (1'b0));
    end

    assign outputs[copy] = 512'({s_axis_tready, load_own, load_border_first, load_border_second, load_index,
                            load_buffer, line_last_word, beat_valid, beat_data, beat_output, beat_odd_line,
                            beat_buffer, row_sram, row_overlap, row_slot, overlap_write, overlap_slot, row_shift,
                            overrun_set, line_start_flag, line_full_flag});
  end

  always_comb begin
    assert (outputs[0] == outputs[1]);
  end

endmodule
