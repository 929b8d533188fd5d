// One 512x64 single-port line buffer macro with its static pins tied.
module eeu_sram
  import eeu_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic                      read,
  input  logic [SRAM_ADDR_BITS-1:0] address,
  input  logic [SRAM_BITS-1:0]      write_data,
  output logic [SRAM_BITS-1:0]      read_data
);

  // BIST port off, full bit mask, delay setting 1
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({SRAM_BITS{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({SRAM_ADDR_BITS{1'b0}}),
    .A_BIST_DIN  ({SRAM_BITS{1'b0}}),
    .A_BIST_BM   ({SRAM_BITS{1'b0}})
  );

endmodule
