// Saturating 32-bit event counter
module perf_counter #(
  parameter int STEP_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'h0;
    end else if (clear) begin
      count <= 32'h0;
    end else if (sum[32]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
