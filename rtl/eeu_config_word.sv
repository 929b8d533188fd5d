// Configuration register behind a clock gate that opens on its write.
module eeu_config_word #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic write_clock;

  eeu_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= RESET;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
