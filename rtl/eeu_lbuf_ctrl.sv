// Line buffer schedule: SRAM commands, word loads and byte selects, registered once per channel.
module eeu_lbuf_ctrl
  import eeu_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,

  // Beat entering the input register on this edge
  input  logic                                                     load_own,
  input  logic                                                     load_border_first,
  input  logic                                                     load_border_second,
  input  logic [WORD_INDEX_BITS-1:0]                               load_index,
  input  logic [1:0]                                               load_buffer,
  input  logic [SRAM_ADDR_BITS-1:0]                                line_last_word,

  // Per channel, valid while the input register holds the beat
  output logic [CHANNELS-1:0][SRAM_ADDR_BITS-1:0]                  sram_address,
  output logic [CHANNELS-1:0]                                      sram_read,
  output logic [CHANNELS-1:0][BUFFERS_PER_CHANNEL-1:0]             sram_write,
  output logic [CHANNELS-1:0]                                      word_load,
  output logic [CHANNELS-1:0][BYTE_INDEX_BITS-1:0]                 byte_index,
  output logic [CHANNELS-1:0]                                      assemble
);

  // NEXT COMMAND
  logic [SRAM_ADDR_BITS-1:0] load_word;
  logic                      word_end;
  logic                      read_next;
  logic                      write_next;
  logic [SRAM_ADDR_BITS-1:0] address_next;
  logic [1:0]                buffer_next;

  // Write of the word whose last beat is in the input register, due in the cycle after it. It never
  // meets another command, because the next beat can be neither a word end nor a border beat.
  logic                      write_due;
  logic [SRAM_ADDR_BITS-1:0] write_word;
  logic [1:0]                write_buffer;

  assign load_word = load_index[WORD_INDEX_BITS-1:BYTE_INDEX_BITS];
  assign word_end = load_own && load_index[BYTE_INDEX_BITS-1:0] == '1 && load_word != line_last_word;

  always_comb begin
    read_next = 1'b0;
    write_next = 1'b0;
    address_next = '0;
    buffer_next = load_buffer;

    if (write_due) begin
      write_next = 1'b1;
      address_next = write_word;
      buffer_next = write_buffer;
    end else if (word_end) begin
      read_next = 1'b1;
      if (load_word + 1'b1 == line_last_word) begin
        address_next = '0;
      end else begin
        address_next = load_word + SRAM_ADDR_BITS'(2);
      end
    end else if (load_border_first) begin
      write_next = 1'b1;
      address_next = line_last_word;
    end else if (load_border_second) begin
      read_next = 1'b1;
      address_next = SRAM_ADDR_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= 1'b0;
      write_word <= '0;
      write_buffer <= '0;
    end else begin
      write_due <= word_end;
      if (word_end) begin
        write_word <= load_word;
        write_buffer <= load_buffer;
      end
    end
  end

  // CHANNEL COPIES
  // Each channel gets its own copy, placed toward its end of the die. The copies must stay separate.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam logic HALF = 1'(channel % 2);

    logic [SRAM_ADDR_BITS-1:0]      address_copy;
    logic                           read_copy;
    logic [BUFFERS_PER_CHANNEL-1:0] write_copy;
    logic                           load_copy;
    logic [BYTE_INDEX_BITS-1:0]     index_copy;
    logic                           assemble_copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_copy <= '0;
        read_copy <= 1'b0;
        write_copy <= '0;
        load_copy <= 1'b0;
        index_copy <= '0;
        assemble_copy <= 1'b0;
      end else begin
        if (read_next || write_next) begin
          address_copy <= address_next;
        end
        read_copy <= read_next;
        write_copy[0] <= write_next && buffer_next == {HALF, 1'b0};
        write_copy[1] <= write_next && buffer_next == {HALF, 1'b1};
        load_copy <= word_end || load_border_second;
        if (load_own) begin
          index_copy <= load_index[BYTE_INDEX_BITS-1:0];
        end
        assemble_copy <= load_own && load_buffer[1] == HALF;
      end
    end

    assign sram_address[channel] = address_copy;
    assign sram_read[channel] = read_copy;
    assign sram_write[channel] = write_copy;
    assign word_load[channel] = load_copy;
    assign byte_index[channel] = index_copy;
    assign assemble[channel] = assemble_copy;
  end

endmodule
