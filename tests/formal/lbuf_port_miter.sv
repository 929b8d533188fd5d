`define LBUF_PORT_MITER_PORTS \
  input logic                             clk, \
  input logic                             rst_n, \
  input logic                             s_axis_tvalid, \
  input logic                             s_axis_tuser, \
  input logic [2:0]                       load_own, \
  input logic                             load_border_first, \
  input logic                             load_border_second, \
  input logic [2:0][WORD_INDEX_BITS-1:0]  load_index, \
  input logic [2:0][1:0]                  load_buffer, \
  input logic [SRAM_ADDR_BITS-1:0]        line_last_word, \
  input logic [SRAM_BITS-1:0]             write_data, \
  input logic [SRAM_BITS-1:0]             macro_data, \
  input logic                             scan_en

// Two line buffer ports of one channel behind the line buffer schedule, the second with the changed
// retiming register. Both take the macro's A_DOUT from one free input, which covers any macro contents.
module lbuf_port_miter
  import eeu_pkg::*;
#(
  parameter bit SCAN = 1'b0                          // test enable free instead of 0
)
(
  `LBUF_PORT_MITER_PORTS
);

  localparam int CHANNEL = 1;                        // that of u_lbuf_c2

  reset_start u_reset_start (.*);

  // SCHEDULE
  logic [CHANNELS-1:0][SRAM_ADDR_BITS-1:0]      sram_address;
  logic [CHANNELS-1:0]                          sram_read;
  logic [CHANNELS-1:0][BUFFERS_PER_CHANNEL-1:0] sram_write;
  logic [CHANNELS-1:0]                          word_load;
  logic [CHANNELS-1:0][BYTE_INDEX_BITS-1:0]     byte_index;
  logic [CHANNELS-1:0]                          assemble;

  eeu_lbuf_ctrl u_lbuf_ctrl (.*);

  // BOTH PORTS
  logic                 test_enable;
  logic [1:0][BYTE_BITS-1:0] read_byte;

  assign test_enable = SCAN && scan_en;

  eeu_lbuf_port u_reference (.*, .address (sram_address[CHANNEL]), .read (sram_read[CHANNEL]),
                             .write (sram_write[CHANNEL][0]), .word_load (word_load[CHANNEL]),
                             .byte_index (byte_index[CHANNEL]), .read_byte (read_byte[0]));

  eeu_lbuf_port_mutant u_mutant (.*, .address (sram_address[CHANNEL]), .read (sram_read[CHANNEL]),
                                 .write (sram_write[CHANNEL][0]), .word_load (word_load[CHANNEL]),
                                 .byte_index (byte_index[CHANNEL]), .read_byte (read_byte[1]));

  always_comb begin
    assert (read_byte[0] == read_byte[1]);
    assert (u_reference.working_word == u_mutant.working_word);
  end

endmodule

// The same with the test enable of the working register's clock gate free, as in scan.
module lbuf_port_scan_miter
  import eeu_pkg::*;
(
  `LBUF_PORT_MITER_PORTS
);

  lbuf_port_miter #(.SCAN (1'b1)) u_miter (.*);

endmodule
