// Register clock side of the request/acknowledge port.
module eeu_reg_port
  import eeu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     pixel_ready,          // pixel reset, synchronised to clk

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Toward the pixel side
  output logic                     request,
  output logic                     request_we,
  output logic [REG_ADDR_BITS-1:0] request_address,
  output logic [REG_DATA_BITS-1:0] request_wdata,
  input  logic                     acknowledge,
  input  logic [REG_DATA_BITS-1:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_DONE
  } port_state_t;

  port_state_t state;

  // RETURNED ACKNOWLEDGE
  logic acknowledge_synced;

  eeu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // HANDSHAKE
  // The pixel side holds its acknowledge until the request level falls, so a new request waits for the
  // returned acknowledge to fall. An acknowledge that returns while the synchronised pixel reset is low is
  // ignored, and the request then stays up to be served again after that reset.
  logic take;
  logic finish;
  logic release_ack;

  assign take = state == PORT_IDLE && reg_req && !acknowledge_synced;
  assign finish = state == PORT_BUSY && acknowledge_synced && pixel_ready;
  assign release_ack = state == PORT_DONE && !reg_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        state <= PORT_BUSY;
        request <= 1'b1;
      end else if (finish) begin
        state <= PORT_DONE;
        request <= 1'b0;
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        state <= PORT_IDLE;
        reg_ack <= 1'b0;
      end
    end
  end

  // REQUEST WORD
  // No reset, so a request that the pixel side has already taken keeps its address and data through a
  // reset of this side.
  logic request_clock;

  eeu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_we <= reg_we;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // READ DATA
  logic rdata_clock;

  eeu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish || release_ack),
    .test_enable (test_enable),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finish && !request_we) begin
      reg_rdata <= read_data;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
