// Register delay line that keeps parallel paths of the pipeline in step.
module eeu_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_line
    logic [DEPTH-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= data_in;
        for (int index = 1; index < DEPTH; index++) begin
          stage[index] <= stage[index-1];
        end
      end
    end

    assign data_out = stage[DEPTH-1];
  end

endmodule
