// CONTROL and LINE_LENGTH as the register unit keeps them, written from free inputs.
module control
  import eeu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write_control,
  input  logic [2:0]                 control_wdata,
  input  logic                       write_length,
  input  logic [BEAT_INDEX_BITS-1:0] length_wdata,
  output logic                       enable,
  output logic                       enable_next,
  output logic                       overlap_left,
  output logic                       overlap_right,
  output logic [BEAT_INDEX_BITS-1:0] line_beats
);

  assign enable_next = write_control ? control_wdata[0] : enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      overlap_left <= 1'b0;
      overlap_right <= 1'b0;
      line_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2);
    end else begin
      enable <= enable_next;
      if (write_control) begin
        overlap_left <= control_wdata[1];
        overlap_right <= control_wdata[2];
      end
      if (write_length && length_wdata >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2)
          && length_wdata <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2)) begin
        line_beats <= length_wdata;
      end
    end
  end

endmodule

// Reset is asserted until the first clock edge, and may be asserted again at any time.
module reset_start (
  input logic clk,
  input logic rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

endmodule
