// Pixel side of the register port and the configuration registers, trim tables included.
module eeu_regs
  import eeu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_enable,

  // From the register clock side
  input  logic                                           request,
  input  logic                                           request_we,
  input  logic [REG_ADDR_BITS-1:0]                       request_address,
  input  logic [REG_DATA_BITS-1:0]                       request_wdata,
  output logic                                           acknowledge,
  output logic [REG_DATA_BITS-1:0]                       read_data,

  // Status from the input unit
  input  logic                                           overrun_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                           line_start_flag,   // for a later stepping
  input  logic                                           line_full_flag,
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration
  output logic                                           enable,
  output logic                                           enable_next,
  output logic                                           overlap_left,
  output logic                                           overlap_right,
  output logic [BEAT_INDEX_BITS-1:0]                     line_beats,        // LINE_LENGTH / 2
  output logic [PLANES-1:0][PIXEL_BITS-1:0]              threshold,
  output logic [PLANES-1:0][PIXEL_BITS-1:0]              thicken_1,
  output logic [PLANES-1:0][PIXEL_BITS-1:0]              thicken_2,
  output logic [LANES-1:0][TRAP_PLANES-1:0]              trap_enable,
  output logic [TRAP_PLANES-1:0][PIXEL_BITS-1:0]         trap_limit,
  output logic [PLANES-1:0][TRIM_DEPTH-1:0][PIXEL_BITS-1:0] trim
);

  localparam int TRIM_SLOT_BITS = 6;          // 64 addresses per plane
  localparam int PLANE_BITS = $clog2(PLANES);

  // REQUEST
  logic request_synced;
  logic take;
  logic pending;
  logic write_request;
  logic write_strobe;
  logic read_strobe;

  logic [REG_ADDR_BITS-1:0] address;
  logic [REG_DATA_BITS-1:0] wdata;

  eeu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign take = request_synced && !acknowledge && !pending;

  // The request word is held stable by the register clock side from the request until the acknowledge,
  // so it is sampled here only behind the synchronised request.
  logic request_clock;

  eeu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      address <= '0;
      wdata <= '0;
    end else begin
      write_request <= request_we;
      address <= request_address;
      wdata <= request_wdata;
    end
  end

  // The request waits one cycle in registers before the access, so later steppings can tap it.
  assign write_strobe = pending && write_request;
  assign read_strobe = pending && !write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= take;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic                       select_trim;
  logic [PLANE_BITS-1:0]      trim_plane;
  logic [TRIM_SLOT_BITS-1:0]  trim_slot;
  logic                       length_valid;

  assign select_trim = address[REG_ADDR_BITS-1:8] == ADDR_TRIM_BASE[REG_ADDR_BITS-1:8]
                       && 32'(trim_slot) < TRIM_DEPTH;
  assign trim_plane = address[TRIM_SLOT_BITS+:PLANE_BITS];
  assign trim_slot = address[TRIM_SLOT_BITS-1:0];
  assign length_valid = !wdata[0] && wdata[LENGTH_BITS-1:0] >= LENGTH_BITS'(MIN_LINE_PIXELS)
                        && wdata[LENGTH_BITS-1:0] <= LENGTH_BITS'(MAX_LINE_PIXELS);

  logic write_control;
  logic write_status;
  logic write_length;
  logic write_threshold;
  logic write_thicken_1;
  logic write_thicken_2;
  logic write_trap_enable;
  logic write_trap_limit;

  assign write_control = write_strobe && address == ADDR_CONTROL;
  assign write_status = write_strobe && address == ADDR_STATUS;
  assign write_length = write_strobe && address == ADDR_LINE_LENGTH && length_valid;
  assign write_threshold = write_strobe && address == ADDR_THRESHOLD;
  assign write_thicken_1 = write_strobe && address == ADDR_THICKEN_1;
  assign write_thicken_2 = write_strobe && address == ADDR_THICKEN_2;
  assign write_trap_enable = write_strobe && address == ADDR_TRAP_ENABLE;
  assign write_trap_limit = write_strobe && address == ADDR_TRAP_LIMIT;

  // CONTROL AND STATUS
  logic line_overrun;

  assign enable_next = write_control ? wdata[0] : enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      overlap_left <= 1'b0;
      overlap_right <= 1'b0;
      line_overrun <= 1'b0;
    end else begin
      enable <= enable_next;
      if (write_control) begin
        overlap_left <= wdata[1];
        overlap_right <= wdata[2];
      end
      // A new overrun wins over a clearing write in the same cycle.
      line_overrun <= overrun_set || (line_overrun && !(write_status && wdata[0]));
    end
  end

  // TRAP ENABLES
  // One flop per lane and plane, so that each lane's trap decision has an enable of its own.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_trap_lane
    logic [TRAP_PLANES-1:0] lane_enable;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_enable <= '0;
      end else if (write_trap_enable) begin
        lane_enable <= wdata[TRAP_PLANES-1:0];
      end
    end

    assign trap_enable[lane] = lane_enable;
  end

  // CONFIGURATION WORDS
  // Only even lengths are taken, so the length is kept in beats.
  eeu_config_word #(
    .WIDTH (BEAT_INDEX_BITS),
    .RESET (BEAT_INDEX_BITS'(LINE_LENGTH_RESET >> 1))
  ) u_line_length (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_length),
    .data_in     (wdata[LENGTH_BITS-1:1]),
    .data_out    (line_beats)
  );

  eeu_config_word #(
    .WIDTH (PLANES * PIXEL_BITS),
    .RESET ('0)
  ) u_threshold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_threshold),
    .data_in     (wdata[PLANES*PIXEL_BITS-1:0]),
    .data_out    (threshold)
  );

  eeu_config_word #(
    .WIDTH (PLANES * PIXEL_BITS),
    .RESET ('0)
  ) u_thicken_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_thicken_1),
    .data_in     (wdata[PLANES*PIXEL_BITS-1:0]),
    .data_out    (thicken_1)
  );

  eeu_config_word #(
    .WIDTH (PLANES * PIXEL_BITS),
    .RESET ('0)
  ) u_thicken_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_thicken_2),
    .data_in     (wdata[PLANES*PIXEL_BITS-1:0]),
    .data_out    (thicken_2)
  );

  eeu_config_word #(
    .WIDTH (TRAP_PLANES * PIXEL_BITS),
    .RESET ('0)
  ) u_trap_limit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_trap_limit),
    .data_in     (wdata[TRAP_PLANES*PIXEL_BITS-1:0]),
    .data_out    (trap_limit)
  );

  // TRIM TABLES
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_trim_plane
    for (genvar entry = 0; entry < TRIM_DEPTH; entry++) begin : g_trim_entry
      eeu_config_word #(
        .WIDTH (PIXEL_BITS),
        .RESET ('0)
      ) u_entry (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (write_strobe && select_trim && trim_plane == PLANE_BITS'(plane)
                      && trim_slot == TRIM_SLOT_BITS'(entry)),
        .data_in     (wdata[PIXEL_BITS-1:0]),
        .data_out    (trim[plane][entry])
      );
    end
  end

  // READ DATA
  logic [15:0]              revision;
  logic [REG_DATA_BITS-1:0] read_next;

  eeu_revision #(
    .CODE (REVISION_A)
  ) u_revision (
    .code (revision)
  );

  always_comb begin
    read_next = '0;
    if (select_trim) begin
      read_next[PIXEL_BITS-1:0] = trim[trim_plane][trim_slot[TRIM_INDEX_BITS-1:0]];
    end else begin
      case (address)
        ADDR_CONTROL: read_next[2:0] = {overlap_right, overlap_left, enable};
        ADDR_STATUS: read_next[0] = line_overrun;
        ADDR_REVISION: read_next = revision;
        ADDR_LINE_LENGTH: read_next[LENGTH_BITS-1:0] = {line_beats, 1'b0};
        ADDR_THRESHOLD: read_next[PLANES*PIXEL_BITS-1:0] = threshold;
        ADDR_THICKEN_1: read_next[PLANES*PIXEL_BITS-1:0] = thicken_1;
        ADDR_THICKEN_2: read_next[PLANES*PIXEL_BITS-1:0] = thicken_2;
        ADDR_TRAP_ENABLE: read_next[TRAP_PLANES-1:0] = trap_enable[0];
        ADDR_TRAP_LIMIT: read_next[TRAP_PLANES*PIXEL_BITS-1:0] = trap_limit;
        default: read_next = '0;
      endcase
    end
  end

  // Nothing clears the held read data, because the register clock side may still take it after a
  // pixel reset that arrives behind the acknowledge.
  logic hold_clock;

  eeu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    read_data <= read_next;
  end

endmodule
