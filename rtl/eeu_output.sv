// Output register of the video stream.
module eeu_output
  import eeu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [OUT_BITS-1:0] in_data,
  output logic                out_valid,
  output logic [OUT_BITS-1:0] out_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= in_valid ? in_data : '0;
    end
  end

endmodule
