// Line buffer port in the channel: macro, retiming register, working register and byte select.
module eeu_lbuf_port
  import eeu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic [SRAM_ADDR_BITS-1:0]  address,
  input  logic                       read,
  input  logic                       write,
  input  logic [SRAM_BITS-1:0]       write_data,
  input  logic                       word_load,
  input  logic [BYTE_INDEX_BITS-1:0] byte_index,
  output logic [BYTE_BITS-1:0]       read_byte
);

  logic [SRAM_BITS-1:0] macro_data;
  logic [SRAM_BITS-1:0] retimed_word;
  logic [SRAM_BITS-1:0] working_word;

  // MACRO
  // A plain write leaves the output latch alone, so it still holds the word that was read last.
  eeu_sram u_sram (
    .clk        (clk),
    .enable     (read || write),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // RETIMING REGISTER
  // Loaded on every edge straight from the macro pins, because the access time leaves no room for a
  // gate or mux on this path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retimed_word <= '0;
    end else begin
      retimed_word <= macro_data;
    end
  end

  // WORKING REGISTER
  logic working_clock;

  eeu_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (working_clock)
  );

  always_ff @(posedge working_clock or negedge rst_n) begin
    if (!rst_n) begin
      working_word <= '0;
    end else begin
      working_word <= retimed_word;
    end
  end

  assign read_byte = working_word[byte_index*BYTE_BITS+:BYTE_BITS];

endmodule
