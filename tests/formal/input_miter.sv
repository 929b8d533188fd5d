`include "miter.svh"

// The input unit and its mutated copy side by side.
module input_miter
  import eeu_pkg::*;
(
  `MITER_STREAM_PORTS
);

  `MITER_CONTROL

  // BOTH COPIES
  logic [1:0][511:0] outputs;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    `MITER_INPUT_OUTPUTS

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
