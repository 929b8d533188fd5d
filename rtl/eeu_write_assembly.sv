// Write word of one channel, filled a byte per beat and shared by the channel's two macros.
module eeu_write_assembly
  import eeu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       assemble,
  input  logic [BYTE_INDEX_BITS-1:0] byte_index,
  input  logic [BYTE_BITS-1:0]       beat_byte,
  output logic [SRAM_BITS-1:0]       write_data
);

  for (genvar lane = 0; lane < BEATS_PER_WORD; lane++) begin : g_lane
    logic lane_clock;

    eeu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (assemble && byte_index == BYTE_INDEX_BITS'(lane)),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    logic [BYTE_BITS-1:0] lane_byte;

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_byte <= '0;
      end else begin
        lane_byte <= beat_byte;
      end
    end

    assign write_data[lane*BYTE_BITS+:BYTE_BITS] = lane_byte;
  end

endmodule
