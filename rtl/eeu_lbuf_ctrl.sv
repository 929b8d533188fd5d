// Line buffer schedule: SRAM commands, word loads and byte selects, registered once per channel.
module eeu_lbuf_ctrl
  import eeu_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,

  // Pixel port, selects one of the port cases
  input  logic                                                     s_axis_tvalid,
  input  logic                                                     s_axis_tuser,

  // Beat entering the input register on this edge, for each port case
  input  logic [2:0]                                               load_own,      // by case: none, data, TUSER
  input  logic                                                     load_border_first,
  input  logic                                                     load_border_second,
  input  logic [2:0][WORD_INDEX_BITS-1:0]                          load_index,
  input  logic [2:0][1:0]                                          load_buffer,
  input  logic [SRAM_ADDR_BITS-1:0]                                line_last_word,

  // Per channel, valid while the input register holds the beat
  output logic [CHANNELS-1:0][SRAM_ADDR_BITS-1:0]                  sram_address,
  output logic [CHANNELS-1:0]                                      sram_read,
  output logic [CHANNELS-1:0][BUFFERS_PER_CHANNEL-1:0]             sram_write,
  output logic [CHANNELS-1:0]                                      word_load,
  output logic [CHANNELS-1:0][BYTE_INDEX_BITS-1:0]                 byte_index,
  output logic [CHANNELS-1:0]                                      assemble
);

  // PORT CASES
  localparam int PORT_CASES = 3;
  localparam int CASE_NONE = 0;               // no beat offered
  localparam int CASE_DATA = 1;               // beat without TUSER
  localparam int CASE_USER = 2;               // beat with TUSER

  // Write of the word whose last beat is in the input register, due in the cycle after it. It never
  // meets another command, because the next beat can be neither a word end nor a border beat.
  logic                      write_due;
  logic [SRAM_ADDR_BITS-1:0] write_word;
  logic [1:0]                write_buffer;

  // NEXT COMMAND WITH AND WITHOUT A BEAT
  // A beat with TUSER gives the same command as one without, because a line start is never a word
  // end. The commands are decoded from registered state for both cases, and TVALID only selects.
  localparam int COMMAND_CASES = 2;           // CASE_NONE and CASE_DATA

  typedef struct packed {
    logic                      read;
    logic                      write;
    logic [SRAM_ADDR_BITS-1:0] address;
    logic [1:0]                buffer;
    logic                      word_end;
  } command_t;

  typedef struct packed {
    logic                      due;
    logic [SRAM_ADDR_BITS-1:0] word;
    logic [1:0]                buffer;
  } pending_t;

  command_t [COMMAND_CASES-1:0] command;
  pending_t [COMMAND_CASES-1:0] pending;
  pending_t                     pending_next;

  for (genvar port_case = 0; port_case < COMMAND_CASES; port_case++) begin : g_case
    logic [SRAM_ADDR_BITS-1:0] load_word;
    logic                      word_end;
    command_t                  result;

    assign load_word = load_index[port_case][WORD_INDEX_BITS-1:BYTE_INDEX_BITS];
    assign word_end = load_own[port_case] && load_index[port_case][BYTE_INDEX_BITS-1:0] == '1
                      && load_word != line_last_word;

    always_comb begin
      result.word_end = word_end;
      result.read = 1'b0;
      result.write = 1'b0;
      result.address = '0;
      result.buffer = load_buffer[port_case];

      if (write_due) begin
        result.write = 1'b1;
        result.address = write_word;
        result.buffer = write_buffer;
      end else if (word_end) begin
        result.read = 1'b1;
        if (load_word + 1'b1 == line_last_word) begin
          result.address = '0;
        end else begin
          result.address = load_word + SRAM_ADDR_BITS'(2);
        end
      end else if (load_border_first) begin
        result.write = 1'b1;
        result.address = line_last_word;
      end else if (load_border_second) begin
        result.read = 1'b1;
        result.address = SRAM_ADDR_BITS'(1);
      end
    end

    assign command[port_case] = result;
    assign pending[port_case].due = word_end;
    assign pending[port_case].word = word_end ? load_word : write_word;
    assign pending[port_case].buffer = word_end ? load_buffer[port_case] : write_buffer;
  end

  // PORT SELECT
  // Kit multiplexers pick the case, so that synthesis cannot merge TVALID and TUSER back into the
  // decode in front of them.
  for (genvar bit_index = 0; bit_index < $bits(pending_t); bit_index++) begin : g_pending_select
    sg13g2_mux2_1 u_cell (
      .A0 (pending[CASE_NONE][bit_index]),
      .A1 (pending[CASE_DATA][bit_index]),
      .S  (s_axis_tvalid),
      .X  (pending_next[bit_index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= 1'b0;
      write_word <= '0;
      write_buffer <= '0;
    end else begin
      write_due <= pending_next.due;
      write_word <= pending_next.word;
      write_buffer <= pending_next.buffer;
    end
  end

  // CHANNEL COPIES
  // Each channel gets its own copy, placed toward its end of the die. The copies must stay separate,
  // and each one has its own multiplexers, so the port reaches every copy through one cell.
  typedef struct packed {
    logic [SRAM_ADDR_BITS-1:0]      address;
    logic                           read;
    logic [BUFFERS_PER_CHANNEL-1:0] write;
    logic                           load;
  } command_copy_t;

  typedef struct packed {
    logic [BYTE_INDEX_BITS-1:0]     index;
    logic                           assemble;
  } beat_copy_t;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam logic HALF = 1'(channel % 2);

    logic [SRAM_ADDR_BITS-1:0]            address_copy;
    logic                                 read_copy;
    logic [BUFFERS_PER_CHANNEL-1:0]       write_copy;
    logic                                 load_copy;
    logic [BYTE_INDEX_BITS-1:0]           index_copy;
    logic                                 assemble_copy;
    command_copy_t [COMMAND_CASES-1:0]    command_case;
    command_copy_t                        command_next;
    beat_copy_t [PORT_CASES-1:0]          beat_case;
    beat_copy_t                           beat_next;

    always_comb begin
      for (int port_case = 0; port_case < COMMAND_CASES; port_case++) begin
        if (command[port_case].read || command[port_case].write) begin
          command_case[port_case].address = command[port_case].address;
        end else begin
          command_case[port_case].address = address_copy;
        end
        command_case[port_case].read = command[port_case].read;
        command_case[port_case].write[0] = command[port_case].write && command[port_case].buffer == {HALF, 1'b0};
        command_case[port_case].write[1] = command[port_case].write && command[port_case].buffer == {HALF, 1'b1};
        command_case[port_case].load = command[port_case].word_end || load_border_second;
      end
    end

    always_comb begin
      for (int port_case = 0; port_case < PORT_CASES; port_case++) begin
        if (load_own[port_case]) begin
          beat_case[port_case].index = load_index[port_case][BYTE_INDEX_BITS-1:0];
        end else begin
          beat_case[port_case].index = index_copy;
        end
        beat_case[port_case].assemble = load_own[port_case] && load_buffer[port_case][1] == HALF;
      end
    end

    for (genvar bit_index = 0; bit_index < $bits(command_copy_t); bit_index++) begin : g_command_select
      sg13g2_mux2_1 u_cell (
        .A0 (command_case[CASE_NONE][bit_index]),
        .A1 (command_case[CASE_DATA][bit_index]),
        .S  (s_axis_tvalid),
        .X  (command_next[bit_index])
      );
    end

    for (genvar bit_index = 0; bit_index < $bits(beat_copy_t); bit_index++) begin : g_beat_select
      sg13g2_mux4_1 u_cell (
        .A0 (beat_case[CASE_NONE][bit_index]),
        .A1 (beat_case[CASE_DATA][bit_index]),
        .A2 (beat_case[CASE_NONE][bit_index]),
        .A3 (beat_case[CASE_USER][bit_index]),
        .S0 (s_axis_tvalid),
        .S1 (s_axis_tuser),
        .X  (beat_next[bit_index])
      );
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_copy <= '0;
        read_copy <= 1'b0;
        write_copy <= '0;
        load_copy <= 1'b0;
        index_copy <= '0;
        assemble_copy <= 1'b0;
      end else begin
        address_copy <= command_next.address;
        read_copy <= command_next.read;
        write_copy <= command_next.write;
        load_copy <= command_next.load;
        index_copy <= beat_next.index;
        assemble_copy <= beat_next.assemble;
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
